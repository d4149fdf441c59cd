# sector_agent

The host-coherence sector agent slice of a GPU's host coherent link, in ASAP7 at 850 MHz. One slice sits beside each of the eight L2 slices. It keeps the host coherence state of the slice's 4,096 device lines in two tag banks of eight 256x34 way RAMs, coalesces device stores in a 64-entry merge buffer (five 64x64 register files), answers host snoops over CXL.cache-style channels with a 512-bit data path, requests ownership through a tracker of outstanding RdOwns, and holds an address-window table that APB commits atomically. The design, its port contract and its budgets are in `doc/` (start at `doc/index.rst`).

![Routed layout](runs/sector_agent_routed.png)

The picture is the routed layout of the build of c098b7c's RTL in the 1.0 floorplan: tag bank 0 at the west end, bank 1 at the east end, the five merge macros in the centre row, host pins north, L2 and store pins south, APB, clocks, resets and scan west.

## State

The whole design goes from a clean checkout through synthesis, scan, floorplan, clock tree, routing, GDS and the hand-off views, and `make signoff` runs the sign-off command on the frozen design and on the merge-logic ECO, then the project's own checks on both. The RTL of c098b7c mends six faults found at the ports of release 1.0 (a refused grant, bogus eviction data, two snoop hangs, late L2 returns after a core reset and two error-log cases; `runs/port_faults_c098b7c.rst`). The frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the outline, pins and macro placement kept, and the ECO was made again on the new layout.

The frozen design of c098b7c has **SIGNOFF PASS** (28 checks) from a whole sign-off run in a fresh clone of ba65c79 (`make signoff`, then the sign-off step again after the make had given it options that the command refuses together), and every own step of that make passes. The ECO on that layout has **SIGNOFF PASS** (29 checks, setup +21.4 ps, hold +5.0 ps, IR drop 2.17%, mutants 27 of 30 and 17 of 20; 3 h 9 min) from `make eco-signoff ECO_SIGNOFF_ARGS=--record` of 848b420 in the same clone, which rebuilt the ECO stage byte for byte and passed every own step first. Its `[frozen]` table now holds the placement of every macro and cell, with the 133 cells that the ECO removes as its only exceptions. Both runs are in `runs/port_faults_c098b7c.rst`.

**The block is not signed off.** The slice still hangs in a second form of the queue-head hang, which the mend of c098b7c does not reach: a store at the store-queue head that writes the line of a retry entry may take no pass, while the retry head waits for an eviction that waits for a snoop held by that store (*Design review*, P7). The directed `retry_line` run shows it and fails (`make bench-open`, outside the list, `bench_retry_line_hang`), so the RTL needs another mend and, with it, another layout. The two verdicts also come from two runs, not one `make signoff`, and no `--release` run has been made.

**RTL freeze** is declared at commit cdb3fba. Later RTL changes each name their reason: 3dfe889 (resets in test mode, a crossings report), the ordering fixes of the closure rounds (986f7a5, 12ec3c6, 2e4646c, 50284ee, e38eb79, 15697fe, 11a3224, bf9e4c8 and 70ead9e; see *Bank pipeline*, sections Stores to an evicted half and Known limits) and the port-fault mends of c098b7c. The outline was fixed at freeze, the pins stand in the committed order of `doc/pin_order.txt`, and sign-off holds the die to the outline:

| | Width x height | Area |
|---|---|---|
| Die | 302.94 x 151.47 um | 45,886.3 um2 |
| Core | 298.62 x 147.15 um | 43,941.9 um2 |

In the sign-off timing the worst setup path of the new frozen layout runs from the input `l2_read_ready` to the enable of the L2 write register's clock gate, at +15.8 ps (1.3% of the period; 1.0 had +4.9 ps). The router reads the same layout at +15.8 ps, with its worst path from a bank's B2 victim word to a merge-key clock-gate enable, which it read at -2.5 ps on 1.0. It reads the ECO at -6.1 ps, on the copied bits of the merge buffer's waiting count that the ECO's cone search could not prove unchanged, where the ECO's sign-off run gives +21.4 ps. The ECO scripts and patches are the same for both layouts, and release 1.0 rebuilds from f419201 (`doc/release.rst`).

Open:
- A mend of the retry-line hang (P7), checked in the pipeline model first, then a new layout of the frozen design with the ECO made again, and one `make signoff` with both sign-off runs followed by `signoff run --release` of each.
- The random `overfull` run does not reach the queue-head hang, which only the directed case of the `ports` run builds (`bench_overfull_hang`), and the bench's host keeps the pull rule of CXL.cache only in two cases (`bench_host_pull_rule`).
- Mutant survivors, sustained host data under the plan's 27.2 GB/s per direction (fills alone are held to one in five cycles by the tracker's fill path, see *Sector agent specification*, section Latency and throughput), the bench list's time under load, the four-state RTL run's optimism and the reference model's weaknesses (`signoff/pending`).

## Targets and results

