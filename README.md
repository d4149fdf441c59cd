# sector_agent

The host-coherence sector agent slice of a GPU's host coherent link, in ASAP7 at 850 MHz. One slice sits beside each of the eight L2 slices. It keeps the host coherence state of the slice's 4,096 device lines in two tag banks of eight 256x34 way RAMs, coalesces device stores in a 64-entry merge buffer (five 64x64 register files), answers host snoops over CXL.cache-style channels with a 512-bit data path, requests ownership through a tracker of outstanding RdOwns, and holds an address-window table that APB commits atomically. The design, its port contract and its budgets are in `doc/` (start at `doc/index.rst`).

![Routed layout](runs/sector_agent_routed.png)

The picture is the routed layout of the build of 3cb4e5a's RTL in the 1.0 floorplan: tag bank 0 at the west end, bank 1 at the east end, the five merge macros in the centre row, host pins north, L2 and store pins south, APB, clocks, resets and scan west.

## State

The whole design goes from a clean checkout through synthesis, scan, floorplan, clock tree, routing, GDS and the hand-off views, and `make signoff` runs the sign-off command on the frozen design and on the merge-logic ECO, then the project's own checks on both. The RTL of 3cb4e5a mends every fault found at the ports of release 1.0, of c098b7c and of d510975 (*Design review*, P1 to P10), and raises the bank accept rate of both designs: `st_ready` keeps tracker room for a store alone when `own_req_ready` cannot rise, and the pool slot that B3 frees is offered at once (*Bank pipeline*, sections Store data pool and Reservations; `runs/accept_rate_3cb4e5a.rst`). The bench's workload run fails when the rate is under the goal of 0.9. It fails on the ECO of the earlier RTL (0.897) and passes on 3cb4e5a, where seed 1 gives 0.909 on the frozen design and 0.914 on the ECO. The frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the outline, pins and macro placement kept, and the ECO stage was made again on that layout.

On the frozen layout of 3cb4e5a the sign-off slack check alone passes with setup +44.6 ps at SS and hold +2.0 ps at FF (the router reads +21.7 ps and +5.0 ps), and its whole sign-off run (make signoff-run SIGNOFF_ARGS=--record, started at 9b0e78c on this layout) gave **SIGNOFF PASS** with 28 checks in 3 h 23 min (IR drop 2.17%, power 115.8 mW, mutants 28 of 30 and 18 of 20, bank accept rate 0.909, 17 exceptions on 22,826 endpoints, figures recorded). Every own step passes on it: views and their checks, final checks (SLVT 17.79%, utilization 62.03%), clock slew 57.6 ps at SS, scan shift, four-state, and the regression (464 of 464, Verilator at -O0).

The ECO stage now puts the RVT and LVT cells of a path that is still late, and its capture register, on SLVT of the same footprint while the worst hold slack stays at 5 ps or more (f4653b8, *Merge-logic ECO*, section Stage). On this layout the ECO's first whole run failed `slack` at -5.0 ps on the new cone into the L2 queue count and was stopped. With the new step (14 cells, 2 kept back for hold) the sign-off slack check alone passes on the ECO with setup +21.2 ps at SS and hold +2.6 ps at FF (router -0.5 ps and +5.0 ps). Every own step of the ECO passes on that stage: `eco-check` (0 of 24,676 endpoints differ), `eco-eq`, `eco-timing`, `eco-views`, final checks (SLVT 17.88%, utilization 62.13%), clock slew 57.6 ps at SS, scan shift and four-state. The ECO's regression on the patched RTL and bench passes 463 of 464: random seed 61 fails on the reference model's DirtyEvict fault (`bench_random_order_faults`), so `eco-regress` fails.

**The block is not signed off.** The ECO's whole sign-off run has not been made on the stage of f4653b8, the ECO's regression fails random seed 61 on the reference model's fault, no single make has given both verdicts, and no `--release` run has been made. The two sign-off runs take 5 to 8 hours one after the other, mostly in the constraint audits, whose port census asks the timer for every input port without an end point (`signoff_audit_time`, a fault of the command).

