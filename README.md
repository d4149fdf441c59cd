# sector_agent

The host-coherence sector agent slice of a GPU's host coherent link, in ASAP7 at 850 MHz. One slice sits beside each of the eight L2 slices. It keeps the host coherence state of the slice's 4,096 device lines in two tag banks of eight 256x34 way RAMs, coalesces device stores in a 64-entry merge buffer (five 64x64 register files), answers host snoops over CXL.cache-style channels with a 512-bit data path, requests ownership through a tracker of outstanding RdOwns, and holds an address-window table that APB commits atomically. The design, its port contract and its budgets are in `doc/` (start at `doc/index.rst`).

![Routed layout](runs/sector_agent_routed.png)

The picture is the routed layout of the build of commit 974c5db (RTL of 70ead9e), which the builds of db5ca14 and f419201 repeated exactly: tag bank 0 at the west end, bank 1 at the east end, the five merge macros in the centre row, host pins north, L2 and store pins south, APB, clocks, resets and scan west.

## State

The whole design goes from a clean checkout through synthesis, scan, floorplan, clock tree, routing, GDS and the hand-off views, and `make signoff` runs the sign-off command on the frozen design and on the merge-logic ECO, then the project's own checks on both. Each configuration has **SIGNOFF PASS** from a whole run in a clean checkout: the frozen design in the make of db5ca14, and the ECO in `make eco-signoff` of f419201, whose layouts are byte for byte those of db5ca14. Every own check passes on both. The block is not yet signed off by the specification's rule, because no single `make signoff` has given both verdicts: with the two sign-off runs one after the other it takes about 6 hours, and it has not been run that way. Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit cdb3fba. Later RTL changes each name their reason: 3dfe889 (resets in test mode, a crossings report) and the ordering fixes of the closure rounds, 986f7a5, 12ec3c6, 2e4646c, 50284ee, e38eb79, 15697fe, 11a3224, bf9e4c8 and 70ead9e (see *Bank pipeline*, sections Stores to an evicted half and Known limits). The outline was fixed at freeze, the pins stand in the committed order of `doc/pin_order.txt`, and sign-off holds the die to the outline:

| | Width x height | Area |
|---|---|---|
| Die | 302.94 x 151.47 um | 45,886.3 um2 |
| Core | 298.62 x 147.15 um | 43,941.9 um2 |

Runs of the release (RTL of 70ead9e, ECO patches of e0e1df9):
- Frozen design, `make signoff` of db5ca14 in a fresh clone (`runs/closure_whole_run_db5ca14.rst`): **SIGNOFF PASS**, 28 checks, in the make itself. Setup +4.9 ps (func, SS) and hold +5.2 ps in both modes at every corner; clock slew 48.3 ps at TT and port skew 26.1 ps at SS; static IR drop 2.18% VDD and 1.56% VSS; mutants 26 of 30 and 17 of 20; gate runs 24 of 24; the four constraint audits, DRC, LVS, routing, equivalence and power (114.8 mW) pass. Own checks in the same make: views, views-check, views-bad, final checks, clock slew of every tree pin (76.1 ps at SS, 57.8 at TT, 48.9 at FF, against 80 ps), scan shift, four-state reset runs and the wide regression (464 of 464) pass.
- ECO, `make eco-signoff` of f419201 in a fresh clone (`runs/eco_whole_run_f419201.rst`): 660 cells added, 131 removed, none moved, 1,345 nets rerouted, every endpoint proved equal to the patched netlist, equivalence to the patched RTL passes. Its sign-off run gave **SIGNOFF PASS**, 28 checks: setup +3.2 ps, hold +5.2 ps, IR drop 2.18% and 1.56%, clock slew 48.4 ps at TT, port skew 25.8 ps, mutants 28 of 30 and 18 of 20, the snoop response for a full-mask hit in 10 cycles with no L2 read of a full sector. Its views, final checks, clock slew (76.1 ps at SS), scan shift, four-state runs and regression (464 of 464) pass in the same build, and the last five pass again as steps of `make eco-signoff` (added in 3f78b50) in a fresh clone of bd3c6dc.
- With the current bench, the frozen design's bench (16 of 16), coverage, gate runs (24 of 24) and mutants (27 of 30, 17 of 20) pass in the same build of f419201, and so does every own step.

The layout flow changed for this RTL (`runs/closure_clock_tree_70ead9e.rst`): LVT clock gates, a tree buffer at least every 50 um, a 40 ps size target for tree buffers that drive buffers, and far clock loads grouped by distance onto buffers halfway to their driver. The router reads the frozen layout at -2.5 ps on two merge-key gate enables. In the sign-off timing the worst setup path of both layouts runs from the store address port to the host request credits (`st_addr[11]` to `u_host_tx.req_credits[3]`), at +4.9 ps frozen and +3.2 ps after the ECO, so the block has little margin at SS.

Open:
- One `make signoff` with both sign-off runs (about 6 hours).
- Mutant survivors (frozen 2, 15 and 18, control 94, 96 and 100; ECO 2 and 18, control 96 and 100): a proof shows that 94 cannot change an output with `scan_en` low (`make bench-proof`), and the others are argued in the test plan. Also sustained host data under the plan's 27.2 GB/s per direction (fills alone are held to one in five cycles by the tracker's fill path, see *Sector agent specification*, section Latency and throughput), the bench list's time under load, the four-state RTL run's optimism and the reference model's fault on random seed 535 (`signoff/pending`).
- `signoff run --release` was not run (`doc/release.rst`).

## Targets and results

