Sector agent documents
======================

The sector agent slice keeps host coherence for the lines of one GPU L2 slice. Its documents are written in reStructuredText and read in this order.

=================================  =====================  ==========================================================================
Title                              File                   Content
=================================  =====================  ==========================================================================
Sector agent specification         ``spec.rst``           the design, its units, memories, floorplan, power grid, budgets and sign-off names
Sector agent interface             ``interface.rst``      the port contract, ordering rules and resets, which the testbench is built from
Bank pipeline                      ``pipeline.rst``       the four bank stages, tables, stall, reservations, retry and the tag sweep
Sector agent registers             ``registers.rst``      the register map, window commit, APB handshake and the APB side of the resets
Sector agent test plan             ``testplan.rst``       the testbench, its reference model, checks and runs, and the figures it prints
Protocol models                    ``models.rst``         the message and bank pipeline models, their checks, sizes, cuts and counterexamples
Layout flow                        ``layout.rst``         the layout stages, corners, clock tree, repair margins, routing, supply grid and views
Integration notes                  ``integration.rst``    edges and pin order, reserved M7 tracks, supply, views, reset sequencing and credits
Design review                      ``design_review.rst``  the review findings, their fixes and the tests or runs that cover them
Release 1.0.1                      ``release.rst``        the release's commit, sign-off state, hand-off views and open items
=================================  =====================  ==========================================================================
