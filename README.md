# sector_agent

The host-coherence sector agent slice of a GPU's host coherent link, in ASAP7 at 850 MHz. One slice sits beside each of the eight L2 slices. It keeps the host coherence state of the slice's 4,096 device lines in two tag banks of eight 256x34 way RAMs, coalesces device stores in a 64-entry merge buffer (five 64x64 register files), answers host snoops over CXL.cache-style channels with a 512-bit data path, requests ownership through a tracker of outstanding RdOwns, and holds an address-window table that APB commits atomically. The design, its port contract and its budgets are in `doc/` (start at `doc/index.rst`).

![Routed layout](runs/sector_agent_routed.png)

The picture is the routed layout of the build of 98c5215's RTL in the 1.0 floorplan: tag bank 0 at the west end, bank 1 at the east end, the five merge macros in the centre row, host pins north, L2 and store pins south, APB, clocks, resets and scan west.

## State

The whole design goes from a clean checkout through synthesis, scan, floorplan, clock tree, routing, GDS and the hand-off views, and `make signoff` runs the sign-off command on the frozen design and on the merge-logic ECO, then the project's own checks on both. The RTL of 98c5215 mends every fault found at the ports of release 1.0, of c098b7c and of d510975: a refused grant, bogus eviction data, late L2 returns after a core reset, two error-log cases, snoops that waited behind the retry list for a request that waited for an eviction, a core reset soon after an APB reset, and a snoop after a grant that overtook a store waiting in the retry list (*Design review*, P1 to P10). The frozen design was laid out again from the committed scripts in the 1.0 floorplan, with the outline, pins and macro placement kept. Its close stage puts the 64 merge-key clock gates on SLVT cells after routing and repairs once more on extracted wires (`runs/grant_marks_98c5215.rst`).

The merge-logic ECO's stage now gives a tap buffer beside the driver of each slow frozen net that a copied cone reads far away, holds the wires of unchanged nets through its route, and puts the launch registers of paths that stay late on SLVT (`doc/eco.rst`, section Stage; `runs/eco_held_wires_98c5215.rst`). On the layout of 98c5215 the ECO stage of 1945f24 meets setup at sign-off with +3.1 ps at SS and hold with +2.0 ps, and every own step of the ECO passes on that stage: `eco-check` (all 24,676 endpoints), `eco-eq`, `eco-timing`, the views and their checks, final checks (SLVT 17.75%, utilization 62.77%), clock slew 71.9 ps at SS, scan shift and four-state. The patched bench list passes, and `eco-regress` was not run again, since its RTL and bench are those of 87fc477, where it passed 464 of 464.

The frozen design's whole sign-off run gave **SIGNOFF PASS** with 28 checks in a fresh clone of 9874ea3 (setup +0.6 ps at SS, hold +4.5 ps at FF, IR drop 2.18%, figures recorded), and its layout was built again from 9874ea3's scripts on this machine with the same router reading. The ECO's whole sign-off run (`make eco-signoff-run ECO_SIGNOFF_ARGS=--record`, built from an empty build folder at 7a0bc64) gave **SIGNOFF OPEN** in 3 h 19 min: 28 checks passed (setup +3.1 ps at SS, hold +2.0 ps at FF, IR drop 2.18%, mutants 27 of 30 and 18 of 20), its figures were recorded, and `goals` is open on the bank accept rate alone (`runs/eco_held_wires_98c5215.rst`, section Whole sign-off run of the ECO).

**The block is not signed off.** The ECO's bank accept rate is 0.897 on the bench's workload against the goal of 0.9 (`sector_agent_eco:goals:bench_bank_accept_rate`, listed as a miss), no single make has given both verdicts and no `--release` run has been made. The two sign-off runs take 5 to 8 hours one after the other, mostly in the constraint audits, whose port census asks the timer for every input port without an end point (`signoff_audit_time`, a fault of the command).

