run,commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
floorplan_reset_endpoints,7cffce8,floorplan (stopped),,,,,,
placement_first,7cffce8,place,-387.8,-193285.9,9.6,4882 gcell edges over adjusted capacity,not routed,24775
placement_setup_repair_trial,7cffce8,place,-134.5,-6065.4,20.4,4783 gcell edges over adjusted capacity,not routed,24923
placement_setup_repair,1127eb2,place,-178.9,-11210.9,19.9,4119 gcell edges over adjusted capacity,not routed,24883
early_signoff_placed,1127eb2,early sign-off on the placed DEF (partial: taps and constraints passed),,,,,,
placement_clean,5a27fab,place,-109.2,-5884.1,9.1,4825 gcell edges over adjusted capacity,not routed,26684
scan_chain_break,54ee5a8,place (layout check failed: chain 15 through a clock inverter),-74.4,-1940.5,9.7,7203 gcell edges over adjusted capacity,not routed,24254
placement_margin_0,4e71851,place,-79.7,-13082.1,5.9,5356 gcell edges over adjusted capacity,not routed,24097
placement_margin_40,4e71851,place,-64.3,-8188.6,5.9,5594 gcell edges over adjusted capacity,not routed,24171
placement_margin_80,4e71851,place,-63.9,-5486.8,5.9,5331 gcell edges over adjusted capacity,not routed,24356
placement_margin_80_area_price,4e71851,place,-63.5,-3943.2,5.9,5559 gcell edges over adjusted capacity,not routed,24352
placement_two_repairs,4e71851,place,-33.5,-1966.0,5.9,5262 gcell edges over adjusted capacity,not routed,24198
placement_margin_0,3419b6f,place,-78.9,-10356.3,6.2,6298 gcell edges over adjusted capacity,not routed,24208
placement_margin_80,3419b6f,place,-21.2,-296.9,6.2,6209 gcell edges over adjusted capacity,not routed,24409
placement_two_repairs,3419b6f,place,-25.9,-403.1,6.2,6050 gcell edges over adjusted capacity,not routed,24269
placement_two_repairs,b2327cc,place,-15.9,-140.9,6.9,4940 gcell edges over adjusted capacity,not routed,24298
placement_two_repairs_ci,5c4c882,place (CI clone of 3704be0),-51.6,-3639.4,20.5,4516 gcell edges over adjusted capacity,not routed,24312
ci_fresh_clone,0d2ad63,place (CI clone; RTL of 5c4c882),-51.6,-3639.4,20.5,3644 congestion markers in the global-route report,not routed,
tree_rvt_aim,e7dc719,cts (stopped after setup repair),-371.2,-1588682.8,,,not routed,
tree_rvt,e7dc719,cts,-129.3,-87643.1,0.9,,not routed,
tree_lvt,e7dc719,cts,6.4,0.0,5.3,,not routed,
route_m8_straps,e7dc719,route,14.0,0.0,4.1,,20496 (M8 and V8 supply),
route_m9_stripes,e7dc719,final,21.1,0.0,5.7,7762 gcell edges over adjusted capacity,2 router markers (M4),26082
signoff_first_pass,1013626,make signoff from a clean checkout (SIGNOFF FAIL; timing met),53.6,0.0,8.0,,0 router violations; 0 DRC on 100 of 496 windows,18369
grid_halved_ir,1013626,final and --only power ir (M9 pitch 2.688 um; IR drop 2.18%),23.7,0.0,5.1,,0 router markers,
closure_whole_run,d9ffb94,make signoff from a clean checkout (SIGNOFF FAIL; audits pass; clock slew 93.4 ps at TT; IR 2.18%),41.4,0.0,5.1,,0 router violations; 0 DRC on 100 of 496 windows,18718
clock_slew_tree,b31b411,final (trial layout of d9ffb94 RTL; clock-path limit 80 ps; clock slew 66.4 SS / 60.6 TT / 58.8 FF ps by make clock-slew),41.0,0.0,5.1,,,
clock_ports,818c6a0,final and signoff --only slack electrical (trial layout of d9ffb94 RTL; gates sized at 45 ps; data port nets held; port_buffers pass; clock slew 67.5 SS / 60.5 TT / 57.8 FF ps all pins and 40.5 ps TT at register clock pins),35.8,0.0,4.8,,,
closure_whole_run_2,22f698d,make signoff from a clean checkout (SIGNOFF OPEN: 24 pass; bench coverage mutants gatesim open under the crowded rows; clock slew 40.1 ps at TT; audits pass; RTL of 50284ee; electrical pass; IR 2.18%; route 0 markers after the first route),31.2,0.0,7.4,,0 router violations; DRC pass,
closure_whole_run_3,2050c7f,make signoff from a clean checkout (SIGNOFF FAIL: 27 pass, mutants fail 25 of 30; bench with the crowded run, coverage 99.0/97.9%, gatesim, audits, routing, electrical pass; clock slew 37.4 ps TT, port skew 26.8 ps SS; power 114.86 mW; RTL of bf9e4c8; own checks pass, clock slew 78.5 ps SS),35.9,0.0,4.6,,0 router markers; DRC pass,
clock_tree_trial_2,70ead9e,final (trial layout; LVT clock gates and tree buffers every 50 um; far-load step off; clock slew 96.3 ps SS by make clock-slew),0.9,0.0,6.9,,,
clock_tree_trial_8,70ead9e,final (trial layout; trial 2 and far-load buffers at 85 ps grouped and placed halfway; clock slew 83.4 ps SS),-45.2,-1538.7,5.1,,,
clock_tree_trial_9,70ead9e,final (trial layout; trial 8 and a 40 ps size target for buffers that drive buffers; clock slew 76.1 SS / 57.8 TT / 48.9 FF ps; the flow of the release run),-2.5,-4.2,5.1,,,
closure_whole_run_4,974c5db,make signoff from a clean checkout (ended by memory after about 75 min with no verdict; frozen sign-off run of its own in the same build passes every check finished at landing incl. slack corners drc lvs gatesim mutants 26 of 30; audits ir routing still running; ECO built and proved with no verdict; own checks pass incl. clock slew 76.1 ps SS and regression 464 of 464; router reading),-2.5,-4.2,5.1,,0 router markers; DRC pass,
closure_whole_run_5,db5ca14,make signoff from a clean checkout (frozen design SIGNOFF PASS 28 checks in the make; own steps pass; ECO built and proved but its sign-off run ended by memory; router reading),-2.5,-4.2,5.1,,0 router markers; DRC pass,
eco_whole_run_1,f419201,"make eco-signoff from a clean checkout (ECO SIGNOFF PASS 28 checks: setup +3.2 ps, hold +5.2 ps, IR 2.18%, mutants 28 of 30 and 18 of 20; own checks on the ECO pass; frozen run in the same build ended by memory after 20 groups passed; router reading)",-3.4,-9.0,5.1,,0 router markers; DRC pass,
port_faults_layout,c098b7c,"final (layout of the port-fault mends in the 1.0 floorplan, THREADS=8; the same DEF in the working build and in a fresh clone of ba65c79; router reading)",15.8,0.0,5.1,,0 router markers,26669
port_faults_eco,efdd324,"ECO stage on that layout (805 cells added, 133 removed, none moved; eco-check proves every endpoint at 5,000,000 conflicts; router reading, sign-off slack group +21.4 ps setup and +5.0 ps hold)",-6.1,-10.9,5.1,,0 router markers,
port_faults_signoff_frozen,ba65c79,"frozen sign-off run in a fresh clone (SIGNOFF PASS 28 checks, figures recorded; own steps of make signoff pass; sign-off timing)",15.8,0.0,5.0,,0 router violations; DRC pass,19313
port_faults_signoff_eco,efdd324,"ECO sign-off run in the same clone (stopped at the end of the session after 21 groups passed incl. slack, electrical, drc, lvs, mutants; rtl, ir, routing, audits and goals not ended; slack from signoff --only slack)",21.4,,5.0,,DRC pass,
port_faults_signoff_eco_whole,848b420,"ECO sign-off run in the clone of ba65c79 (make eco-signoff ECO_SIGNOFF_ARGS=--record; SIGNOFF PASS 29 checks, figures recorded; frozen keeps placement; sign-off timing)",21.4,0.0,5.0,,0 router violations; DRC pass,19394
retry_passes_layout,7b84178,"final (layout of the retry-pass and reset mends in the 1.0 floorplan, THREADS=8; the same netlist and stages again with the func constraints of 48a4332 and in a fresh clone of f9f8d6b; router reading)",1.1,0.0,5.1,,0 router violations,27546
retry_passes_eco,48a4332,"ECO stage on that layout (397 cells added, 142 removed, none moved; eco-check proves every endpoint; router reading -6.8 ps, sign-off slack check alone +18.7 ps setup and +5.5 ps hold)",-6.8,-7.5,5.1,,0 router violations,
whole_signoff_7b84178,a5f9abb,"frozen design's sign-off run in make signoff in a fresh clone (SIGNOFF PASS 28 checks, figures recorded; sign-off timing; ECO run not ended at landing)",20.1,0.0,5.5,,0 router violations; DRC pass,20190
grant_marks_route,9874ea3,"route (layout of the grant-mark mend of 98c5215 in the 1.0 floorplan, before the close stage; router reading; the sign-off slack check alone read -9.6 ps setup on 16 merge-key gate enables)",-27.2,-1882.4,5.2,,0 router markers,
grant_marks_layout,9874ea3,final (the same layout after the close stage: 64 merge-key gates on SLVT cells and a second routed repair; router reading; the sign-off slack check alone passes with +0.6 ps setup and +4.5 ps hold),-19.4,-380.0,3.2,,0 router markers,20150
grant_marks_eco,87fc477,"ECO stage on that layout (947 cells added, 148 removed, none moved or resized; two routed repairs with start cells locked; eco-check proves every endpoint; router reading; sign-off not run)",-31.2,-2952.3,3.1,,0 router markers,
whole_signoff_9874ea3,9874ea3,"frozen design's whole sign-off run in a fresh clone (make signoff-run THREADS=8 SIGNOFF_ARGS=--record; SIGNOFF PASS 28 checks in 2 h 41 min, figures recorded; sign-off timing)",0.6,0.0,4.5,,0 router violations; DRC pass,20150
grant_marks_eco_slack,6c6eb0c,"sign-off slack check alone on the ECO of 87fc477 (signoff run signoff/sector_agent_eco.toml --only slack; SIGNOFF FAIL, 57 of 67,600 endpoints miss setup at SS; sign-off timing)",-14.6,-215.1,3.7,,,
eco_held_wires_route,838dc64,"ECO stage with tap buffers under 60 ps of frozen slack (126) and unchanged nets held through the route but those with M1 to M3 shapes within 1 um of a rerouted net's cells (927 cells added, 148 removed, none moved; router reading; the sign-off slack check alone read -2.8 ps setup on two merge-key gate enables and +2.0 ps hold)",-21.8,-1083.0,2.6,,0 router markers,
eco_launch_route,1945f24,"ECO stage of 838dc64 with the launch registers of paths under -15 ps put on SLVT in rounds (15 registers, none kept for hold; stage run in a clone that differs only in two report lines; router reading)",-19.8,-563.5,2.6,,0 router markers,
eco_launch_slack,1945f24,"sign-off slack check alone on that ECO stage (signoff run signoff/sector_agent_eco.toml --only slack; setup and hold pass, the stale pending row of the setup miss failed as a row under which nothing fails; frozen check alone passes; sign-off timing)",3.1,0.0,2.0,,,
eco_whole_run_838dc64,838dc64,"ECO's whole sign-off run on the stage of 838dc64 (make eco-signoff-run ECO_SIGNOFF_ARGS=--record; it wrote its figures to runs/signoff.csv, setup -2.8 ps and hold +2.0 ps, and its verdict line was lost with the machine; the run of 7a0bc64 replaced the figures; sign-off timing)",-2.8,-5.2,2.0,,,20225
eco_whole_run_7a0bc64,7a0bc64,"ECO's whole sign-off run on the stage of 1945f24 built from an empty build folder (make eco-signoff-run ECO_SIGNOFF_ARGS=--record; SIGNOFF OPEN, 28 checks passed in 3 h 19 min, goals open on the bank accept rate 0.897; mutants 27 of 30 and 18 of 20, IR 2.18%, figures recorded; sign-off timing)",3.1,0.0,2.0,,0 router markers; DRC pass,20225
accept_rate_layout,3cb4e5a,"final (frozen design of the RTL of 3cb4e5a laid out again from the committed scripts in the 1.0 floorplan, make gds THREADS=8 in an empty build folder; router reading; the sign-off slack check alone passes with setup +44.6 ps and hold +2.0 ps)",21.7,0.0,5.0,,0 router markers,
accept_rate_eco_stage,3cb4e5a,"ECO stage of 1945f24 on that layout (make eco-gds ECO_THREADS=4; 572 cells added, 131 removed, none moved, 6 tap buffers, no launch register swapped; router reading)",-19.8,-87.2,5.0,,0 router markers,
accept_rate_eco_whole_stopped,93ccd94,"ECO's whole sign-off run on that stage (make eco-signoff-run ECO_SIGNOFF_ARGS=--record) after the removed-cell list was written again; slack failed at -5.0 ps on 3 endpoints (u_host_rx.data_read_pointer[0] to u_l2.count[4]), every check before it passed, stopped with no verdict and no figures; sign-off timing",-5.0,-6.7,,,drc and lvs pass,
accept_rate_eco_hook_weight,9b0e78c,"ECO stage, in a work tree of 9b0e78c, with the routed threshold repair weighing period at 20 times the default against area (set_opt_config -area_per_period 20; not kept); router reading, unchanged",-19.8,-87.2,5.0,,0 router markers,
accept_rate_eco_path_cells,f4653b8,"ECO stage with the late-path step: 14 RVT and LVT cells of the late cone and its capture registers on SLVT, 2 kept for hold; router reading; the sign-off slack check alone passes with setup +21.2 ps and hold +2.6 ps",-0.5,-0.5,5.0,,0 router markers,
