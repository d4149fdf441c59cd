# sector_agent

The host-coherence sector agent slice of a GPU's host coherent link, in ASAP7 at 850 MHz. One slice sits beside each of the eight L2 slices. It keeps the host coherence state of the slice's 4,096 device lines in two tag banks of eight 256x34 way RAMs, coalesces device stores in a 64-entry merge buffer (five 64x64 register files), answers host snoops over CXL.cache-style channels with a 512-bit data path, requests ownership through a tracker of outstanding RdOwns, and holds an address-window table that APB commits atomically. The design, its port contract and its budgets are in `doc/` (start at `doc/index.rst`).

![Routed layout](runs/sector_agent_routed.png)

The picture is the routed layout of the frozen RTL (flow of commit 1013626): tag bank 0 at the west end, bank 1 at the east end, the five merge macros in the centre row, host pins north, L2 and store pins south, APB, clocks, resets and scan west.

## State

The first full pass is done: the whole design goes from a clean checkout through synthesis, scan, floorplan, clock tree, routing, GDS and the hand-off views, and `make signoff` runs the sign-off command in both modes and every corner and the project's own checks. The block is **not signed off**. Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit cdb3fba. One later change was made for a report, in 3dfe889: the crossings check of the first sign-off trial found the raw `rst_n` reaching 2,275 register inputs and clock gate enables through the test-mode bypass of the reset synchronizers, so both resets now come from their synchronizers in test mode too. The outline was fixed at freeze from the netlist of cdb3fba at 52% starting utilization:

| | Width x height | Area |
|---|---|---|
| Die | 302.94 x 151.47 um | 45,886.3 um2 |
| Core | 298.62 x 147.15 um | 43,941.9 um2 |

Closed in this pass:
- Setup and hold at every corner in both modes, with extracted parasitics and 5% OCV: +53.6 ps setup and +8.0 ps hold.
- Routing with no violation, DRC (on the deck's sampled windows), LVS by trace, gate-level simulation of every run on both netlists, equivalence, crossings, structure, placement, macros, supply grid, power, slew and capacitance.
- The project's own checks: scan shift through all 17 chains, four-state reset run on the RTL and the final netlist, SLVT share, utilization against the frozen die, reserved M7 tracks and pin order on the final DEF.
- Coverage (99.06% of lines, 97.94% of branches) and mutants in CI.

Open:
- Mutants: 24 of 30 caught over all modules against a bar of 26 (control logic 17 of 20 passes).
- Static IR drop was 4.37% in the sign-off run, all of it at the merge macros. The M9 stripe pitch has since been halved, and `--only power,ir` on that grid gives 2.18%, but no whole run has been made on it yet.
- The sign-off command's constraint audits (checks `clocks`, `sdc`, `constrained`, `exceptions`) ran past their hour in the sign-off run and gave no result. The configuration now gives the command three times its patience; a run of these checks alone on that layout had not ended after 70 minutes when this was written. On the placed layout of 9c1427e, `signoff run --early` (in CI) passes `sdc`, `constrained` and `exceptions`, after `scan_en` got a bound of half a shift period in the functional mode.
- The RTL check compares register by register and failed on 937 registers that synthesis re-encoded. The equivalence checker proves the netlist equal to the RTL as a whole; with the units listed as re-encoded, `--only rtl` passes on the same RTL.
- The design has 94,106 logic cells against the planned 48,000 (under the ceiling of 96,000).
- Ordering faults found by random seeds outside the bench list (120, 129, 135) and by the crowded-set run, listed with their symptoms.

## Targets and results

Figures come from the whole sign-off run of `make signoff` in a fresh clone of commit 1013626 (record `runs/signoff_first_pass.rst`, figures in `runs/signoff.csv`), unless the row names another run. Figures that rest on the macros' typical-only views are estimates, as the sign-off command notes.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), APB 100 MHz | setup +53.6 ps at SS, +197 ps at TT, +271 ps at FF in `func`; +4.79 ns in `shift` | pass |
| Hold | 8 ps uncertainty, SS and FF | +8.0 ps at FF, +15.0 ps at SS, both modes | pass |
| Size | about 48,000 cells, at most 96,000 logic cells | 94,106 logic cells (94,516 cells), 21,081 registers | pass, nearly twice the plan |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 302.94 x 151.47 um, 58.5% utilization routed | pass |
| Layers | signals M1 to M7, every third M7 track left free, power M8 and M9 | signals M2 to M7, 0 of 199,094 M7 shapes on a reserved track, supply on M9 stripes with M8 only in the via stacks | pass (own check) |
| SLVT | at most 32% of cells | 12.64% of 129,138 cells, 13.68% of logic cells | pass (own check) |
| Static IR drop | 3% per rail | 4.37% VSS, 4.27% VDD; 2.18% on the halved grid of 3e46d62 (`--only power,ir`) | fail in the run |
| Power | recorded | 114.1 mW on the workload, 98.9 mW of it the macros' views | estimate |
| Snoop response | within 6 cycles | 5 cycles | pass |
| Snoop data | within 4 cycles of the last L2 sector | 3 cycles | pass |
| Bank accept rate | at least 0.9 | 0.907 | pass |
| Host link beat rate | at least 0.99 | 1.000 | pass |
| Host data, H2D and D2H | recorded against 27.2 GB/s | 3.02 and 3.82 GB/s over the workload's mix | recorded |
| Coverage | 90% lines and branches | 99.06% lines, 97.94% branches | pass |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 | fail |
| Routing, DRC, LVS | no violation | 0 router violations; 0 DRC violations on 100 of 496 windows; LVS by trace | pass |
| Scan | every chain shifts | 17 chains, 256 bits matched on each, final netlist | pass (own check) |
| Reset | no control output unknown after reset | none, RTL and final netlist | pass (own check) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (stale pending rows, IR drop, mutants, RTL check, audit time-outs) | not signed off |

The SDC sets no clock-path slew limit, so no own clock slew check is run.

## Test

```
make ci
```

This runs what CI runs, from a clean checkout: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis and the layout through global placement with their constraint, macro and supply checks, an equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, the scan shift and four-state reset runs on the placed netlist, and the bad inputs that each of the project's own checks must refuse. It ends with a line `N passed, N failed` and fails if any check fails. A run in a fresh clone of commit 9c1427e with an empty HOME took 1,077 s and printed `13 passed, 0 failed`.

```
make signoff
```

This rebuilds everything from a clean checkout to the GDS and the hand-off views (`build/flow/final`, `build/flow/views`), runs the whole sign-off command and then the project's own checks on the final layout, and ends with a line `N passed, N failed`. It runs outside CI. In the run of commit 1013626 it took 7,741 s on four cores (about 15 minutes of layout and 116 minutes of sign-off).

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
