run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,util_pct,notes
place_01,2026-12-22,cbbe6aa,3_5 detailed placement,0.773,0.000,0.073,0,,454681.1,49.34,baseline; the stock macro step's 40 um soft halos cover the outer channels
place_02,2026-12-22,cbbe6aa,3_5 detailed placement,0.498,0.000,0.008,0,,452612.8,49.30,stock macro halo set to 8 um; one soft halo still fills AE1's outer channel
place_03,2026-12-22,cbbe6aa,3_5 detailed placement,0.745,0.000,0.068,0,,453730.2,49.32,stock soft halos dropped; capture registers 322 to 1057 um from dout1
place_04a,2026-12-22,d8ed13a,2_2 macro placement (failed),,,,,,,,capture search found 31 of 32 flip-flops behind F1's dout1
place_04b,2026-12-22,d8ed13a,3_5 detailed placement,0.705,0.000,0.017,0,,454068.0,49.33,capture cells fenced in the whole outer channel; 322 to 573 um from dout1
place_04c,2026-12-22,d8ed13a,3_5 detailed placement,0.726,0.000,0.102,0,,454557.2,49.34,capture cells fenced in four rows along the read edge; 177 to 484 um from dout1
place_05a,2026-12-22,d8ed13a,3_3 global placement (failed),,,,,,,,placer's internal error with fixed members in exclusive regions
place_05b,2026-12-22,d8ed13a,3_5 detailed placement (failed),,,,,,,,check_placement: 63 cells break the tie cells' padding
place_05c,2026-12-22,d8ed13a,3_5 detailed placement,0.635,0.000,0.014,0,,454318.2,49.33,capture cells fixed under their pins; capture flip-flops 18 to 26 um from dout1
place_06,2026-12-22,c2a0b3f,3_5 detailed placement,0.635,0.000,0.014,0,,454318.2,49.33,clean rebuild of place_05c; the same DEF
place_07,2026-12-22,c2a0b3f,3_5 detailed placement,0.604,0.000,0.018,0,,455983.6,49.37,netlist of the RTL at c2a0b3f; worst path from F1's capture register to the FFT64 stage-2 butterfly
place_08,2026-12-22,c2a0b3f,3_5 detailed placement,0.615,0.000,0.015,0,,455146.5,49.35,capture cells freed after global placement for later sizing
synth_01,2026-12-22,c2a0b3f,1 synthesis,,,,,,389009.3,,four taps nearest 38000 cells: 38302 (3 taps 37016; 5 taps 39385; 6 taps 40953)
route_01,2026-12-22,c2a0b3f,4_1 clock tree,,,,,,,,clock buffers only and 120 um between tree cells: 46 levels and 11.5 ns; without the limit 5.1 ns; buf and inv cells 3.07 ns
route_02,2026-12-22,c2a0b3f,4_1 clock tree,,,,,,,,on place_08 clusters of 24 in 150 um gave 862 leaves and 4.0 ns; 32 in 300 um 340 leaves and 3.23 ns
route_03,2026-12-22,c2a0b3f,4_1 clock tree,0.260,0.000,0.100,,,461769.1,49.48,SRAM pins hung through buffers at the net driver; skew report passed at ss and ff (insertion 3.39 ns)
route_04,2026-12-22,227dbac,6 final,0.757,0.000,0.060,2,0,473887.0,49.72,two gcell edges over the adjusted met1 capacity; AO0r 0.156 ns late at ss with rules on half the tree
route_05,2026-12-22,227dbac,6 final,0.123,0.000,0.055,0,0,464010.0,49.53,hang buffers trimmed on extracted parasitics; skew report passed at ss and ff; insertion 3.42 ns at ss
signoff_01,2026-12-22,227dbac,6 final (sign-off),0.256,0.000,0.031,0,0,464100,49.53,SIGNOFF FAIL: structure crossings coverage electrical clocks mutants record; drc lvs ir slack pass
route_06,2026-12-22,20667bd,6 final,0.818,0.000,0.079,0,0,474685.3,49.74,clk_core trunk; scan_clk balanced at the muxes; hang groups trimmed on the DEF view; skew report passed at ss and ff; insertion 3.038 ns at ss
signoff_02,2026-12-22,20667bd,6 final (sign-off),0.888,0.000,0.076,0,0,474800,49.74,SIGNOFF PASS both modes all corners
signoff_03,2026-12-22,c2949ed,6 final (sign-off),0.888,0.000,0.076,0,0,474800,49.74,clean rebuild from an empty build; SIGNOFF PASS both modes all corners; every figure as signoff_02
release_1.0,2026-12-22,ada6ea7,6 final (release sign-off),0.888,0.000,0.076,0,0,474800,49.74,clean clone; SIGNOFF PASS under --release; hand-off views built and read back (make handoff-check PASS); every figure as signoff_03
signoff_04,2026-12-23,5a836cd,6 final after ECO (sign-off),0.888,0.000,0.076,0,0,479100,49.82,clean rebuild; release 1.0 layout (DEF MD5 as released) plus the ECO of release 1.1; every check passed but equiv (81 multiplier registers undecided against the resynthesized netlist); figures recorded
release_1.1,2026-12-23,a43adc4,6 final after ECO (release sign-off),0.888,0.000,0.076,0,0,479100,49.82,clean clone; SIGNOFF PASS under --release; layout identical to signoff_04; hand-off views built at 7e41b55 on the same build and read back
signoff_05,2026-12-23,6eb5178,6 final after ECO (sign-off of release 1.1 under its own configuration),0.888,0.000,0.076,0,0,479100,49.82,release-1.1 build from a43adc4; SIGNOFF PASS with signoff/spadebill_1_1.toml; figures recorded as spadebill-1.1
signoff_06,2026-12-23,138338e,6 final after metal-only ECO (sign-off),0.888,0.000,0.076,0,0,479100,49.82,clean rebuild; release 1.0 and 1.1 layouts at their release MD5s plus the metal-only scan fix of release 1.2; SIGNOFF PASS; 0 cells added or changed; 11 mask layers changed (mcon to met4); figures recorded
release_1.2,2026-12-23,b7c85a9,6 final after metal-only ECO (release sign-off),0.888,0.000,0.076,0,0,479100,49.82,clean clone; SIGNOFF PASS under --release; layout identical to signoff_06; hand-off views built at the release commit and read back
g100_trial_01,2026-12-23,01fd6b9,3_5 detailed placement (100 MHz grade at 10 ns),0.230,0.000,0.016,0,,456918.2,49.39,first placement at 10 ns; no spares; pins from the pin placer (56 moved from release 1.2); worst class the PFB multipliers
g100_trial_01r,2026-12-23,01fd6b9,6 final (100 MHz grade trial route),0.309,0.000,0.079,0,0,475544.8,49.75,flow report figures; skew report FAIL at ss (insertion 3.694 ns; skew 1.149 ns); tree built with the data paths
g100_route_02,2026-12-23,d522beb,6 final (100 MHz grade; spares; tree without data paths; pins from the pin placer),0.774,0.000,0.069,0,0,,,flow report figures; skew report FAIL (AO0r, loop_even, loop_odd at ss; AE1r at ff); insertion 3.390 ns; skew 0.550 ns
g100_place_03,2026-12-23,3ce0e5a,3_5 detailed placement (100 MHz grade; release 1.2 pins; 390 spares),0.210,0.000,0.013,0,,460908.3,49.46,every path class positive (worst PFB multipliers +0.433 ns); pin comparison PASS
g100_route_03,2026-12-23,9aeb2b8,6 final (100 MHz grade; dump branch balanced),0.724,0.000,0.072,0,0,496357.3,50.16,flow report figures; skew report PASS at ss and ff (insertion 3.476 ns; skew 0.264 ns; hold buffers 0.19%)
g100_hold_eco_04,2026-12-23,6cce56d,6 final after crossing hold ECO (100 MHz grade),0.724,0.000,0.072,0,0,496383.6,50.16,three delay cells before clk_core to clk_cfg toggle captures; their hold at ff +0.32 to +0.35 ns; no other cell moved; skew report PASS
g100_signoff_01,2026-12-23,6cce56d,6 final after crossing hold ECO (100 MHz grade sign-off),0.809,0.000,0.046,0,0,496456,50.16,SIGNOFF PASS (30 checks) at clk_core 10.0 ns; figures recorded as spadebill_100; crossings leave clk_cfg 0.283 ns lag and 0.198 ns lead
release_2.0,2026-12-23,1fe9d77,6 final after crossing hold ECO (100 MHz grade release sign-off),0.809,0.000,0.046,0,0,496456,50.16,clean clone; SIGNOFF PASS under --release (31 checks); layout identical to g100_signoff_01; hand-off views built at the release commit and read back; releases 1.0 to 1.2 rebuilt at their MD5s and releases 1.2, 1.1 and 1.0 signed off in a second clean clone
compact_route_09,2026-12-24,ccb699e,6 final (derivative; AO0 write gate buffered after the tree; placement of route 04),0.105,0.000,0.083,0,0,468405.5,61.82,global route clean; skew report FAIL at ss (F3r earliest -0.177 ns); flow report figures
compact_route_10,2026-12-24,ccb699e,6 final (derivative; read-register leaf buffers trimmed),0.105,0.000,0.083,0,0,468409.2,61.82,skew report PASS at ss and ff; slack and electrical PASS (setup +0.300 ns); the whole sign-off failed clocks: 213 ps clock slew at tt on a leaf at clkbuf_4
compact_route_12,2026-12-24,44dbdc1,6 final (derivative; leaf sizes held to 0.20 ns slew at ss; clkbuf_1 ahead of an early leaf),0.105,0.000,0.083,0,0,468419.3,61.82,skew report PASS at ss and ff; final DEF 706a63fa...; flow report figures
compact_signoff_02,2026-12-24,44dbdc1,6 final (derivative sign-off),0.300,0.000,0.078,0,0,468462,61.82,SIGNOFF PASS (30 checks); figures recorded as spadebill_compact; crossings leave clk_cfg 0.275 ns lag and 0.380 ns lead
release_3.0,2026-12-24,1341743,6 final (derivative release sign-off),0.300,0.000,0.078,0,0,468462,61.82,clean clone; SIGNOFF PASS under --release (31 checks); layout identical to compact_signoff_02 (final DEF 706a63fa...); hand-off views built at the release commit and read back; releases 1.0 to 1.2 and 2.0 rebuilt at their MD5s and signed off (make signoff, signoff-1.1, signoff-1.0, signoff-100) in other clean clones of the same commit
lp_place_01,2026-12-24,cf6abd5,3_5 detailed placement (low-power revision; release 1.2 die and pins; word clusters; 390 spares fixed),0.430,0.000,0.014,0,,450627.2,49.26,37015 cells synthesized; every path class positive (worst fft16 twiddle +0.434 ns; PFB line reads +2.292 ns); without the word clusters clk_core +0.250 ns
lp_cts_04,2026-12-24,792b0df,4_1 clock tree (low-power revision; word gates with leaf buffers marked as tree leaves; raised a level after the tree),0.594,0.000,0.100,,,475014.3,49.63,skew report on placement estimates: ss insertion 3.653 ns and skew 0.383 ns; ff skew 0.241 ns; words -0.156 to +0.071 ns at ss
lp_route_01,2026-12-24,e857fd0,6 final (low-power revision trial route; met1 and met2 adjustments 0.40 and 0.30),0.653,0.000,0.039,0,0,473733.1,49.72,flow report figures; skew report FAIL at ss (loop_even and loop_odd 0.184 and 0.180 ns late; insertion 3.398 ns; skew 0.337 ns); PASS at ff; final DEF 91c99a0b...
lp_signoff_power_01,2026-12-24,e857fd0,6 final (sign-off power and timing checks on lp_route_01),0.749,0.000,0.064,0,0,473733,49.72,power_mw 141.9 (sequential 23.3; combinational 23.9; clock 14.3; macros 80.4); slack clocks and electrical PASS; clock slew 122.5 ps at tt
lp_route_02,2026-12-24,e857fd0,6 final (low-power revision; loop register leaves trimmed after routing; not kept),0.653,0.000,0.027,0,0,,,skew report FAIL at ss: loop_odd 0.406 ns from plan and insertion 3.592 ns; the trim was dropped
lp_route_03,2026-12-24,e857fd0,6 final (low-power revision; loop branch buffers trimmed after routing; not kept),0.653,0.000,0.039,0,0,473843.2,49.72,skew report FAIL at ss: F3r 0.151 ns; loops -0.053 to +0.106 ns; five tree buffers left driving nothing
lp_route_04,2026-12-24,bb870a3,6 final (low-power revision; loop branch trim; late jobs move up the tree; six rounds),0.653,0.000,0.039,0,0,473621.7,49.72,skew report PASS at ss and ff (loops -0.070 to +0.033 ns; worst group AO1r 0.134 ns; insertion 3.396 ns; skew 0.334 ns); sign-off power 141.77 mW; setup +0.749 ns; hold +0.061 ns; base DEF 2b3ec81e...
lp_recover_01,2026-12-24,bb870a3,power recovery (router's own recovery; failed),0.748,0.000,0.072,,,473621.7,,resized no cell; replaced by the stage's own sizing
lp_recover_04,2026-12-24,bb870a3,6 final (power recovery on lp_route_04; 5613 cells shrunk),0.187,0.000,0.033,,0,464324.1,49.53,flow report figures; stage on routed parasitics setup +0.401 ns; skew report PASS; final DEF 2e09e8fe...
lp_signoff_01,2026-12-24,bb870a3,whole sign-off on lp_recover_04,0.365,0.000,0.049,0,0,464500,49.53,SIGNOFF FAIL: electrical (44 slew pins over 1.5 ns and 5 capacitance pins at ss); power 140.7 mW; the run on lp_route_01 failed only on record
lp_recover_05,2026-12-24,75ccf30,6 final (power recovery on lp_route_04; batches judged at 1.2 ns slew),0.401,0.000,0.066,,0,466846.5,49.58,4063 cells shrunk; no slew or capacitance miss at 1.5 ns on the router's estimate; skew report PASS at ss and ff (insertion 3.391 ns; skew 0.323 ns; worst member 0.116 ns at ff)
lp_signoff_02,2026-12-24,75ccf30,whole sign-off on lp_recover_05,0.366,0.000,0.056,0,0,466997,49.58,SIGNOFF PASS (30 checks); figures recorded as spadebill_lp; power 140.93 mW; IR 6.83/6.73 mV; crossings leave clk_cfg 0.277 ns lag and 0.344 ns lead
release_4.0,2026-12-24,ccecd21,6 final (low-power revision release sign-off),0.366,0.000,0.056,0,0,466997,49.58,clean clone; SIGNOFF PASS under --release (31 checks); layout identical to lp_signoff_02 (final DEF 96464226...); hand-off views built at the release commit and read back; releases 1.0 to 1.2; 2.0 and 3.0 rebuilt at their MD5s and signed off (make signoff; signoff-1.1; signoff-1.0; signoff-100; signoff-compact) in other clean clones of the same commit
sixmacro_trial_01,2026-12-24,f47d84c,5_1 global route (failed),0.395,0.000,0.101,207,,691648.3,50.42,six-macro derivative; rows from their ends; F3 spread into the control channel; tree built with the data paths
sixmacro_trial_02,2026-12-24,f47d84c,5_1 global route (failed),,,,10,,,,control channel soft-blocked; 7 of 10 on met1; with the met1 share at 0.35: 3 on met2
sixmacro_trial_03,2026-12-24,f47d84c,5_1 global route (failed),,,,225,,,,placement density 0.45 and channel mouths; cells drawn into the outer channel above AE0 and AE1
sixmacro_trial_04,2026-12-24,f47d84c,5_1 global route (failed),,,,2,,,,density 0.50; banks' outer channels soft-blocked
sixmacro_trial_05,2026-12-24,f47d84c,6 final (routed from a global route with 2 overflowing edges; diagnostic),0.175,0.000,-0.047,2,0,703646.1,50.67,memory words legalized two sites apart; tree with the data paths: insertion 4.522 ns mean 4.134 ns at ss; power 129.42 mW
sixmacro_trial_06,2026-12-24,1799350,5_1 global route,0.395,0.000,0.106,0,,,,every word register two sites apart; met2 share 0.25
sixmacro_trial_07,2026-12-24,00871ab,6 final,0.704,0.000,0.090,0,0,699961.3,50.59,tree without the data paths; insertion 3.720 ns (trial bar 3.45) mean 3.351 ns skew 0.666 ns at ss; power 129.00 mW; path classes worst +0.893 ns
sixmacro_trial_08,2026-12-24,5831c57,6 final (routed from a global route with 1 overflowing edge; diagnostic),0.427,0.000,-0.076,1,0,706769.1,50.74,banks' outer channels open; every capture register within 50 um; tree insertion 5.021 ns mean 4.289 ns skew 1.145 ns at ss; 312 word gates raised
sixmacro_trial_09,2026-12-24,5831c57,5_1 global route (failed),,,,66,,,,outer channel blocked 120 um east of AE0's west halo; dropped
sixmacro_tree_01,2026-12-24,186226b,6 final (trial 07's tree and global route),0.603,0.000,0.065,0,0,700025.1,50.60,trim without moves of late jobs; insertion 3.926 ns mean 3.353 ns skew 0.745 ns at ss; F1r +0.494 ns
sixmacro_tree_02,2026-12-24,186226b,6 final (trial 07's tree and global route),0.723,0.000,0.090,0,0,699857.5,50.59,F1 and F2 read leaves left out of the trim; insertion 3.582 ns mean 3.352 ns skew 0.401 ns at ss; AO1r -0.159 ns at ff as in trial 07
sixmacro_tree_03,2026-12-24,186226b,6 final (trial 07's placement),0.213,0.000,0.085,0,0,690778.8,50.40,leaf clusters of 64 with tree_02's trim; insertion 3.800 ns mean 3.380 ns skew 0.672 ns at ss; memory words to +0.359 ns
sixmacro_tree_04,2026-12-24,186226b,6 final (trial 07's tree and global route),0.528,0.000,0.050,0,0,699940.0,50.59,tree_02 and branch buffers above late leaves trimmed with moves; insertion 3.614 ns mean 3.351 ns skew 0.429 ns at ss; memory words to +0.264 ns
sixmacro_tree_05,2026-12-24,186226b,6 final (trial 07's tree and global route),0.528,0.000,0.050,0,0,699940.0,50.59,tree_04 with branches above late word gates too; none picked; final DEF equal to tree_04's
sixmacro_tree_06,2026-12-24,186226b,6 final (trial 07's tree and global route),0.641,0.000,0.075,0,0,700070.2,50.60,tree_05 with the late branches resized only; insertion 3.582 ns mean 3.350 ns skew 0.401 ns at ss
sixmacro_tree_07,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,builder ignores the delay behind word gates; plain registers 2.917 ns and words 0.40 to 0.86 ns later; mean 3.441 ns
sixmacro_tree_08,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,2 by 2 regions driven by the centre buffer (output slew 0.57 ns); regions 3.49 to 3.93 ns before delays; mean 3.814 ns
sixmacro_tree_09,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,4 by 2 regions driven by the centre buffer; every region near 4.0 ns
sixmacro_tree_10,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,F3 and F4 word gates as regions of their own and 2 by 2 others with spokes; F3 latest at 3.553 ns; mean 3.525 ns
sixmacro_tree_11,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,tree_10 with 3 by 2 others; F3 3.524 ns latest; mean 3.512 ns
sixmacro_tree_12,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,tree_11 with F3 and F4 in two builder regions each; F3 halves 3.304 and 3.605 ns; mean 3.591 ns
sixmacro_tree_13,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,tree_11 with the slot regions built by hand (16 gates a buffer); F3 3.579 ns; word-gate hook raised 229 gates onto region buffers; mean 4.044 ns
sixmacro_tree_14,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,tree_13 with spokes on the trunk and no centre buffer; F3 3.393 ns latest; mean 3.394 ns
sixmacro_tree_15,2026-12-25,af34cf8,6 final (trial 08's placement),0.651,0.000,0.087,0,0,697587.8,,tree_14 with 24 gates a buffer; estimates mean 3.361 ns; routed insertion 3.622 ns mean 3.421 ns skew 0.899 ns at ss (F3 and F4 read-pending registers at 2.72 ns)
sixmacro_tree_16,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,tree_14 with F3 and F4 in two hand-built regions each; regions 2.76 to 3.18 ns before delays; mean 3.187 ns
sixmacro_tree_17,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,tree_16 with 24 gates a buffer; mean 3.240 ns
sixmacro_tree_18,2026-12-25,af34cf8,4 cts (trial 08's placement; estimates),,,,,,,,tree_16 with 4 by 2 other regions; north-west region 3.474 ns latest; mean 3.470 ns
sixmacro_trial_10,2026-12-25,af34cf8 (working copy),6 final (diagnostic),0.691,0.000,-0.062,0,0,698692.6,,trim moved AE1's read hang onto the clock mux's net; insertion 4.015 ns mean 3.838 ns skew 0.803 ns at ss; AE1r +0.197 ns
sixmacro_trial_11,2026-12-25,af34cf8 (working copy),6 final (diagnostic),0.691,0.000,0.111,0,0,698725.1,,trim moves barred onto any net not driven by a buffer; insertion 3.397 ns mean 3.221 ns skew 0.345 ns at ss; AO0r +0.301 ns (its read pin kept on the gate's leaf)
sixmacro_trial_12,2026-12-25,829be20,6 final,0.691,0.000,0.111,0,0,698697.6,50.57,tree in regions; moves barred onto the mux's net alone; skew report passes at ss and ff: insertion 3.397 ns mean 3.221 ns skew 0.345 ns at ss; memory words -0.079 to +0.143 ns; global route without overflow; routing 0 violations
sixmacro_recover_01,2026-12-25,0fe6891,6 final (power recovery),0.404,0.000,0.102,0,0,691480.7,,release 4.0's recovery settings; 3943 cells shrunk; sign-off read setup +0.279 ns at ss (AE1 read data to AE0 din)
sixmacro_signoff_01,2026-12-25,0fe6891,sign-off of recover_01,0.279,0.000,0.103,0,0,691625.8,50.42,SIGNOFF PASS 30 checks; setup at ss under the 0.3 ns kept after recovery; 129.52 mW
sixmacro_recover_02,2026-12-25,2d20fac,6 final (power recovery),0.551,0.000,0.102,0,0,692304.0,50.43,batches held at +0.55 ns; 3486 cells shrunk; skew report passes at ss and ff (3.408 ns latest)
sixmacro_signoff_02,2026-12-25,2d20fac,sign-off of recover_02,0.397,0.000,0.102,0,0,692424.1,50.43,SIGNOFF PASS 30 checks with --record; 129.63 mW; IR 0.319 %; final DEF 593f4fadfbab4c520441601526230320
g100_route_04,2026-12-25,da288db,6 final (mended FIFO; trim of the read branches at ss),,,,0,0,,,skew report FAIL at ff: AO1r earliest member 0.163 ns early (0.147 at ss); global route without overflow
g100_route_05,2026-12-25,89360ae,6 final (mended FIFO; trim at ss and ff),0.816,0.000,0.061,0,0,486556.6,49.97,skew report passes at ss and ff: insertion 2.967 ns; skew 0.217 ns; members within 0.114 ns of plan; the trim moved no job
g100_hold_eco_05,2026-12-25,89360ae,6 final (crossing hold ECO on route_05),,,,0,0,,,three dlygate4sd1 cells at lost_seen load_done_seen overrun_seen; no other cell moved or changed; final DEF 0cf36dac6d16241eec0b1439cc23206e
g100_signoff_02,2026-12-25,fa5abb2,sign-off of hold_eco_05 at 10.0 ns,0.838,0.000,0.068,0,0,486651.7,49.97,SIGNOFF PASS 30 checks with --record; 171.64 mW; IR 0.448 %; hand-off views within 5 ps of flat timing
signoff_07,2026-12-25,fa5abb2,sign-off of hold_eco_05 as the 90 MHz grade at 11.111 ns,1.949,0.000,0.068,0,0,486651.7,49.97,SIGNOFF PASS 30 checks with --record; 158.23 mW; IR 0.406 %; hand-off views within 5 ps of flat timing
compact_route_13,2026-12-25,da288db,5_1 global route (derivative; mended FIFO),,,,1,,,,one met1 edge over the adjusted capacity at (2077; 980) um beside the even bank's address nets; met1 pin-access share 0.45 to 0.40 after it
compact_route_14,2026-12-25,89360ae,5_2 route (trim stopped),,,,0,,,,the trim stopped: F1's read registers hang on inverter leaves; leaves that are inverters sized among inverters after it
compact_route_15,2026-12-25,8298316,6 final,,,,0,0,,,skew report FAIL at ss: F1 to F4 macro clock pins 0.11 to 0.38 ns late under inverters
compact_route_18,2026-12-25,0e86ca7,6 final,,,,0,0,,,routes 16 to 18: late jobs moved up the tree took the accumulator groups 0.2 to 0.4 ns off in turn
compact_route_19,2026-12-25,1fa0cd4,6 final,,,,0,0,,,skew report FAIL at ss on F1w alone: 0.27 ns early at the slowest buffer
compact_route_20,2026-12-25,72d536a,6 final,,,,0,0,,,skew report FAIL: accumulator read groups 0.19 to 0.35 ns off after the delays
compact_route_21,2026-12-25,3e21a92,6 final,0.599,0.000,0.089,0,0,475217.0,61.99,flow report figures; skew report FAIL at ss: AO0r 0.586; AE1r 0.513; AE0w 0.321; F4r 0.183; AO1r 0.157 ns; PASS at ff; eleven clkbuf_1 delays
compact_signoff_03,2026-12-25,3e21a92,sign-off of route_21,0.668,0.000,0.092,0,0,475284.6,61.99,SIGNOFF PASS 30 checks with --record; 156.20 mW; layout not kept (skew report FAIL)
compact_route_22,2026-12-25,f72d686 (working copy),6 final,,,,0,0,,,delays guarded: skew report FAIL at ss on F4r alone (0.183 ns; read leaves under a buf_4 of 0.5 ns slew)
compact_route_23,2026-12-25,f72d686,6 final,0.599,0.000,0.088,0,0,475180.7,61.99,flow report figures; skew report PASS at ss and ff: insertion 3.201 ns; skew 0.285 ns; every member within 0.129 ns at ss; F4's read branch buf_4 to buf_6; final DEF 3586280ee5283a0661d32ef8aed6d8be
lp_route_05,2026-12-25,da288db,5_1 global route (revision; mended FIFO),,,,3,,,,one met1 and two met3 edges over the adjusted capacity; met1 0.40 to 0.35 and met3 0.05 to none after it
lp_route_06,2026-12-25,89360ae,6 final,-0.231,,,0,0,,,setup -0.231 ns at ss on fft64's second twiddle multiplier after the trim moved four read leaves onto one net in one round
lp_route_07,2026-12-25,9bd0125,6 final,0.246,,,0,0,,,moves guarded at 0.10 ns and one a round onto a net
lp_route_08,2026-12-25,8fd8d15,6 final,,,,0,0,,,skew report FAIL: AE0r and AE1r about 0.2 ns early at every size; insertion 3.774 ns
lp_route_09,2026-12-25,1fa0cd4,6 final,0.571,0.000,0.084,0,0,478879.3,49.82,flow report figures; early jobs take a delay; groups within 0.112 ns at ss; insertion 3.784 ns at ss
lp_recover_06,2026-12-25,1fa0cd4,6 final (power recovery on route_09),0.168,0.000,0.085,,0,468515.6,49.61,flow report figures (recovery's own timing +0.400 ns); 4895 cells resized; skew report FAIL at ss on the insertion delay alone (3.784 ns; mean 3.397 ns; skew 0.593 ns); PASS at ff
lp_signoff_03,2026-12-25,1fa0cd4,sign-off of recover_06,0.309,0.000,0.045,0,0,468648.2,49.62,SIGNOFF PASS 30 checks with --record; 140.46 mW; IR 0.377 %; the revision stays open on the insertion delay
lp_recover_07,2026-12-25,1fa0cd4 (working copy),power recovery with tree sizing (stopped),,,,,,,,the buffer after the trunk taken out brought the whole tree 0.13 ns earlier; stopped
lp_recover_08,2026-12-25,1fa0cd4 (working copy),6 final (power recovery with tree sizing),,,,,0,468625.7,,skew report FAIL at ss: F1r +0.188; F2r -0.230 ns; insertion 3.572 ns
lp_recover_13,2026-12-25,1fa0cd4 (working copy),power recovery with tree sizing and moves (stopped),,,,,,,,runs 09 to 13: sizing held by the groups and the hold; moved pins lost their extracted parasitics; 3.852 ns and hold -0.049 ns after 48 steps; the step was dropped
sixmacro_route_01,2026-12-25,da288db,5_1 global route (mended FIFO),,,,3,,,,two met1 and one met3 edge over the adjusted capacity; met1 0.35 to 0.30 and met3 0.05 to none after it
sixmacro_route_02,2026-12-25,89360ae,6 final,,,,0,0,,,skew 1.3 ns among unscheduled flip-flops: a lockup latch made the Doppler rate gate a large gate fed from the trunk
sixmacro_route_03,2026-12-25,acd1d1b,6 final,,,,0,0,,,skew 1.48 ns: the same latch kept the gate out of the word gates
sixmacro_route_04,2026-12-25,8fd8d15,6 final,0.475,0.000,0.093,0,0,707342.1,50.75,flow report figures; skew report PASS after recovery; global route without overflow
sixmacro_recover_03,2026-12-25,8fd8d15,6 final (power recovery on route_04),0.351,0.000,0.096,,0,696641.9,50.52,flow report figures (recovery's own timing +0.652 to +0.555 ns); 5236 cells resized; skew report PASS at ss and ff: insertion 3.347 ns; skew 0.345 ns; members within 0.123 ns; final DEF 4dcb2505bb0fbeffb018f7de0409c22f
sixmacro_signoff_03,2026-12-25,8fd8d15,sign-off of recover_03,0.532,0.000,0.094,0,0,696744.5,50.52,SIGNOFF PASS 30 checks with --record; 130.18 mW; IR 0.324 %; hand-off views within 4 ps of flat timing
g100_rebuild_01,2026-12-25,f72d686,6 final (make GRADE=100 grade-layout in a clean clone with an empty build folder),,,,0,0,,,skew reports PASS; scan shift and reset simulations PASS; final DEF 0cf36dac6d16241eec0b1439cc23206e; identical to g100_hold_eco_05
lp_route_10,2026-12-25,579ba1d (working copy; builder's list without buf_2 and clkinv_2),6 final,0.716,0.000,0.078,0,0,475702.5,49.76,flow report figures; skew report FAIL at ss: insertion 3.580 ns (144 registers after 3.5 ns); skew 0.624 ns; F3r 0.203 ns; mean 3.205 ns; PASS at ff; power recovery stopped on one net's slew (1.56 ns); not kept
compact_rebuild_01,2026-12-25,120489a,6 final (make GRADE=compact gds skew-report in a clean clone with an empty build folder),,,,0,0,,,skew report PASS at ss and ff; final DEF 3586280ee5283a0661d32ef8aed6d8be; identical to compact_route_23
sixmacro_rebuild_01,2026-12-25,120489a,6 final (make GRADE=sixmacro power-recovery recover-skew-report in a clean clone with an empty build folder),,,,0,0,,,skew report PASS at ss and ff; final DEF 4dcb2505bb0fbeffb018f7de0409c22f; identical to sixmacro_recover_03
lp40_rebuild_01,2026-12-25,ccecd21,6 final (make GRADE=lp views synth place-checks power-recovery recover-skew-report in a clone of the release commit with an empty build folder),,,,0,0,,,final DEF 96464226717e03ab2fbfa3a51699ce9c; identical to lp_recover_05; skew report PASS: insertion 3.391 ns; skew 0.323 ns; the start of the revision's ECO
lp_mend_01,2026-12-25,a102d45,6 final (functional ECO of the readout FIFO's mend on lp40_rebuild_01),0.134,0.000,0.037,,0,467150.5,49.59,flow report figures; 1172 cells added; 49 repair buffers; 1203 swept; 2 registers removed; 12 moved to the free clock; no released cell moved; 2485 nets rerouted; skew report PASS: insertion 3.391 ns; skew 0.323 ns; final DEF 1985b5ba9afb42db9699270804c4360f in two builds
lp_signoff_04,2026-12-25,a102d45,whole sign-off on lp_mend_01 (working copy),0.366,0.000,0.058,0,0,467280,,SIGNOFF FAIL: 29 of 30; clock slew at tt 205.03 ps on 17 pins (the 12 moved flip-flops on one buf_4 leaf); 141.08 mW; not recorded
lp_mend_02,2026-12-25,b31a76b (working copy; at most three moved flip-flops a leaf),6 final,,,,,0,,,sign-off's clock check (--only) FAIL: 163.61 ps on 9 pins; not kept
lp_mend_03,2026-12-25,b31a76b,6 final (functional ECO; moved flip-flops on a new leaf buffer),,,,,0,,,sign-off's clock and frozen checks (--only) PASS; skew report PASS: insertion 3.391 ns at ss and 1.262 ns at ff; skew 0.323 and 0.163 ns; final DEF 8b42d3e3e5d5912562bd8f8ebee83485
lp_rebuild_01,2026-12-25,b31a76b,6 final (make signoff-lp in a clean clone with an empty build folder and HOME),,,,0,0,,,release 4.0 rebuilt at ccecd21 (final DEF 96464226717e03ab2fbfa3a51699ce9c); ECO final DEF 8b42d3e3e5d5912562bd8f8ebee83485; identical to lp_mend_03; skew report PASS; frozen exceptions PASS; scan check; shift and reset simulations PASS
lp_signoff_05,2026-12-25,b31a76b,whole sign-off on lp_rebuild_01,0.366,0.000,0.058,0,0,467301,49.59,SIGNOFF PASS (31 checks) with --record; 141.10 mW; IR 6.83/6.73 mV; crossings leave clk_cfg 0.277 ns lag and 0.344 ns lead; hand-off views at 970ea2d read back within 7 ps of flat timing
