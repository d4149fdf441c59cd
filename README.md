# sector_agent

The host-coherence sector agent slice of a GPU's host coherent link, in ASAP7 at 850 MHz. One slice sits beside each of the eight L2 slices. It keeps the host coherence state of the slice's 4,096 device lines in two tag banks of eight 256x34 way RAMs, coalesces device stores in a 64-entry merge buffer (five 64x64 register files), answers host snoops over CXL.cache-style channels with a 512-bit data path, requests ownership through a tracker of outstanding RdOwns, and holds an address-window table that APB commits atomically. The design, its port contract and its budgets are in `doc/` (start at `doc/index.rst`).

![Placed layout](runs/sector_agent_placed.png)

The picture is the placed layout of the RTL of commit b2327cc: tag bank 0 at the west end, bank 1 at the east end, the five merge macros in the centre row, host pins north, L2 and store pins south.

## State

This is the trial netlist: the whole design at full size, synthesized, floorplanned and placed with scan flops, clock gates and the supply grid. It is **not signed off**. Clock tree, routing, GDS and the whole sign-off run come with the first full pass, and every check that cannot pass yet stands in `signoff/pending` with its reason. RTL freeze has not been declared, so the outline still follows the netlist.

Closed:
- Specification, port contract, register map, bank pipeline notes, integration notes and the design review table (`doc/`).
- Two Murphi models of the message protocol and the bank pipeline (`make model`, outside CI), each with the plan's counterexamples behind switches (`doc/models.rst`).
- The full RTL with all 21 macros, and a self-checking testbench with a reference model written from the documents: all 12 runs pass, coverage passes.
- Constraints by mode, synthesis, the layout through global placement, the equivalence proof of the placed netlist, `signoff run --early` and the floorplan and scan check, all in CI.

Open (details in `signoff/pending` and the bank pipeline notes, section Known limits):
- The design has about 93,000 cells against the planned 48,000. `TRACKER_ENTRIES` stays at 32, because at 24 the bank accept rate falls under its 0.9 goal.
- 23 of 30 mutants are caught against a bar of 26; the seven survivors are listed.
- Random seed 118 (outside the bench list) shows a store accepted in the cycle after its line was chosen as a victim missing from a snoop's data.
- Placed slack meets the trial netlist's bound of -59 ps with 7 ps to spare and moves by tens of picoseconds between commits.

## Targets and results

Figures come from the RTL of commit 5c4c882, in the CI run of commit 08a4c23 (placement) and the sign-off checks of commit 0d2ad63 (bench, coverage, mutants). Timing is at the slow corner after global placement with ideal clocks, so every timing figure is an estimate, and all figures that rest on the macros' typical-only views are estimates too.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), APB 100 MHz | placed setup WNS -51.6 ps, TNS -3,639 ps (bound for this stage: -59 ps) | `runs/placement_two_repairs.rst` |
| Hold (FF and SS) | 8 ps uncertainty | +20.5 ps, ideal clocks, slow corner only | `runs/runs.csv` |
| Size | about 48,000 cells, at most 96,000 logic cells | 92,537 logic cells, 20,950 registers | synthesis of 5c4c882 |
| Outline | 2:1 at 52% starting utilization | die 301.86 x 150.93 um, core 297.54 x 146.61 um, 56% placed | `runs/placement_two_repairs.rst` |
| SLVT | at most 32% of cells | 16.3% (15,167 of 93,310 cells) | synthesis of 5c4c882 in the CI run of 0d2ad63 |
| Static IR drop | 3% per rail | 2.52% VDD, 2.24% VSS, placed estimate of b2327cc with default activity | `runs/placement_two_repairs.rst` |
| Snoop response | within 6 cycles | 5 cycles | bench, `latency` run |
| Snoop data | within 4 cycles of the last L2 sector | 3 cycles | bench, `latency` run |
| Bank accept rate | at least 0.9 | 0.909 | bench, `workload` run |
| Host link beat rate | at least 0.99 | 1.000 | bench, `workload` run |
| Host data, H2D and D2H | recorded against 27.2 GB/s | 2.90 and 3.66 GB/s over the workload's mix | bench, `workload` run |
| Coverage | 90% lines and branches | 98.99% lines, 97.54% branches | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30, 16 of 20 | sign-off mutants check |
| Routing, DRC, LVS, power, sign-off | SIGNOFF PASS | not run yet | first full pass |

## Test

```
make ci
```

This runs what CI runs, from a clean checkout: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis and the layout through global placement with their constraint, macro and supply checks, an equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, and the bad inputs that each of the project's own checks must refuse. It ends with a line `N passed, N failed` and fails if any check fails. A run in a fresh clone of commit 0d2ad63 with an empty HOME took 954 s and printed `10 passed, 0 failed`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are named, with their versions and the step each runs, in `tools/README.rst`. OpenROAD draws the pictures, and the protocol models need the `rumur` package (`make model`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file; `macros/` holds the behavioural models of the two macros |
| `tb/` | the testbench and its reference model |
| `model/` | the Murphi models |
| `flow/` | constraints by mode (`flow/sdc/`) and the layout stages |
| `tools/` | the tool bindings |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `scripts/`, `formal/` | the layout check and the APB handshake proof |
| `runs/` | the run table, run records and the placed picture |
| `doc/` | the specification and its companions |