**RTL freeze** is declared at commit cdb3fba. Later RTL changes each name their reason: 3dfe889 (resets in test mode, a crossings report), the ordering fixes of the closure rounds (986f7a5, 12ec3c6, 2e4646c, 50284ee, e38eb79, 15697fe, 11a3224, bf9e4c8 and 70ead9e; see *Bank pipeline*, sections Stores to an evicted half and Known limits), the port-fault mends of c098b7c, 7b84178 and 4eb2d40, and 98c5215. The outline was fixed at freeze, the pins stand in the committed order of `doc/pin_order.txt`, and sign-off holds the die to the outline:

| | Width x height | Area |
|---|---|---|
| Die | 302.94 x 151.47 um | 45,886.3 um2 |
| Core | 298.62 x 147.15 um | 43,941.9 um2 |

In the sign-off slack check of the new frozen layout the worst setup slack is +0.6 ps at SS in `func`, on the enable of a merge-key clock gate, and hold +4.5 ps at FF. The whole run gave the same figures. The router reads -19.4 ps, on the output `own_rsp_id[7]` through repeaters that the close stage's repair added, and -17.9 ps on the key gates. The two readings differ as they did on the earlier layouts. On the ECO of 1945f24 the router reads -19.8 ps at SS (the new cone into the L2 queue count, then the key gates at -14.6 ps) and hold +2.6 ps, and sign-off reads setup +3.1 ps on the key gates and hold +2.0 ps, in the slack check alone and in the whole run. Release 1.0.2 (layout of 7b84178) rebuilds from a5f9abb, where its frozen design passed a whole sign-off run, and the earlier releases from the commits that `doc/release.rst` names.

Open:
- The ECO's bank accept rate, 0.897 against the goal of 0.9 on the bench's workload window. Both designs lie close to the goal: over seeds 1 to 10 the ECO gives 0.897 to 0.912 and the frozen design 0.896 to 0.912, and a 60,000-cycle window gives 0.889 to 0.898 and 0.892 to 0.894 (`sector_agent_eco:goals:bench_bank_accept_rate`, `bench_accept_rate_margin`). Raising it needs a change of the bank pipeline, which was not made.
- One make with both sign-off runs, and `signoff run --release` of each configuration. Both sign-off runs of one make take 5 to 8 hours, as long as a session or longer (`signoff_whole_run`, `signoff_audit_time`).
- Both designs meet setup by a few picoseconds at sign-off on the merge-key clock-gate enables (+0.6 ps frozen, +3.1 ps ECO), and the ECO's hold by +2.0 ps, so the top level has no margin on those paths (*Design review*, item 30; `eco_timing`).
- The random `overfull` run does not reach the queue-head hang, which only the directed cases build (`bench_overfull_hang`), and the random runs' held pulls rarely meet a snoop (`bench_host_pull_rule`).
- Mutant survivors, sustained host data under the plan's 27.2 GB/s per direction (fills alone are held to one in five cycles by the tracker's fill path, see *Sector agent specification*, section Latency and throughput), the bench list's time under load, the four-state RTL run's optimism and the reference model's weaknesses (`signoff/pending`).

## Targets and results

