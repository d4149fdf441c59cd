# sector_agent

The host-coherence sector agent slice of a GPU's host coherent link, in ASAP7 at 850 MHz. One slice sits beside each of the eight L2 slices. It keeps the host coherence state of the slice's 4,096 device lines in two tag banks of eight 256x34 way RAMs, coalesces device stores in a 64-entry merge buffer (five 64x64 register files), answers host snoops over CXL.cache-style channels with a 512-bit data path, requests ownership through a tracker of outstanding RdOwns, and holds an address-window table that APB commits atomically. The design, its port contract and its budgets are in `doc/` (start at `doc/index.rst`).

![Routed layout](runs/sector_agent_routed.png)

The picture is the routed layout of the whole run of commit 22f698d (RTL of 50284ee): tag bank 0 at the west end, bank 1 at the east end, the five merge macros in the centre row, host pins north, L2 and store pins south, APB, clocks, resets and scan west.

## State

The first full pass is done and closure is under way: the whole design goes from a clean checkout through synthesis, scan, floorplan, clock tree, routing, GDS and the hand-off views, and `make signoff` runs the sign-off command in both modes and every corner and the project's own checks. The block is **not signed off**. Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit cdb3fba. Later RTL changes each name their reason: 3dfe889 (resets in test mode, a crossings report) and the ordering fixes of this closure round, 986f7a5, 12ec3c6, 2e4646c, 50284ee, e38eb79 and 15697fe (see *Bank pipeline*, section Known limits). The outline was fixed at freeze, the pins stand in the committed order of `doc/pin_order.txt`, and sign-off holds the die to the outline:

| | Width x height | Area |
|---|---|---|
| Die | 302.94 x 151.47 um | 45,886.3 um2 |
| Core | 298.62 x 147.15 um | 43,941.9 um2 |

Closed by the whole run of 22f698d (RTL of 50284ee), whose sign-off command ended SIGNOFF OPEN with every other check passing:
- Setup and hold at every corner in both modes, with extracted parasitics: +31.2 ps setup (func, SS) and +7.4 ps hold (FF).
- Clock slew: 40.1 ps at TT against 60 ps (93.4 ps before the tree changes), and the constraint audits (`sdc`, `constrained`, `exceptions`, `clocks`), which took about three hours on a shared machine.
- The scan_en port-buffer finding of the new clock tree (data port nets are held to their buffers through the repairs; electrical passes 13 of 13).
- Static IR drop on the halved M9 grid: 2.18% on VDD and 1.56% on VSS.
- Routing with no violation, DRC on the deck's sampled windows, LVS by trace, equivalence, the RTL check, crossings, structure, placement, macros, supply grid, power, parasitics.
- Random seeds 120, 129 and 135 in the bench list and at gate level; all 400 seeds of the random regression pass with the corrected reference model (18ad170, RTL of 50284ee), and the two seeds it had failed pass on the RTL of 15697fe too.

Open:
- The project's own clock slew measurement of that run failed on one net: two leaf buffers of a gated branch read 87.2 and 82.5 ps at the slow corner against 80 ps, after the net's route went round the crowded middle of the die. The global-route stage now moves such far loads to a buffer of their own (4a68f61); a trial on the same layout measured 66.5 ps. The other own checks passed, and the wide random regression had not ended when the session stopped.
- Ordering: the crowded-set run of the bench list fails (a store accepted two or more cycles after its line was chosen as a victim, and before the eviction request leaves, is lost from snoop or eviction data), at RTL and gate level; the crowded part of `make regress` fails 15 of 64 runs. Causes and the fixes tried are in *Bank pipeline*, section Known limits.
- Coverage and mutants cannot be judged on the full list while that run fails. With the list less the crowded run: 99.08% lines, 97.96% branches; mutants 27 of 30, control 17 of 20.
- Sustained host data at saturation stays under the plan's 27.2 GB/s per direction (one L2 access per cycle).
- The bench list takes 44.5 s in `make bench` on a loaded machine (33 to 34 s of simulation in the sign-off bench check).
- The merge-logic ECO routes clean on the frozen database of 6fbf065 (350 cells added, 110 removed, 945 nets rerouted, setup +13.5 ps, hold +5.1 ps), but its netlist is not proved equivalent to the patched RTL, 17 of its nets lack parasitics, and it is not yet part of `make signoff` (`doc/eco.rst`, `runs/eco_merge_full_mask.rst`).
- RTL changes after the whole run (15697fe and the bench changes up to the last commit) have no whole run of their own.

