# sector_agent

The host-coherence sector agent slice of a GPU's host coherent link, in ASAP7 at 850 MHz. One slice sits beside each of the eight L2 slices. It keeps the host coherence state of the slice's 4,096 device lines in two tag banks of eight 256x34 way RAMs, coalesces device stores in a 64-entry merge buffer (five 64x64 register files), answers host snoops over CXL.cache-style channels with a 512-bit data path, requests ownership through a tracker of outstanding RdOwns, and holds an address-window table that APB commits atomically. The design, its port contract and its budgets are in `doc/` (start at `doc/index.rst`).

![Routed layout](runs/sector_agent_routed.png)

The picture is the routed layout of the frozen RTL (flow of commit d9ffb94): tag bank 0 at the west end, bank 1 at the east end, the five merge macros in the centre row, host pins north, L2 and store pins south, APB, clocks, resets and scan west.

## State

The first full pass is done, and closure has started: the whole design goes from a clean checkout through synthesis, scan, floorplan, clock tree, routing, GDS and the hand-off views, and `make signoff` runs the sign-off command in both modes and every corner and the project's own checks. The block is **not signed off**. Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit cdb3fba. One later change was made for a report, in 3dfe889 (both resets come from their synchronizers in test mode too, after the crossings check found the raw `rst_n` at 2,275 register inputs through the test-mode bypass). The outline was fixed at freeze from the netlist of cdb3fba at 52% starting utilization, and sign-off holds the die to it:

| | Width x height | Area |
|---|---|---|
| Die | 302.94 x 151.47 um | 45,886.3 um2 |
| Core | 298.62 x 147.15 um | 43,941.9 um2 |

Closed by the whole run of d9ffb94:
- Setup and hold at every corner in both modes, with extracted parasitics: +41.4 ps setup (func, SS) and +5.1 ps hold (FF).
- The constraint audits (`sdc`, `constrained`, `exceptions`, and `clocks` but for slew): about 100 minutes on this layout with three times the command's patience, and no finding.
- Static IR drop on the halved M9 grid: 2.18% on VDD and 1.56% on VSS.
- Routing with no violation, DRC on the deck's sampled windows, LVS by trace, gate-level simulation, equivalence, the RTL check, crossings, structure, placement, macros, supply grid, power, slew and capacitance of the signal nets, coverage.
- The project's own checks: scan shift through all 17 chains, four-state reset run on the RTL and the final netlist, SLVT share, utilization in the frozen die, reserved M7 tracks and pin order.
- The planned size is corrected to 95,000 logic cells (the specification gives the count by unit); the design has 94,106 against a ceiling of 190,050.

Open:
- Ordering faults of the bank pipeline. Random seeds 120, 129 and 135 and the crowded-set run at 0 and 30% SnpInv are in the bench list and fail there; the wide random regression (`make regress`, outside CI) fails 58 of 464 runs. Causes found so far and one fix that was tried and not kept are in *Bank pipeline*, section Known limits.
- Clock slew at the typical corner: 93.4 ps against 60 ps on 253 clock pins. The project's own measurement (`make clock-slew`) is in `make signoff`; a tree built to a clock-path limit of 80 ps at the slow corner reached 60.6 ps at the typical corner on a trial layout and is in the flow since b31b411, with no sign-off run on it yet.
- Mutants: 25 of 30 over all modules against a bar of 26 (control 17 of 20 passes). While failing runs stand in the bench list, the draw cannot be judged.
- Sustained host data at saturation: 10.85 GB/s for fills alone, 15.53 GB/s for snoop data alone, 22.9 GB/s with both loaded, under the plan's 27.2 GB/s per direction.
- The merge-logic ECO is started (`eco/`, `flow/eco.tcl`, `signoff/sector_agent_eco.toml`, `doc/eco.rst`): 452 cells added and 130 removed on the frozen database, but its route ended with 48 router markers and shorts, so it has no clean layout and is not yet part of `make signoff` (record `runs/eco_merge_full_mask.rst`).

## Targets and results