Figures come from the make of `make signoff` in a fresh clone of commit db5ca14 (RTL of 70ead9e; record `runs/closure_whole_run_db5ca14.rst`), with the ECO's figures from `make eco-signoff` in a fresh clone of f419201 (record `runs/eco_whole_run_f419201.rst`). Figures that rest on the macros' typical-only views are estimates, as the sign-off command notes.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), APB 100 MHz | setup +4.9 ps at SS in `func`, slack check passes in both modes at every corner (router reading -2.5 ps); ECO +3.2 ps (router -3.4 ps) | pass |
| Hold | 8 ps uncertainty, SS and FF | +5.2 ps, both modes; ECO +5.2 ps | pass |
| Clock tree | port skew within 58.8 ps, clock slew 60 ps at TT | clock slew 48.3 ps at TT, 0 of 21,433 register clock pins over; port skew 26.1 ps at SS; ECO 48.4 and 25.8 ps | pass |
| Clock-path slew, every pin of the tree | 80 ps at every corner and mode (own measurement) | 76.1 ps at SS, 57.8 at TT, 48.9 at FF, the same on the ECO | pass (own check) |
| Size | 95,000 logic cells planned, at most 190,050 | 97,743 logic cells, 21,433 registers (synthesis of 70ead9e) | pass |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 302.94 x 151.47 um (45,886 um2) | pass |
| Pins | the committed pin order | 2,351 pins placed from `doc/pin_order.txt`, read back by `make views-check` | pass (own check) |
| Static IR drop | 3% per rail | 2.18% VDD, 1.56% VSS, the same on the ECO | pass |
| Power | recorded | 114.8 mW on the workload at TT | estimate |
| Snoop response | within 6 cycles | 5 cycles | pass |
| Snoop response for a full-mask hit (ECO) | at most 10 cycles and no L2 read of a full sector (ECO goals) | 10 cycles, 0 reads | pass |
| Snoop data | within 4 cycles of the last L2 sector | 3 cycles | pass |
| Bank accept rate | at least 0.9 | 0.907 | pass |
| Host link beat rate | at least 0.99 | 1.000 | pass |
| Host data, H2D and D2H | recorded against 27.2 GB/s | at saturation 10.85 (H2D alone), 15.53 (D2H alone), 8.20 and 14.69 together | recorded, under the plan's bound |
| Ordering | no coherence fault | bench list passes with the crowded run at RTL and gate level; regression 464 of 464, also on the ECO | pass |
| Coverage | 90% lines and branches | coverage check passes | pass |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 17 of 20 (27 of 30 with the current bench); ECO 28 of 30 and 18 of 20 | pass |
| Constraints | audits of both modes | sdc, constrained, exceptions and clocks pass; 16 exceptions, 113,690 timed endpoints | pass |
| Routing, DRC, LVS | no violation | 0 router markers; routing, DRC on the sampled windows and LVS by trace pass | pass |
| Hand-off views | each view read back | frozen and ECO views pass `make views-check` | pass (own check) |
| Sign-off | SIGNOFF PASS | frozen design: SIGNOFF PASS, 28 checks, in `make signoff` of db5ca14; ECO: SIGNOFF PASS, 28 checks, in `make eco-signoff` of f419201 | each configuration passes; one make with both not yet run |

The host data figures come from the bench's saturating runs (`+test=stream +direction=h2d`, `d2h` or `both`), which keep four RdOwn ownership requests to halves the slice does not hold and four SnpData to halves held in M with one full sector drained, while the host grants E with GO and data each 4 to 8 cycles after the request.

## Test

```
make ci
```

This runs what CI runs, from a clean checkout: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis and the layout through global placement with their constraint, macro and supply checks, an equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, the scan shift and four-state reset runs on the placed netlist, and the bad inputs that each of the project's own checks must refuse (the count by unit, the random regression and the clock slew measurement among them). It ends with a line `N passed, N failed` and fails if any check fails. A run in a fresh clone of commit 2724fd0 with an empty HOME took 946 s beside a sign-off run and printed `17 passed, 0 failed`; its sign-off part passes design, bench, coverage and mutants, with lock not applicable in a clone that has no lock beside it.

```
make signoff
```

This rebuilds everything from a clean checkout to the GDS and the hand-off views (`build/flow/final`, and `build/views` with its MANIFEST; see *Integration notes*, section Views), runs the whole sign-off command on the frozen design and then the project's own checks on the final layout, and ends with a line `N passed, N failed`. Once the frozen GDS stands, the merge-logic ECO's whole run (`make eco-signoff`: the patched bench, the ECO stage, its proofs, its views in `build/views_eco`, the same own checks on the ECO and its own sign-off configuration; 3 h 30 min alone in the run of f419201) goes on beside these steps, and its output is shown at the end. The two sign-off runs take one lock and run one after the other, because each needs 12 to 22 GB for the command and 3 to 6 GB for each timing job (the machine has 47 GB). It runs outside CI. With the two sign-off runs one after the other it should take about 6 hours, most of it in the constraint audits of each configuration (the make of db5ca14, with them side by side, took 4 h 18 min and lost the ECO's run). `make bench-proof` runs the proof that control mutant 94 cannot change an output, with a planted variant that must fail.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are named, with their versions and the step each runs, in `tools/README.rst`. OpenROAD draws the pictures, KLayout streams the GDS (its Python module), and the protocol models need the `rumur` package (`make model`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `macros/` holds the behavioural models of the two macros |
| `tb/` | the testbench and its reference model |
| `sim/` | the scan shift and four-state reset runs |
| `model/` | the Murphi models |
| `flow/` | constraints by mode (`flow/sdc/`) and the layout stages |
| `tools/` | the tool bindings |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/`, `formal/` | the layout checks, the GDS stream and the APB handshake proof |
| `runs/` | the run table, run records, sign-off figures and the layout pictures |
| `doc/` | the specification and its companions, the layout flow and the pin order |