**RTL freeze** is declared at commit cdb3fba. Later RTL changes each name their reason: 3dfe889 (resets in test mode, a crossings report), the ordering fixes of the closure rounds (986f7a5, 12ec3c6, 2e4646c, 50284ee, e38eb79, 15697fe, 11a3224, bf9e4c8 and 70ead9e; see *Bank pipeline*, sections Stores to an evicted half and Known limits), the port-fault mends of c098b7c, 7b84178, 4eb2d40 and 98c5215, and the bank accept rate of 3cb4e5a. The outline was fixed at freeze, the pins stand in the committed order of `doc/pin_order.txt`, and sign-off holds the die to the outline:

| | Width x height | Area |
|---|---|---|
| Die | 302.94 x 151.47 um | 45,886.3 um2 |
| Core | 298.62 x 147.15 um | 43,941.9 um2 |

The router's reading and sign-off's differ as on the earlier layouts: on the frozen design +21.7 ps against +44.6 ps, and on the ECO -0.5 ps against +21.2 ps, both on the ECO's new cone into `u_l2.count`. Release 1.0.3 (layout of 98c5215) rebuilds from 9874ea3 and 7a0bc64, and the earlier releases from the commits that `doc/release.rst` names.

Open:
- The whole sign-off runs of both configurations on the RTL of 3cb4e5a, one make with both, and `signoff run --release` of each. Both sign-off runs of one make take 5 to 8 hours, as long as a session or longer (`signoff_whole_run`, `signoff_audit_time`).
- The ECO's regression fails random seed 61 on the reference model's DirtyEvict fault, a store that wrote a byte with the value the fill already held (`bench_random_order_faults`).
- Both designs meet the bank accept rate goal on the bench's window by a small margin: the ECO gives 0.891 and 0.898 on seeds 18 and 17 of 20, and 60,000-cycle windows give 0.901 to 0.905 (`bench_accept_rate_margin`).
- The ECO's hold margin at sign-off is a few picoseconds (`eco_timing`).
- The random `overfull` run does not reach the queue-head hang, which only the directed cases build (`bench_overfull_hang`), and the random runs' held pulls rarely meet a snoop (`bench_host_pull_rule`).
- Mutant survivors, sustained host data under the plan's 27.2 GB/s per direction (fills alone are held to one in five cycles by the tracker's fill path, see *Sector agent specification*, section Latency and throughput), the bench list's time under load, the four-state RTL run's optimism and the reference model's weaknesses (`signoff/pending`).

## Targets and results

Frozen design: the whole sign-off run on the layout of 3cb4e5a (SIGNOFF PASS, started at 9b0e78c), the own steps and bench runs in the working build of the same layout. ECO: the sign-off slack check alone on the stage of f4653b8, the own steps on that stage, and the checks of the stopped whole run on the stage before the late-path step, which differs from it only in the thresholds of 14 cells. Release 1.0.3's figures (layout of 98c5215) and the earlier releases' are in `doc/release.rst`. Figures that rest on the macros' typical-only views are estimates, as the sign-off command notes.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), APB 100 MHz | setup +44.6 ps at SS in `func`, slack check passes in both modes at every corner (router +21.7 ps); ECO +21.2 ps (router -0.5 ps) | pass |
| Hold | 8 ps uncertainty, SS and FF | +2.0 ps at FF, both modes; ECO +2.6 ps | pass |
| Clock tree | port skew within 58.8 ps, clock slew 60 ps at TT | the clocks check passes on the frozen design; not run on the ECO's stage of f4653b8 | pass; ECO not measured |
| Clock-path slew, every pin of the tree | 80 ps at every corner and mode (own measurement) | 57.6 ps at SS, 43.8 at TT, 41.8 at FF; ECO 57.6, 43.9 and 41.9 | pass (own check) |
| Size | 95,000 logic cells planned, at most 190,050 | 103,423 logic cells, 21,702 registers (synthesis of 3cb4e5a); the size check passes | pass |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 302.94 x 151.47 um (45,886 um2), utilization 62.03% (ECO 62.13%) | pass |
| Pins | the committed pin order | 2,351 pins placed from `doc/pin_order.txt`, read back by `make views-check` | pass (own check) |
| SLVT share | at most 32% of cells | 17.79% (ECO 17.88%) | pass (own check) |
| Static IR drop | 3% per rail | 2.17% (frozen whole run); the ECO's stage of f4653b8 not measured | pass; ECO not measured |
| Power | recorded | 115.8 mW on the workload at TT (frozen whole run); ECO not measured | estimate |
| Snoop response | within 6 cycles | 5 cycles | pass |
| Snoop data | within 4 cycles of the last L2 sector | 3 cycles | pass |
| Bank accept rate | at least 0.9 | 0.909; ECO 0.914 (seed 1 of the workload run; the bench fails under 0.9) | pass |
| Host link beat rate | at least 0.99 | 1.000 | pass |
| Host data, H2D and D2H | recorded against 27.2 GB/s | at saturation 10.85 (H2D alone), 15.53 (D2H alone), 8.20 and 14.69 together | recorded, under the plan's bound |
| Ordering | no coherence fault or hang | bench list passes on both designs' RTL, and at gate level in the sign-off runs; regression 464 of 464 on the frozen design; the ECO's regression 463 of 464, random seed 61 failing on the reference model's DirtyEvict fault | pass; ECO regression open |
| Coverage | 90% lines and branches | the coverage check passes | pass |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (survivors 3 and 18, 15 set aside) and 18 of 20 (survivors 96 and 99, 94 set aside), in the frozen whole run of 3cb4e5a and in CI's check of 9b0e78c | pass |
| Constraints | audits of both modes | sdc, constrained and exceptions pass (17 exceptions) in the frozen whole run, and on the ECO in its stopped whole run | pass |
| Routing, DRC, LVS | no violation | 0 router violations, 0 opens and shorts; drc and lvs pass on the frozen design and on the ECO's stage before the late-path step (0 router markers); not run again after its threshold swaps | pass |
| Hand-off views | each view read back | frozen and ECO views pass `make views-check` | pass (own check) |
| Sign-off | SIGNOFF PASS | frozen design SIGNOFF PASS (28 checks, layout of 3cb4e5a); ECO: whole run not made on the stage of f4653b8, its slack check alone passes | open |