Frozen design: figures from the sign-off run and the own steps in a fresh clone of ba65c79 (RTL of c098b7c; record `runs/port_faults_c098b7c.rst`), with the bench, coverage, mutants and gate runs of the bench of ff73fe1 (ports cases) from the working build of c0ea8c9 on the same layout. ECO: the sign-off run and own steps of `make eco-signoff` of 848b420 in the same clone. Release 1.0's figures are in `doc/release.rst`. Figures that rest on the macros' typical-only views are estimates, as the sign-off command notes.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), APB 100 MHz | setup +15.8 ps at SS in `func`, slack check passes in both modes at every corner; ECO +21.4 ps (router reading -6.1 ps) | pass |
| Hold | 8 ps uncertainty, SS and FF | +5.0 ps at FF, both modes; ECO +5.0 ps | pass |
| Clock tree | port skew within 58.8 ps, clock slew 60 ps at TT | clock slew 36.8 ps at TT, port skew 21.3 ps at SS (ECO 21.4 ps) | pass |
| Clock-path slew, every pin of the tree | 80 ps at every corner and mode (own measurement) | 57.7 ps at SS, 39.3 at TT, 33.5 at FF, the same on the ECO | pass (own check) |
| Size | 95,000 logic cells planned, at most 190,050 | 97,341 logic cells, 21,418 registers (synthesis of c098b7c) | pass |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 302.94 x 151.47 um (45,886 um2), utilization 60.69% | pass |
| Pins | the committed pin order | 2,351 pins placed from `doc/pin_order.txt`, read back by `make views-check` | pass (own check) |
| SLVT share | at most 32% of cells | 16.51% (ECO 16.57%) | pass (own check) |
| Static IR drop | 3% per rail | 2.17%, the same on the ECO | pass |
| Power | recorded | 115.4 mW on the workload at TT (ECO 115.3 mW) | estimate |
| Snoop response | within 6 cycles | 5 cycles | pass |
| Snoop data | within 4 cycles of the last L2 sector | 3 cycles | pass |
| Bank accept rate | at least 0.9 | 0.907 | pass |
| Host link beat rate | at least 0.99 | 1.000 | pass |
| Host data, H2D and D2H | recorded against 27.2 GB/s | at saturation 10.85 (H2D alone), 15.53 (D2H alone), 8.20 and 14.69 together | recorded, under the plan's bound |
| Ordering | no coherence fault or hang | bench list passes at RTL and gate level with the ports cases; regression 464 of 464, also on the ECO; the directed `retry_line` run hangs (P7) | fail, open |
| Coverage | 90% lines and branches | 98.9% lines, 97.8% branches | pass |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 17 of 20 (ECO 27 of 30 and 17 of 20) | pass |
| Constraints | audits of both modes | sdc, constrained, exceptions and clocks pass; 16 exceptions, 113,612 timed endpoints | pass |
| Routing, DRC, LVS | no violation | 0 router violations; routing, DRC on the sampled windows and LVS by trace pass | pass |
| Hand-off views | each view read back | frozen and ECO views pass `make views-check` | pass (own check) |
| Sign-off | SIGNOFF PASS | frozen design: SIGNOFF PASS, 28 checks; ECO: SIGNOFF PASS, 29 checks (two runs, not one make) | pass, block not signed off |

The host data figures come from the bench's saturating runs (`+test=stream +direction=h2d`, `d2h` or `both`), which keep four RdOwn ownership requests to halves the slice does not hold and four SnpData to halves held in M with one full sector drained, while the host grants E with GO and data each 4 to 8 cycles after the request.

## Test

```
make ci
```

This runs what CI runs, from a clean checkout: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis and the layout through global placement with their constraint, macro and supply checks, an equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, the scan shift and four-state reset runs on the placed netlist, and the bad inputs that each of the project's own checks must refuse (the count by unit, the random regression and the clock slew measurement among them). It ends with a line `N passed, N failed` and fails if any check fails. A run in a fresh clone of commit 3183347 with an empty HOME took 1,552 s beside the ECO's sign-off run and printed `17 passed, 0 failed`; its sign-off part passes lock, design, bench, coverage and mutants. `make bench-open` runs the directed runs of open faults outside the list and fails while one of them does (now `retry_line`).

```
make signoff
```

This rebuilds everything from a clean checkout to the GDS and the hand-off views (`build/flow/final`, and `build/views` with its MANIFEST; see *Integration notes*, section Views), runs the whole sign-off command on the frozen design and then the project's own checks on the final layout, and ends with a line `N passed, N failed`. Once the frozen GDS stands, the merge-logic ECO's whole run (`make eco-signoff`: the patched bench, the ECO stage, its proofs, its views in `build/views_eco`, the same own checks on the ECO and its own sign-off configuration; 3 h 30 min alone in the run of f419201) goes on beside these steps, and its output is shown at the end. The two sign-off runs take one lock and run one after the other, because each needs 12 to 22 GB for the command and 3 to 6 GB for each timing job (the machine has 47 GB). It runs outside CI. With the two sign-off runs one after the other it should take about 6 hours, most of it in the constraint audits of each configuration (3 h 14 min for the frozen design's run of ba65c79). A sign-off step passes only on SIGNOFF PASS, and the summary names each configuration's verdict. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`; the command refuses `--release` beside it, since a release run compares the figures with that record, so a release run follows a recorded one. `make bench-proof` runs the proof that control mutant 94 cannot change an output, with a planted variant that must fail.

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
