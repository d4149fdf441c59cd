First whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 1013626 beside the locked limits, with an empty build folder, from synthesis to the GDS, the hand-off views, the sign-off command in both modes and at every corner, and the project's own checks. The RTL is the frozen one with the reset change of 3dfe889. The flow's stages took about 15 minutes and the sign-off command 116 minutes on four cores.

A trial run of the sign-off command on the layout of the trial netlist (RTL of e7dc719) came first, and three faults it found were mended before this run: 14 inputs that nothing reads were listed with their reasons, the raw ``rst_n`` reached 2,275 register inputs and clock gate enables through the test-mode bypass of the reset synchronizers (the bypass was removed, see the specification, section Clocks, resets and modes), and ``scan_mode`` became an unread input.

Results
-------

==============  ========  ==============================================================================
Check           Verdict   Figure or finding
==============  ========  ==============================================================================
lock, design    pass      the locked limits are included unchanged
bench           pass      12 runs; bank accept rate 0.907, link beat rate 1.000, snoop response 5 cycles
coverage        pass      99.06% of lines, 97.94% of branches
mutants         open      24 of 30 over all modules (bar 26), 17 of 20 in control logic
gatesim         pass      every run on the synthesized and the final netlist, three random starts and ones
size            pass      94,516 cells, 94,106 logic cells (at most 96,000)
equiv           pass      final netlist equal to the synthesized one
rtl             open      937 registers and 136 macro inputs differ register by register
structure       pass      15 unread inputs, all listed
crossings       pass      67 crossings, all with their listed schemes
placement       pass      die 302.94 x 151.47 um, 58.5% utilization, 129,138 placed cells
macros, grid    pass
routing         pass      0 router violations, 1,303,310 um of wire, 1,612,606 vias
antenna         pass      the kit has no antenna rules
power           pass      114.1 mW on the workload (98.9 mW of it in the macros' views)
ir              open      4.37% on VSS and 4.27% on VDD (at most 3%)
drc             pass      0 violations on 100 of 496 windows; 74,772 markers in rules that stock blocks break
lvs             pass      traced; the kit has no LVS deck
corners         pass      SS, TT and FF in both modes
parasitics      pass
slack           pass      setup +53.6 ps (func, SS), hold +8.0 ps (func, FF); shift +4.79 ns and +8.0 ps
electrical      pass      slew and capacitance within Liberty's limits, every port buffered
clocks          error     the constraint audit of each mode ran past its hour
sdc             error     as above
constrained     error     as above
exceptions      error     as above
goals           pass      bench goals and the frozen outline
record          written   15 figures written to ``runs/signoff.csv``, not compared in a recording run
==============  ========  ==============================================================================

The verdict was SIGNOFF FAIL, mostly because the pending list still held rows written before any layout existed: 16 checks whose own items all passed failed only on such a row. The table gives the verdict of the items. Those rows are removed after this run.

Failures
--------

* Static IR drop, 4.27% on VDD and 4.37% on VSS against 3%. Every point over 1% lies at the five merge macros in the centre row (worst ``u_merge.u_ram.g_data[3].u_data``, 29.9 mV), and the standard cells drop at most 0.55%. A merge macro is 8.36 um wide, and with M9 stripes of a net every 10.752 um it was crossed by one stripe of each net at most. With the stripe pitch halved (2.688 um, 0.8 um stripes), ``--only power,ir`` on the same RTL gave 2.18%, and the routed layout still met timing by the router's extraction (+23.7 ps setup, +5.1 ps hold). That grid is in the flow from commit 3e46d62 on.
* Mutants, 24 of 30 over all modules against 26 (the control draw passes). Survivor 15, the tag RAM's chip enable stuck at one, is new with the frozen RTL's draw: reading a way RAM that nobody uses changes no port.
* The RTL check, 937 of 21,112 registers and 136 of 1,440 macro inputs with next states that differ from the RTL. Synthesis joined or re-encoded registers of the tag banks, the host queues, the tracker and the merge buffer, and the equivalence checker proves the synthesized netlist equal to the RTL with registers free (``make eq-synth``, exit 0). The units are now listed under ``[[retimed]]``, and ``--only rtl`` with that list on the layout of the halved grid (same RTL) passes 7 of 8 items, the eighth being the stale pending row: 42 of 65,701 compare points rest on 20,000 random cycles, the rest are proved.
* The checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` have no result: the constraint audit of each mode walks every data pin (about 75,000 in ``func``), had written 74,883 and 53,935 of them after an hour, and was stopped by the time-out. The configuration now gives the command three times its default patience. A run of these four checks alone on the same layout, with that patience, is recorded below.

The project's own checks in the same run: the GDS and the hand-off views were built; the scan shift run matched all 17 chains of the final netlist (20,950 flops in 16 core chains of 1,305 to 1,308 and an APB chain of 156, 256 bits each); the four-state reset run found no control output unknown on the RTL or on the final netlist; the SLVT share is 12.64% of 129,138 cells (13.68% of logic cells), utilization 58.54% within the frozen die, and no M7 shape of the block lies on a reserved track (199,094 shapes). The pin order check failed, because the committed order had been written from a placed DEF of an earlier outline. It was written again from this run's DEF. ``make signoff`` ended with ``4 passed, 2 failed`` after 7,741 s.

Not judged in this run: the abstract and timing models against a top level (there is none yet), and the DRC deck on the 396 of 496 windows that it did not draw (``--seed`` draws others).

Constraint audit alone
----------------------

``signoff run --only sdc,exceptions,clocks,constrained -j 4`` on the layout of this run, with ``patience = 3``, had not ended after 70 minutes when this record was written, so these four checks have no result on the routed layout. That run used the constraints of 1013626, which left the setup of ``scan_en`` to the shift mode. The early run of CI at 9c1427e, on the placed layout and with ``scan_en`` bounded to 5 ns in the functional mode, passes ``sdc`` (21 items), ``constrained`` (19) and ``exceptions`` (3).