The host data figures come from the bench's saturating runs (`+test=stream +direction=h2d`, `d2h` or `both`), whose workload *Sector agent specification*, section Latency and throughput, gives in full.

## Test

```
make ci
```

This runs what CI runs, from a clean checkout: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis and the layout through global placement with their constraint, macro and supply checks, an equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, the scan shift and four-state reset runs on the placed netlist, and the bad inputs that each of the project's own checks must refuse (the count by unit, the random regression and the clock slew measurement among them). It ends with a line `N passed, N failed` and fails if any check fails. A run in a fresh clone of commit 9b0e78c (the RTL and bench of 3cb4e5a) with an empty HOME took 1,431 s beside the ECO's sign-off run and printed `17 passed, 0 failed`; its sign-off part passes design, bench, coverage and mutants (28 of 30 and 18 of 20), and lock found no locked targets beside that clone and compared nothing. A run in a fresh clone of f4653b8 printed `17 passed, 0 failed` in 1,406 s.

```
make signoff
```

This rebuilds everything from a clean checkout to the GDS and the hand-off views (`build/flow/final`, and `build/views` with its MANIFEST; see *Integration notes*, section Views), runs the whole sign-off command on the frozen design and then the project's own checks on the final layout, and ends with a line `N passed, N failed`. Once the frozen GDS stands, the merge-logic ECO's whole run (`make eco-signoff`: the patched bench, the ECO stage, its proofs, its views in `build/views_eco`, the same own checks on the ECO and its own sign-off configuration; 3 h 30 min alone in the run of f419201) goes on beside these steps, and its output is shown at the end. The two sign-off runs take one lock and run one after the other, because each needs 12 to 22 GB for the command and 3 to 6 GB for each timing job (the machine has 47 GB). It runs outside CI. With the two sign-off runs one after the other it takes 5 to 8 hours, most of it in the constraint audits of each configuration (the frozen design's run took 2 h 41 min in the run of 9874ea3 and 4 h 3 min in the make of a5f9abb on a busier machine; see `signoff_audit_time`). A sign-off step passes only on SIGNOFF PASS, and the summary names each configuration's verdict. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`; the command refuses `--release` beside it, since a release run compares the figures with that record, so a release run follows a recorded one. `make bench-proof` runs the proof that control mutant 94 cannot change an output, with a planted variant that must fail.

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