Figures come from the whole sign-off run of `make signoff` in a fresh clone of commit d9ffb94 (record `runs/closure_whole_run_d9ffb94.rst`, figures in `runs/signoff.csv`), unless the row names another run. The bench list changed after that run (277692c): the row of the saturating runs comes from `make bench` on 277692c. Figures that rest on the macros' typical-only views are estimates, as the sign-off command notes.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), APB 100 MHz | setup +41.4 ps at SS, +204 ps at TT, +274 ps at FF in `func`; +4.79 ns in `shift` | pass |
| Hold | 8 ps uncertainty, SS and FF | +5.1 ps at FF, +5.5 ps at SS, both modes | pass |
| Clock tree | port skew within 58.8 ps, clock slew 60 ps at TT | port skew 38 ps at SS; clock slew 93.4 ps at TT | fail (slew) |
| Size | 95,000 logic cells planned, at most 190,050 | 94,106 logic cells (94,516 cells), 21,081 registers | pass |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 302.94 x 151.47 um (45,886 um2), 59.3% utilization routed | pass |
| Layers | signals M1 to M7, every third M7 track left free, power M8 and M9 | signals M2 to M7, 0 of 285,131 M7 shapes on a reserved track, supply on M9 stripes with M8 only in the via stacks | pass (own check) |
| SLVT | at most 32% of cells | 15.93% of 131,791 cells | pass (own check) |
| Static IR drop | 3% per rail | 2.18% VDD, 1.56% VSS | pass |
| Power | recorded | 114.8 mW on the workload, 98.9 mW of it the macros' views | estimate |
| Snoop response | within 6 cycles | 5 cycles | pass |
| Snoop data | within 4 cycles of the last L2 sector | 3 cycles | pass |
| Bank accept rate | at least 0.9 | 0.907 | pass |
| Host link beat rate | at least 0.99 | 1.000 | pass |
| Host data, H2D and D2H | recorded against 27.2 GB/s | 3.02 and 3.82 GB/s over the workload's mix; at saturation 10.85 (H2D alone), 15.53 (D2H alone), 8.20 and 14.69 together | recorded, under the plan's bound |
| Ordering | no coherence fault | bench list passes at d9ffb94; 58 of 464 regression runs fail; at 277692c two list runs fail | fail |
| Coverage | 90% lines and branches | 99.06% lines, 97.94% branches | pass |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 17 of 20 | fail |
| Constraints | audits of both modes | sdc, constrained, exceptions pass; 16 exceptions, 111,927 timed endpoints | pass |
| Routing, DRC, LVS | no violation | 0 router violations; 0 DRC violations on 100 of 496 windows; LVS by trace | pass |
| Scan | every chain shifts | 17 chains, 256 bits matched on each, final netlist | pass (own check) |
| Reset | no control output unknown after reset | none, RTL and final netlist | pass (own check) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (three pending rows left after their checks passed, since removed; clock slew and mutants open) | not signed off |

## Test

```
make ci
```

This runs what CI runs, from a clean checkout: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis and the layout through global placement with their constraint, macro and supply checks, an equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, the scan shift and four-state reset runs on the placed netlist, and the bad inputs that each of the project's own checks must refuse (the count by unit, the random regression and the clock slew measurement among them). It ends with a line `N passed, N failed` and fails if any check fails. A run in a fresh clone of commit 036510d with an empty HOME took 778 s and printed `16 passed, 0 failed`. Its sign-off part ends SIGNOFF PARTIAL with bench, coverage and mutants open, because two failing runs stand in the bench list under pending rows.

```
make signoff
```

This rebuilds everything from a clean checkout to the GDS and the hand-off views (`build/flow/final`, `build/flow/views`), runs the whole sign-off command and then the project's own checks on the final layout, and ends with a line `N passed, N failed`. It runs outside CI. In the run of commit d9ffb94 it took 9,506 s on four cores (about 8 minutes of layout and 149 minutes of sign-off, 100 of them in the constraint audits). The wide random regression (`make regress`) and the clock slew measurement (`make clock-slew`) joined it after that run.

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