## Targets and results

Figures come from the whole sign-off run of `make signoff` in a fresh clone of commit 22f698d (RTL of 50284ee; record `runs/closure_whole_run_22f698d.rst`), unless the row names another run. Figures that rest on the macros' typical-only views are estimates, as the sign-off command notes.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), APB 100 MHz | setup +31.2 ps at SS, +184 ps at TT, +252 ps at FF in `func`; +4.79 ns in `shift` | pass |
| Hold | 8 ps uncertainty, SS and FF | +7.4 ps at FF, +13.1 ps at TT, +28.1 ps at SS, both modes | pass |
| Clock tree | port skew within 58.8 ps, clock slew 60 ps at TT | clock slew 40.1 ps at TT, 0 of 21,293 register clock pins over; port skew 42.0 ps at SS, 28.5 at TT, 22.9 at FF | pass |
| Clock-path slew, every pin of the tree | 80 ps at every corner and mode (own measurement) | 87.2 ps at SS on two leaf buffer inputs of one gated branch; 66.5 ps in a trial of the fix on the same layout | fail (own check) |
| Size | 95,000 logic cells planned, at most 190,050 | 93,679 logic cells, 21,293 registers | pass |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 302.94 x 151.47 um (45,886 um2) | pass |
| Pins | the committed pin order | 2,351 pins placed from `doc/pin_order.txt`, read back by `make views-check` | pass (own check) |
| Static IR drop | 3% per rail | 2.18% VDD, 1.56% VSS | pass |
| Power | recorded | 114.4 mW on the workload at TT | estimate |
| Snoop response | within 6 cycles | 5 cycles | pass |
| Snoop data | within 4 cycles of the last L2 sector | 3 cycles | pass |
| Bank accept rate | at least 0.9 | 0.907 | pass |
| Host link beat rate | at least 0.99 | 1.000 | pass |
| Host data, H2D and D2H | recorded against 27.2 GB/s | at saturation 10.85 (H2D alone), 15.53 (D2H alone), 8.20 and 14.69 together (bench of 277692c) | recorded, under the plan's bound |
| Ordering | no coherence fault | crowded run of the bench list fails; regression 17 of 464 at 50284ee (2 random, the model fault since closed; 15 crowded) | fail |
| Coverage | 90% lines and branches | not judged on the full list; 99.08% lines, 97.96% branches less the crowded run (18ad170) | open |
| Mutants | 26 of 30, 14 of 20 in control | not judged on the full list; 27 of 30, 17 of 20 less the crowded run | open |
| Constraints | audits of both modes | sdc, constrained, exceptions and clocks pass; 16 exceptions, 112,990 timed endpoints, 0 unconstrained | pass |
| Routing, DRC, LVS | no violation | 0 router violations; DRC on the sampled windows; LVS by trace | pass |
| Hand-off views | each view read back | abstract, netlist, SPEF, SDCs, pins and timing models within 1.0 ps of the flat block (rebuild at 22f698d) | pass (own check) |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; bench, coverage, mutants and gatesim are open, all under the pending rows of the crowded run | not signed off |

## Test

```
make ci
```

This runs what CI runs, from a clean checkout: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis and the layout through global placement with their constraint, macro and supply checks, an equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, the scan shift and four-state reset runs on the placed netlist, and the bad inputs that each of the project's own checks must refuse (the count by unit, the random regression and the clock slew measurement among them). It ends with a line `N passed, N failed` and fails if any check fails. A run in a fresh clone of commit 672b041 with an empty HOME took 866 s and printed `17 passed, 0 failed`. Its sign-off part ends SIGNOFF PARTIAL with bench, coverage and mutants open, because the failing crowded run stands in the bench list under a pending row.

```
make signoff
```

This rebuilds everything from a clean checkout to the GDS and the hand-off views (`build/flow/final`, and `build/views` with its MANIFEST; see *Integration notes*, section Views), runs the whole sign-off command and then the project's own checks on the final layout, and ends with a line `N passed, N failed`. It runs outside CI. In the run of commit d9ffb94 it took 9,506 s on four cores (about 8 minutes of layout and 149 minutes of sign-off, 100 of them in the constraint audits). In the run of 22f698d, on a machine shared with other jobs, the sign-off command took about 3 h 5 min, most of it in the constraint audits. The wide random regression (`make regress`), the clock slew measurement (`make clock-slew`) and the view checks (`make views-check views-bad`) are steps of it.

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
