run,netlist_cells,stage,wns_ns,tns_ns,hold_ns,overflow,drc,die_mm2,cell_area_um2,record
place-01,71296,detailed placement,-8.813,-2473.526,0.521,0.0969,,4.727,,region_membership.rst
place-02,69211,detailed placement,-0.506,-1.808,0.574,,,4.727,,
place-03,69531,detailed placement,-2.821,-59.420,0.519,0.1858,,4.727,,phase_array_names.rst
place-04,69531,detailed placement,-0.178,-0.178,0.557,0.1219,,4.727,,phase_array_names.rst
place-05,69531,detailed placement,0.147,0.000,0.578,0.1219,,4.727,926451,
place-06,69573,detailed placement,0.077,0.000,0.542,0.1012,,4.727,927821,
place-07,69573,detailed placement,0.175,0.000,0.566,0.1012,,4.727,927506,ci_full_size.rst
cts-01,69573,clock tree,-0.809,-1.394,0.051,,,4.727,958607,clock_tree.rst
route-01,69573,global route (stopped on overflow),,,,78425,,4.727,958607,global_route_congestion.rst
route-02,69573,global route (stopped; trial placement with the phase array in the band),-1.357,-3.516,0.051,2162,,4.727,954936,global_route_congestion.rst
route-03,69573,global route (stopped; trial placement with phase array and write FIFO in the band),-1.191,-3.760,0.050,260,,4.727,945268,global_route_congestion.rst
route-04,69573,global route (stopped; as route-03 with the demultiplexer at the band end),-1.147,-2.803,0.051,263,,4.727,952963,global_route_congestion.rst
cts-02,69573,clock tree (leaves of 8 registers),-0.941,-1.858,0.052,,,4.727,957715,clock_tree.rst
route-05,69573,global route (stopped on overflow),,,,78800,,4.727,957715,global_route_congestion.rst
cts-03,67360,clock tree (revised RTL of the working tree),-1.097,-1.898,0.050,,,4.563,873607,clock_tree.rst
route-06,67360,global route (stopped on overflow; revised RTL of the working tree),,,,76083,,4.563,873607,global_route_congestion.rst
route-07,67562,global route (stopped on overflow),0.285,0.000,0.335,4110,,4.563,858450,global_route_clean.rst
route-12,67562,global route (stopped; sparse pin channels at 35%),0.486,0.000,0.294,162,,4.751,865908,global_route_clean.rst
route-18,67562,global route (repaired and routed again),0.415,0.000,0.046,0,,4.751,869386,global_route_clean.rst
route-19,67562,detailed route (estimated balance; no wires in timing),,,,0,0,4.751,,global_route_clean.rst
route-20,67562,final (clock trimmed on extracted wires),0.595,0.000,0.084,0,0,4.751,869452,global_route_clean.rst
signoff-01,72163,whole sign-off of the layout at RTL freeze (commit 889505d),0.277,0.000,0.006,0,8,4.822,886350,signoff_base.rst
signoff-02,72163,whole sign-off of the final base layout (commit b9ffb06),0.285,0.000,0.005,0,8,4.822,887920,signoff_base.rst
eco-01,71507,whole sign-off of the ECO layout on the final base,0.143,0.000,0.005,0,8,4.822,890030,eco.rst
route-21,71758,final of trial C: each corner extracted at its extreme; SRAM read buffers after repair,-2.438,-42.480,0.056,0,,4.822,,signoff_base.rst
route-22,71758,final of trial G: clock branches of two stages,0.172,0.000,0.061,0,,4.822,,clock_tree.rst
route-23,71758,final of trial J: read buffers fixed before the global-route repair; density 0.52,0.122,0.000,0.071,0,,4.822,,global_route_clean.rst
route-24,71758,final of the closed base (commit 4b4af29; spare inputs low and high),0.257,0.000,0.068,0,,4.822,,signoff_base.rst
eco-02,71363,ECO layout on the closed base (263 added; flow's own extraction),0.102,0.000,0.068,0,,4.822,,eco.rst
route-25,71758,final of the closed base (commit 0d927c8; clock leaves with SRAM pins upsized),0.099,0.000,0.065,0,,4.822,,clock_tree.rst
signoff-03,71758,whole sign-off of the closed base (commit 0d927c8): SIGNOFF PASS,0.222,0.000,0.059,0,0,4.822,878970,signoff_base.rst
eco-03,71481,whole sign-off of the ECO revision on the closed base (commit 0d927c8): SIGNOFF PASS,0.220,0.000,0.060,0,0,4.822,881030,eco.rst
release-base,71758,release run of the base (signoff --release at commit 8768820; layout of 0d927c8): SIGNOFF PASS,0.222,0.000,0.059,0,0,4.822,878970,release-1.0.rst
release-eco,71481,release run of the ECO revision (signoff --release at commit 6f5d5e8; layout of 0d927c8): SIGNOFF PASS,0.220,0.000,0.060,0,0,4.822,881030,release-1.0.rst
release2-base,71758,release run of the base with the stronger bench (signoff --release at commit e1fa936; layout of 0d927c8): SIGNOFF PASS,0.222,0.000,0.059,0,0,4.822,878970,release-1.0.rst
release2-eco,71481,release run of the ECO revision with the stronger bench (signoff --release at commit e1fa936; layout of 0d927c8): SIGNOFF PASS,0.220,0.000,0.060,0,0,4.822,881030,release-1.0.rst
gating-01,69006,global route (bank gates in one block on the lane branch end; clock tree setup +0.178 ns): stopped at 2 tracks of overflow at a quarter of the reservation,0.178,0.000,0.050,2,,4.822,,power.rst
gating-02,69006,final (global route closed without reservation): reset recovery -0.520 ns; insertion 4.557 ns at the window bank,-0.520,-11.632,0.060,0,0,4.822,,power.rst
gating-03,69006,final (reset trunk; 52 late bank gates moved to the branch end): insertion 4.644 ns,-0.148,-0.177,0.062,0,0,4.822,,power.rst
gating-04,69006,clock tree (gates at their registers on a feed tree): lane 5 at 5.367 ns estimated; dropped,,,,,,4.822,,power.rst
gating-05,67642,clock tree (a gate for each window entry): target 4.440 ns estimated at the history rows,-0.029,0.000,0.054,,,4.822,,power.rst
gating-06,67642,clock tree (far gates beside their registers; feeds on the block feed): target 4.466 ns estimated,0.015,0.000,0.053,,,4.822,,power.rst
gating-07,67642,clock tree (far feeds on the branch end): lane 5 gate group 4.498 ns estimated,0.005,0.000,0.057,,,4.822,,power.rst
gating-08,67642,clock tree (far feeds on a hub buffer): target 4.387 ns estimated,0.027,0.000,0.053,,,4.822,,power.rst
gating-09,67642,clock tree (root buffers below the bank gates taken out): target 4.688 ns estimated,-0.835,-17.308,0.050,,,4.822,,power.rst
gating-10,67642,final (far branches from the centre for every lane): insertion 4.502 ns; reset recovery -0.604 ns in the rest group,-0.604,-6.012,0.045,0,0,4.822,,power.rst
gating-11,67642,clock tree (far branches on clkbuf_8): target 4.811 ns estimated,0.149,0.000,0.051,,,4.822,,power.rst
gating-12,67642,final (far branches for lanes 0 and 5 only; reset grouped by lane column): insertion 4.450 ns; 152.37 mW,0.183,0.000,0.056,0,0,4.822,,power.rst
gating-13,67297,whole sign-off of the layout of c5a6723 (registers in every gated stage): 28 checks passed; goals failed only on the stale pending row and record on the figures of release 1.0; 152.66 mW,0.186,0.000,0.042,0,0,4.822,870669,power.rst
release11-base,67297,release run of the base (signoff --release at commit e11cfdf; layout of c5a6723): SIGNOFF PASS,0.186,0.000,0.042,0,0,4.822,870669,release-1.1.rst
release11-eco,69735,release run of the ECO revision (signoff --release at commit 6918364; layout of c5a6723): SIGNOFF PASS,0.186,0.000,0.038,0,0,4.822,872721,release-1.1.rst
bench-count-base,67297,whole sign-off of the base with the count-line testbench (make signoff in a working checkout at commit 8baed5f; layout of release 1.1): SIGNOFF PASS,0.186,0.000,0.042,0,0,4.822,870669,signoff-bench.rst
bench-count-eco,69735,whole sign-off of the ECO revision with the count-line testbench (make eco-signoff at commit 8baed5f after a stale output folder was removed): SIGNOFF PASS,0.186,0.000,0.038,0,0,4.822,872721,signoff-bench.rst
bench-digest-base,67297,whole sign-off of the base with the digest line and flush check (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit a552d67): SIGNOFF PASS,0.186,0.000,0.042,0,0,4.822,870669,signoff-bench.rst
bench-digest-eco,69735,whole sign-off of the ECO revision in the same run: SIGNOFF PASS,0.186,0.000,0.038,0,0,4.822,872721,signoff-bench.rst
clean-5d8aff3-base,67297,whole sign-off of the base (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit 5d8aff3; layout of release 1.1): SIGNOFF PASS,0.186,0.000,0.042,0,0,4.822,870669,check_review.rst
clean-5d8aff3-eco,69735,whole sign-off of the ECO revision in the same run: SIGNOFF PASS,0.186,0.000,0.038,0,0,4.822,872721,check_review.rst
review-base,67297,whole sign-off of the base after the review of the checks (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit abdfa70; layout of release 1.1; 17 steps): SIGNOFF PASS,0.186,0.000,0.042,0,0,4.822,870669,check_review.rst
review-eco,69735,whole sign-off of the ECO revision in the same run: SIGNOFF PASS,0.186,0.000,0.038,0,0,4.822,872721,check_review.rst
clean-d57c351-base,67297,whole sign-off of the base (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit d57c351; layout of release 1.1; 17 steps; 3516 s): SIGNOFF PASS,0.186,0.000,0.042,0,0,4.822,870669,check_review.rst
clean-d57c351-eco,69735,whole sign-off of the ECO revision in the same run: SIGNOFF PASS,0.186,0.000,0.038,0,0,4.822,872721,check_review.rst
clean-8a79ba4-base,67297,whole sign-off of the base with the new bench runs and flush check (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit 8a79ba4; layout of release 1.1; 17 steps; 3549 s): SIGNOFF PASS,0.186,0.000,0.042,0,0,4.822,870669,check_review.rst
clean-8a79ba4-eco,69735,whole sign-off of the ECO revision in the same run: SIGNOFF PASS,0.186,0.000,0.038,0,0,4.822,872721,check_review.rst
clean-e8c9bc3-base,67297,whole sign-off of the base with the high digest line of the expected files (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit e8c9bc3; layout of release 1.1; 17 steps; 3725 s): SIGNOFF PASS,0.186,0.000,0.042,0,0,4.822,870669,check_review.rst
clean-e8c9bc3-eco,69735,whole sign-off of the ECO revision in the same run: SIGNOFF PASS,0.186,0.000,0.038,0,0,4.822,872721,check_review.rst
metal-dr39-trial,67297,metal-only trial of the DR39 fix on the base layout (make metal; 6 spare mux2 reconnected; 30 nets rerouted on met1 to met3; equivalence checker: equivalent to the fixed RTL with registers matched by behaviour and its control undecided; masks from mcon up changed; slack on the layout tool's own extraction and the SRAMs' typical-only view; estimates): 20 new slew and load violators at ss in lanes 0 and 2; not a revision,0.055,0.000,0.041,,0,4.822,870669,dr39_routed.rst
clean-212d20e-base,67297,whole sign-off of the base with the credits run in its bench (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit 212d20e; layout of release 1.1; 17 steps; 3488 s): SIGNOFF PASS,0.186,0.000,0.042,0,0,4.822,870669,check_review.rst
clean-212d20e-eco,69735,whole sign-off of the ECO revision in the same run: SIGNOFF PASS,0.186,0.000,0.038,0,0,4.822,872721,check_review.rst
mended-01,76398,final: flow of release 1.1 on the mended RTL (flow check): func setup missed on scan_out[0] 4.2 mm from its chain's end,-0.118,-0.118,0.061,0,0,4.822,,release-1.2.rst
mended-02,76398,final: setup repaired on the routed wires (margin 0.15 ns) (flow check),-0.063,-0.063,0.061,0,0,4.822,,release-1.2.rst
mended-03,76398,final: far chains end near their scan outputs (flow check); clock insertion 4.607 ns at ss over its 4.5 ns limit,0.152,0.000,0.058,0,0,4.822,,release-1.2.rst
mended-04,76398,final: leaf clock clusters of 12 (flow check); insertion 4.361 ns; sign-off electrical: one scan input 1.547 ns of slew at ss,0.147,0.000,0.041,0,0,4.822,,release-1.2.rst
mended-04b,76398,final: leaf clusters of 16 (flow check not read); insertion 4.499 ns; not kept,,,,0,0,4.822,,release-1.2.rst
mended-05,76398,final: repeaters on long scan links before placement (the flow's own final report); insertion 4.694 ns; not kept,0.145,0.000,0.068,0,0,4.822,,release-1.2.rst
mended-06,76398,final: slew repaired on the routed wires within 10% (flow check; sign-off electrical 19 of 19),0.147,0.000,0.041,0,0,4.822,,release-1.2.rst
clean-839da99-base,76386,whole sign-off of the base of release 1.2 (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit 839da99; beside CI; 4176 s): SIGNOFF PASS,0.208,0.000,0.024,0,0,4.822,945610,release-1.2.rst
clean-839da99-eco,74911,whole sign-off of the ECO revision in the same run (9773 s for all 17 steps): SIGNOFF PASS,0.192,0.000,0.024,0,0,4.822,947920,release-1.2.rst
r13-01,77720,final: flow of release 1.2 on the new selection (clean run of 3fcb92c; stopped); core reset recovery to lane 5 behind lane 2's buffer,-0.744,-164.618,0.050,0,0,4.822,,release-1.3.rst
r13-02,77720,final: reset trunk also takes clock buffers off its net (c76f7a8); clock check 4.732 ns of insertion at ss (clean run; stopped),0.171,0.000,0.045,0,0,4.822,,release-1.3.rst
r13-03,77720,global route: leaf clock clusters of 10 (from r13-02's placement); overflow; not kept,,,,85,,4.822,,release-1.3.rst
r13-04,77720,global route: leaf clock clusters of 16 (from r13-02's placement); overflow; not kept,,,,71,,4.822,,release-1.3.rst
r13-05,77720,final: leaf clock clusters of 14 (c8d06ca); insertion 4.479 ns; lane 2's gate at 2.600 ns over its budget (clean run; stopped),0.150,0.000,0.062,0,0,4.822,,release-1.3.rst
r13-06,77720,final: clock trim keeps each lane gate within its budget (51b03c7; from r13-05's routed placement); insertion 4.479 ns; skew 0.340 ns,0.150,0.000,0.062,0,0,4.822,,release-1.3.rst
clean-51b03c7-base,77708,whole sign-off of the base of release 1.3 (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit 51b03c7; beside CI; 3222 s): SIGNOFF PASS,0.238,0.000,0.052,0,0,4.822,973016,release-1.3.rst
clean-51b03c7-eco,79876,whole sign-off of the ECO revision (make eco-signoff SIGNOFF_ARGS=--record in a second clean checkout of 51b03c7 on a copy of the base build; beside CI): SIGNOFF FAIL on equiv (142 register next states undecided),0.238,0.000,0.053,0,0,4.822,975194,release-1.3.rst
eco-equiv-like,78681,sign-off equiv alone of the unchanged ECO layout of 51b03c7 against the ECO netlist built like the base synthesis (2d1027c; 66a41e9): 6 of 6 items in 58 s,,,,,,4.822,,release-1.3.rst
clean-66a41e9-base,77708,whole sign-off of the base (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit 66a41e9; 2772 s): SIGNOFF PASS; the same DEF as 51b03c7,0.238,0.000,0.052,0,0,4.822,973016,release-1.3.rst
clean-66a41e9-eco,78681,whole sign-off of the ECO revision in the same run (2777 s): SIGNOFF PASS; mutant 28 still survives the base's bench,0.238,0.000,0.053,0,0,4.822,975194,release-1.3.rst
clean-c033e9d-base,77708,whole sign-off of the base (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit c033e9d; 2447 s): SIGNOFF PASS; 27 of 30 mutants caught; the same DEF as 51b03c7,0.238,0.000,0.052,0,0,4.822,973016,release-1.3.rst
clean-c033e9d-eco,78681,whole sign-off of the ECO revision in the same run (2502 s): SIGNOFF PASS,0.238,0.000,0.053,0,0,4.822,975194,release-1.3.rst
magnitude-fea8d5b,72144,final layout of the selection by metric and magnitude (make flow of fea8d5b; the flow's own extraction),0.272,0.000,0.034,0,0,4.822,,release-1.3.rst
clean-fea8d5b-base,72144,whole sign-off of the base (make signoff SIGNOFF_ARGS=--record in a clean checkout of fea8d5b; 2512 s): SIGNOFF PASS; hold 0.019 ns at ff under the flow's 20 ps; stopped at the ECO's sign-off,0.383,0.000,0.019,0,0,4.822,936080,release-1.3.rst
hold-repair-045,72144,final layout with the routed hold repair to 0.045 ns (801f856); sign-off parasitics and slack alone,0.383,0.000,0.048,0,0,4.822,,release-1.3.rst
clean-801f856-base,72144,whole sign-off of the base (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit 801f856; 2458 s): SIGNOFF PASS; 27 of 30 mutants caught,0.383,0.000,0.048,0,0,4.822,936219,release-1.3.rst
clean-801f856-eco,72159,whole sign-off of the ECO revision in the same run (2719 s): SIGNOFF PASS; 238 instances added by the layout ECO,0.164,0.000,0.048,0,0,4.822,938170,release-1.3.rst
lead-116d20e,72638,global route of the step lead (make flow of 116d20e; stopped on 110 tracks of overflow at the full reservation over the retry limit of 60),,,,110,,4.822,,release-1.4.rst
lead-routability,72638,detailed route of the step lead with PLACE_ROUTABILITY=1 and the retry limit lifted (trial outside the tree; 52 tracks at the full reservation and none at none),-0.695,-0.695,0.068,0,0,4.822,,release-1.4.rst
lead-81bc586,72638,final layout of the step lead with the retry limit at 250 (make flow of 81bc586; closes at none of the reservation; the flow's own extraction),0.187,0.000,0.062,0,0,4.822,,release-1.4.rst
clean-0b5b28e-base,72638,whole sign-off of the base (make signoff SIGNOFF_ARGS=--record in a clean checkout of commit 0b5b28e; 1910 s): SIGNOFF PASS; 27 of 30 mutants caught,0.303,0.000,0.065,0,0,4.822,932940,release-1.4.rst
clean-0b5b28e-eco,72614,whole sign-off of the ECO revision in the same run (2058 s): SIGNOFF PASS; 257 instances added by the layout ECO,0.300,0.000,0.065,0,0,4.822,935010,release-1.4.rst