Frozen design: the whole sign-off run of 9874ea3 in a fresh clone (RTL of 98c5215, SIGNOFF PASS), and the own steps and bench runs in the working build of the same layout. ECO: the whole sign-off run on the stage of 1945f24 (built at 7a0bc64, SIGNOFF OPEN on the bank accept rate alone), the own steps on that stage and the router's reading. Release 1.0.2's figures (layout of 7b84178) and the earlier releases' are in `doc/release.rst`. Figures that rest on the macros' typical-only views are estimates, as the sign-off command notes.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns), APB 100 MHz | setup +0.6 ps at SS in `func`, slack check passes in both modes at every corner (router -19.4 ps); ECO +3.1 ps (router -19.8 ps) | pass |
| Hold | 8 ps uncertainty, SS and FF | +4.5 ps at FF, both modes; ECO +2.0 ps | pass |
| Clock tree | port skew within 58.8 ps, clock slew 60 ps at TT | port skew 29.8 ps at SS, clock slew 37.4 ps at TT; ECO 30.3 and 37.4 ps | pass |
| Clock-path slew, every pin of the tree | 80 ps at every corner and mode (own measurement) | 71.8 ps at SS, 58.4 at TT, 52.9 at FF; ECO 71.9, 58.4 and 52.5 | pass (own check) |
| Size | 95,000 logic cells planned, at most 190,050 | 103,238 logic cells, 21,702 registers (synthesis of 98c5215); the size check passes | pass |
| Outline | 2:1 at 52% starting utilization, fixed at freeze | die 302.94 x 151.47 um (45,886 um2), utilization 62.60% (ECO 62.77%) | pass |
| Pins | the committed pin order | 2,351 pins placed from `doc/pin_order.txt`, read back by `make views-check` | pass (own check) |
| SLVT share | at most 32% of cells | 17.55% (ECO 17.75%) | pass (own check) |
| Static IR drop | 3% per rail | 2.18% on VDD, 1.56% on VSS; the ECO the same | pass |
| Power | recorded | 116.6 mW on the workload at TT, 98.9 mW of it in the macros; ECO 116.6 mW | estimate |
| Snoop response | within 6 cycles | 5 cycles | pass |
| Snoop data | within 4 cycles of the last L2 sector | 3 cycles | pass |
| Bank accept rate | at least 0.9 | 0.907; ECO 0.897 | pass; ECO misses |
| Host link beat rate | at least 0.99 | 1.000 | pass |
| Host data, H2D and D2H | recorded against 27.2 GB/s | at saturation 10.85 (H2D alone), 15.53 (D2H alone), 8.20 and 14.69 together | recorded, under the plan's bound |
| Ordering | no coherence fault or hang | bench list passes on the RTL with the retry, reset-gap, queue-wrap, free-entry and grant-retry rounds, and at gate level in the sign-off run; regression 464 of 464 with the host's pull rule; the ECO's patched list and regression pass | pass |
| Coverage | 90% lines and branches | the coverage check passes | pass |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (survivors 3 and 18, 15 set aside) and 18 of 20 (survivors 96 and 99, 94 set aside), in the frozen whole run and in CI's checks of 9874ea3 and 7a0bc64; ECO 27 of 30 (survivors 3, 15 and 18) and 18 of 20 | pass |
| Constraints | audits of both modes | sdc, constrained and exceptions pass (17 exceptions), in both whole runs | pass |
| Routing, DRC, LVS | no violation | 0 router violations, 0 opens and shorts; drc and lvs pass, the ECO's too (0 router markers) | pass |
| Hand-off views | each view read back | frozen and ECO views pass `make views-check` | pass (own check) |
| Sign-off | SIGNOFF PASS | frozen design SIGNOFF PASS (28 checks); ECO SIGNOFF OPEN (28 checks pass, `goals` open on the bank accept rate) | open |

The host data figures come from the bench's saturating runs (`+test=stream +direction=h2d`, `d2h` or `both`), whose workload *Sector agent specification*, section Latency and throughput, gives in full.

## Test

```
make ci
```

This runs what CI runs, from a clean checkout: the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis and the layout through global placement with their constraint, macro and supply checks, an equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, the scan shift and four-state reset runs on the placed netlist, and the bad inputs that each of the project's own checks must refuse (the count by unit, the random regression and the clock slew measurement among them). It ends with a line `N passed, N failed` and fails if any check fails. A run in a fresh clone of commit 7a0bc64 with an empty HOME took 1,566 s beside the ECO's sign-off run and printed `17 passed, 0 failed`; its sign-off part passes design, bench, coverage and mutants (28 of 30 and 18 of 20), and lock found no locked targets beside that clone and compared nothing.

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
