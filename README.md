# Spadebill-SPEC

Spadebill-SPEC is a Doppler-tracking zoom spectrometer core for a single-dish spectral-line back end, on the sky130 high-density cell library at 90 MHz. It takes one complex 8-bit sample per clock, splits the 90 MHz band into 1,024 bins of 87.9 kHz with a 16-branch polyphase filter bank and two pipeline FFTs, moves each bin by an offset and slope that advance every spectrum, and integrates the power in double-buffered SRAM banks. Finished integrations leave as 32-bit frames on a valid/ready stream, and the host programs the core over AXI4-Lite. The block `spadebill` is flat, with about 38,000 standard cells and eight SRAM macros. It comes in two speed grades on the same die and pins: the 90 MHz grade (releases 1.0 to 1.2) and the 100 MHz grade `spadebill_100` (release 2.0), the same function signed off at a clk_core period of 10.0 ns for a 100 MS/s downconverter. The area-reduced derivative `spadebill_compact` (release 3.0) is the 90 MHz grade's function on an outline one fifth smaller, 2,809.68 x 1,468.80 um, with the same pin sides and order. The low-power revision `spadebill_lp` is the 90 MHz grade's function, cycle for cycle at every port in functional mode, on release 1.2's die, pins and abstract, at a workload power of 140.9 mW against 157.5 mW: its delay lines are circular buffers behind clock gates, and rarely written registers are gated. The six-macro derivative `spadebill_sixmacro` (release 5.0) is the revision's function with two of the fine FFT's delay lines in flip-flop memories and six SRAM macros, on an outline of its own, at 129.6 mW.

<img src="doc/layout.png" alt="Routed layout of spadebill, 90 MHz grade" width="400"> <img src="doc/layout_100.png" alt="Routed layout of spadebill_100, 100 MHz grade" width="400">

<img src="doc/layout_compact.png" alt="Routed layout of spadebill_compact, area-reduced derivative" width="392"> <img src="doc/layout_lp.png" alt="Routed layout of spadebill_lp, low-power revision" width="400">

<img src="doc/layout_sixmacro.png" alt="Routed layout of spadebill_sixmacro, six-macro derivative" width="384">

The pictures show the 90 MHz grade (release 1.2, left), the 100 MHz grade (right) and, below, the area-reduced derivative, the low-power revision and the six-macro derivative at the same scale, with the spare clusters labelled; each is drawn from the final DEF by flow/picture.tcl (`make metal-picture`, `make hold-picture GRADE=100`, `make compact-picture`, `make lp-picture`, `make sixmacro-picture`). The revision's word clusters show as the dense squares in the PFB and FFT area.

**Release 5.0 is commit ad3818d** (six-macro derivative, `spadebill_sixmacro`). It is release 4.0's function cycle for cycle at every output port in functional mode, with the fine FFT's stage 3 and 4 delays in flip-flop memories and six SRAM macros, on its own outline (die 2,754.48 x 1,729.92 um, 4,765,030 um2, 1.6:1 at 48 %) with release 1.2's pin sides, layers and order, at a workload power of 129.63 mW against the goal of 135.0 mW, signed off in both modes at every corner. Built from a clean clone of that commit with an empty `build/` and an empty HOME, it gave SIGNOFF PASS under the release bars (`make signoff-sixmacro SIGNOFF_ARGS=--release`, 31 checks, nothing open, record equal, the layout of run sixmacro_signoff_02 bit for bit: final DEF MD5 593f4fad...), with setup +0.397 ns and hold +0.102 ns, and its hand-off views, made at the same commit on that build, passed `make handoff-check-sixmacro` (run record "Release 5.0"). Its figures and runs are in the section "The six-macro derivative" below, and its integration notes are the section "Six-macro derivative" of the [integration notes](doc/integration.rst). Clean clones rebuilt releases 1.0 to 4.0 at their MD5 sums, each with SIGNOFF PASS and its record equal.

**Release 4.0 is commit ccecd21** (low-power revision, `spadebill_lp`). It is release 1.2's function cycle for cycle at every port in functional mode, on release 1.2's die, pins and abstract, at a workload power of 140.93 mW against the goal of 145.0 mW (157.5 mW in release 1.2), signed off in both modes at every corner. Built from a clean clone of that commit with an empty `build/`, it gave SIGNOFF PASS under the release bars (`make signoff-lp SIGNOFF_ARGS=--release`, 31 checks, nothing open, record equal, the layout of run lp_signoff_02 bit for bit: final DEF MD5 96464226...), with setup +0.366 ns and hold +0.056 ns, and its hand-off views, made at the same commit on that build, passed `make handoff-check-lp` (run record "Release 4.0"). It is built by `make GRADE=lp` in `build/grade_lp` from design_lp.json and signoff/spadebill_lp.toml, with its changed units in rtl/lp/. Its equality with release 1.2 rests on the unit proofs and the lock-step run (run record "Low-power revision, function against release 1.2"), its integration notes are the section "Low-power revision" of the [integration notes](doc/integration.rst), and its power budget and split are in the specification's section of the same name. Clean clones of the same commit rebuilt releases 1.0 to 1.2, 2.0 and 3.0 at their MD5 sums, each with SIGNOFF PASS and its record equal.

**Release 3.0 is commit 1341743** (area-reduced derivative, `spadebill_compact`). It is release 1.2's function at 90 MHz on a die of 2,809.68 x 1,468.80 um (4,126,858 um^2, one fifth below the 90 MHz grade's), with release 1.2's pin order on its own pin positions, signed off in both modes at every corner. Built from a clean clone of that commit with an empty `build/`, it gave SIGNOFF PASS under the release bars (`make signoff-compact SIGNOFF_ARGS=--release`, 31 checks, nothing open, record equal, the layout of run compact_signoff_02 bit for bit: final DEF MD5 706a63fa...), with setup +0.300 ns and hold +0.078 ns, and its hand-off views, made at the same commit on that build, passed `make handoff-check-compact` (run record "Release 3.0"). It is built by `make GRADE=compact` in `build/grade_compact` from design.json and signoff/spadebill_compact.toml. Its outline was frozen after five placement and global-route trials, and twelve routes closed its clock tree and the write clock gate that broke the slew limit in its first sign-off (run records "Area-reduced derivative, outline trials 01 to 05", "routes 01 to 12" and "sign-off run 02"). Its integration notes are the section "Area-reduced derivative" of the [integration notes](doc/integration.rst).

**Release 2.0 is commit 1fe9d77** (100 MHz grade, `spadebill_100`). It is release 1.2's function signed off at a clk_core period of 10.0 ns, in both modes at every corner, on release 1.2's die, pins and abstract. Built from a clean clone of that commit with an empty `build/`, it gave SIGNOFF PASS under the release bars (`make signoff-100 SIGNOFF_ARGS=--release`, 31 checks, nothing open, the layout of run g100_signoff_01 bit for bit), with setup +0.809 ns and hold +0.046 ns, and its hand-off views, made at the same commit on that build, passed `make handoff-check-100` (run record "Release 2.0"). It is built by `make GRADE=100` in `build/grade_100`, from design_100.json and signoff/spadebill_100.toml, with the constraints of the 90 MHz grade at `CLK_CORE_PERIOD_NS=10.0`. The run records "100 MHz grade" in [runs/](runs/) give the trial, the passes and the ECO that led to it. At the same commit, a second clean clone rebuilt releases 1.0, 1.1 and 1.2 at their release MD5 sums, and `make signoff`, `make signoff-1.1` and `make signoff-1.0` each gave SIGNOFF PASS on that build (32, 32 and 31 checks, each record equal).

**Release 1.2 is commit b7c85a9** (90 MHz grade). It is release 1.1's routed layout with a metal-only ECO: the nine flip-flops that the lost-count fix added are now on the scan chains (finding D3 of the review table), through 15 spare cells of release 1.1. No cell was added, removed, moved or resized, and only mcon, met1 to met4 and their vias changed, which sign-off's frozen check and the project's mask comparison hold. Built from a clean clone of that commit with an empty `build/`, with releases 1.0 and 1.1 rebuilt first at their releases' MD5 sums, it gave SIGNOFF PASS under the release bars (`make signoff SIGNOFF_ARGS=--release`, 32 checks, nothing open), and its hand-off views, made at the same commit on that build, passed `make handoff-check` (run records "Sign-off run 06" and "Release 1.2" in [runs/](runs/)).

**Release 1.1 is commit a43adc4** (run record "Release 1.1"). It stays buildable and signable: `make signoff-1.1` rebuilds its layout and signs it off with `signoff/spadebill_1_1.toml`, which gave SIGNOFF PASS on the release-1.1 build (run signoff_05) and again on a clean build of release 2.0's commit (run record "Release 2.0").

**Release 1.0 is commit ada6ea7** (run record "Release 1.0"). It stays buildable and signable from this repository: `make signoff-1.0` builds its layout from its own sources, whose final DEF must keep the release's MD5 sum, and signs it off with `signoff/spadebill_1_0.toml`. That configuration gave SIGNOFF PASS on the release-1.0 layout in this release's work, with today's testbench less the `lost_window` run, which fails on release 1.0 by design. It passed again on a clean build of release 2.0's commit (run record "Release 2.0").

The specification, the interface description and the review table are in [doc/](doc/). Run records are in [runs/](runs/). The synthesis, placement and routing, simulation and equivalence tools, with their versions and the step each one runs, are described in [tools/](tools/README.rst).

## Targets

Every figure below is of release 1.2. It comes from run signoff_06, a rebuild of commit 138338e from a clean checkout and an empty `build/`, and the release run release_1.2 (commit b7c85a9), whose layout has the same MD5 sums and whose figures are equal. Slack by clock, crossing and interface was read on that layout with sign-off's parasitics by `make timing-figures`. Where a figure moved from release 1.1, the 1.1 figure of run signoff_04 follows in brackets. The run record of signoff_06 has the tables of the metal-only ECO.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, every clock, both modes, ss 1.60 V 100 C | slack >= 0 | +0.888 ns worst (clk_core, func, ss: `u_fft16.u_twiddle.operand_re[0]` to `product_ri[29]`); clk_cfg +2.820, clk_rd +4.306 (5.271; `rd_ready` now reaches `frame_taken_toggle` through the spare multiplexer), scan_clk +5.267 (5.271) at ss | signoff_06, 138338e | closed |
| Hold, every clock, both modes, ss and ff 1.95 V -40 C | slack >= 0 | +0.076 ns worst (scan_clk, shift, ff: `smp_q[0]` to `u_pfb.sample_q[0]`); func at ff: clk_core +0.119, clk_cfg +0.135, clk_rd +0.181 (0.129) | signoff_06, 138338e | closed |
| Macro arcs at 1.25x typical (ss), 0.8x (ff) | exact | 44 tables, 332 values at exactly the scale in each of the four views (`make check-views`) | signoff_06 build | closed |
| Port budgets, func: samples and strobe 4.4 ns in, AXI 10/10 ns, readout 8 ns out and 7 ns in | slack >= 0 | worst setup/hold at ss and ff: samples +3.752/+0.133, AXI in +6.413/+0.135, AXI out +9.731/+0.263, rd_ready +4.306/+0.188 (5.604/+0.188), readout out +5.550/+0.275, scan_in +3.905/+0.148 ns | signoff_06, 138338e | closed |
| Port budgets, shift: every port 10 ns on scan_clk | slack >= 0 | setup >= +24.149 ns, hold +0.076 ns | signoff_06, 138338e | closed |
| Port-register skew | 0.5 ns (clk_cfg 0.667, scan_clk 1.2) | clk_core 0.076, clk_cfg 0.068, clk_rd 0.082 (0.081), scan_clk 0.131 (0.202; the toggle is no port register in shift now) ns, worst corner each | signoff_06, 138338e | closed |
| clk_cfg edge-aligned with clk_core at the pins | timed together | crossings: setup +1.069, hold +0.548 at ss; hold +0.173 and +0.170 at ff, so the two may be +/-0.17 ns apart | signoff_06, 138338e | closed |
| clk_core insertion delay | <= 3.5 ns | 3.054 ns at ss (3.053), 1.170 ns at ff | signoff_06 skew report | closed |
| Skew among unscheduled flip-flops | <= 0.6 ns | 0.167 ns at ss (0.169), 0.107 ns at ff | signoff_06 skew report | closed |
| Scheduled offsets from plan, each corner | <= 0.15 ns | every member within 0.092 ns at ss (0.091) and 0.109 ns at ff | signoff_06 skew report | closed |
| Hold buffers of standard-cell area | < 8% | 0.09% (82 cells, 439 um2) | signoff_06 skew report | closed |
| Die area (frozen outline) | <= 5,162,760 um2 | 5,162,759 um2 (2,867.18 x 1,800.64 um) | signoff_06, 138338e | closed |
| Full scan: every register on a chain | as stated | `make scan-check`: 7,630 flip-flops on 8 chains of 952 to 956 (952 to 953), equal to the chain file, 60 unused spare flip-flops, 3 listed shift-through flip-flops; release 1.1 failed it with the nine lost-count flip-flops on no chain (run scan_check_r1_1); the chains flush in simulation of the final netlist | signoff_06, 138338e | closed |
| Base layers, pins, outline, clock tree and met5 of release 1.1 | unchanged | frozen check: 0 cells added, removed, resized or moved, clock tree unchanged, 45 nets rerouted; mask comparison: 11 of 56 layers changed, all in mcon to met4 (the largest, met4 fill, 1,722 XOR polygons) | signoff_06, 138338e | closed |
| Lost-frame count after a readout reset | exact | `lost_window`: 33 of 33 trials exact | signoff_06 bench | closed |
| Pin sides: samples west, readout east, AXI and strobe north | as stated | `make check-floorplan` passes on release 1.0's placement, and the frozen checks hold pins and pin order since | signoff_06 | closed |
| Signals on met1 to met4, met5 power only | as stated | 0 nets above met4, 0 supply nets above met5 | signoff_06 | closed |
| Static IR drop per rail, 6 mW per macro | <= 3% | VDD 7.39 mV (0.41%), VSS 7.33 mV (0.41%), beside a clock buffer at (1285.7, 813.3) um; estimate | signoff_06 | closed, estimate |
| Workload power at tt | none | 157.5 mW, 87.5 mA a rail; estimate | signoff_06 | figure only |
| Sustained throughput | >= 90.0 MS/s | 90.001 MS/s (`workload`) | signoff_06 bench | closed |
| Standard cells, about 38,000 | estimate | 38,083 with four filter taps, synthesized from the release-1.1 RTL; 42,504 cells in the final netlist, as in release 1.1, which sign-off now compares with | signoff_04, signoff_06 | closed |
| Coverage of lines and branches | >= 90% | lines 99.13% (802 of 809), branches 98.55% (340 of 345) | signoff_06 | closed |
| Mutants, all and control | >= 85%, >= 70% | 100% (30 of 30), 95% (19 of 20) | signoff_06 | closed, one survivor listed |
| DRC, LVS and antenna | clean | DRC 0 (kit's KLayout deck sky130A_mr.drc, 236 rules, SRAMs as black boxes), LVS 0 opens and 0 shorts over 414,982 instances (layout extracted by Magic with the kit's rules), antenna 0 nets (the open tool's antenna check on the routed wires) | signoff_06 | closed |
| Equivalence | proved | final netlist equal to release 1.1's final netlist with scan held off (sign-off equiv) and to the RTL (sign-off rtl) | signoff_06, 138338e | closed |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 32 checks, nothing open, layout identical to signoff_06; release 1.1's configuration on its own layout: SIGNOFF PASS, 31 checks (signoff_05) | release_1.2, b7c85a9 | closed |

## Targets of the 100 MHz grade

Every figure below is of the 100 MHz grade's final layout, from run g100_signoff_01 (layout of commit 6cce56d, signed off with `signoff run signoff/spadebill_100.toml --record`), its skew report (`make skew-report-100`) and its timing figures on sign-off's parasitics (`make timing-figures-100`). The 90 MHz grade's figure (release 1.2, table above) follows in brackets where the two differ.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, every clock, both modes, ss 1.60 V 100 C, at clk_core 10.0 ns | slack >= 0 | +0.809 ns worst (clk_cfg to clk_core, func, ss: `u_cfg_regs.scale[0]` to `u_fft16.u_delay1.words[0][0]`); clk_core +0.809, clk_cfg +2.596, clk_rd +5.398, scan_clk +6.462 at ss | g100_signoff_01, 6cce56d | closed |
| Hold, every clock, both modes, ss and ff 1.95 V -40 C | slack >= 0 | +0.046 ns worst (scan_clk, shift, ff); func at ff: clk_core +0.065, clk_cfg +0.111, clk_rd +0.111 | g100_signoff_01, 6cce56d | closed |
| Path classes after placement, before the tree | about -0.5 ns or better | every class positive, worst the PFB multipliers +0.433 ns (run g100_route_03 record) | g100_place_03, 3ce0e5a | closed |
| Macro arcs at 1.25x typical (ss), 0.8x (ff) | exact | the same views as the 90 MHz grade (`make check-views`) | g100_signoff_01 build | closed |
| Port budgets, func, in the same absolute ns | slack >= 0 | worst setup/hold at ss and ff: samples +3.409/+0.065, AXI in +4.115/+0.111, AXI out +7.360/+0.248, rd_ready +5.441/+0.189, readout out +6.114/+0.273, scan_in +3.001/+0.107 ns | g100_signoff_01, 6cce56d | closed |
| Port budgets, shift: every port 10 ns on scan_clk | slack >= 0 | setup >= +24.119 ns, hold +0.046 ns | g100_signoff_01, 6cce56d | closed |
| Port-register skew | 0.5 ns (clk_cfg 0.6, scan_clk 1.2) | clk_core 0.072, clk_cfg 0.039, clk_rd 0.008, scan_clk 0.095 ns, worst corner each | g100_signoff_01, 6cce56d | closed |
| clk_cfg edge-aligned with clk_core at the pins (G2) | window of at least +/-0.17 ns | crossings: setup +0.809 (cfg to core) and +2.596 (core to cfg) at ss, hold +0.198 (cfg to core) and +0.283 (core to cfg) at ff, so clk_cfg may lag by 0.283 and lead by 0.198 ns (+/-0.17) | g100_signoff_01, 6cce56d | closed |
| Crossing and reset-pin bounds (G3) | longest set_max_delay 10.0 ns | every set_max_delay is one clk_core period, 10.0 ns; sign-off's sdc check (25 items) passed | g100_signoff_01 | closed |
| clk_core insertion delay | <= 3.5 ns | 3.476 ns at ss (3.054), 1.315 ns at ff (1.170); thin margin, listed | g100_signoff_01 skew report | closed |
| Skew among unscheduled flip-flops | <= 0.6 ns | 0.264 ns at ss (0.167), 0.125 ns at ff (0.107) | g100_signoff_01 skew report | closed |
| Scheduled offsets from plan, each corner | <= 0.15 ns | every group planned at zero, every member within 0.133 ns at ss and 0.136 ns at ff | g100_signoff_01 skew report | closed |
| Hold buffers of standard-cell area | < 8% | 0.19% (211 cells, 961 um2) (0.09%) | g100_signoff_01 skew report | closed |
| Die area, outline and pins of release 1.2 | <= 5,162,760 um2; pins as release 1.2 | 5,162,759 um2; `make pin-compare` on the placed and final DEF and the LEF comparison of `make handoff-check-100`: 188 pins and the die area equal to release 1.2's | g100_signoff_01, 6cce56d | closed |
| Full scan: every register on a chain | as stated | `make scan-check`: 7,630 flip-flops on 8 chains of 953 to 954 with lockup latches, equal to the chain file, 60 unused spare flip-flops, no exceptions; the chains flush in simulation of the final netlist | g100_signoff_01, 6cce56d | closed |
| Spare clusters of release 1.1 | 390 cells in 30 clusters | 390 cells in 30 clusters | g100_place_03 | closed |
| Signals on met1 to met4, met5 power only | as stated | 0 nets above met4, 0 supply nets above met5 | g100_signoff_01 | closed |
| Static IR drop per rail at 100 MHz, 6 mW per macro | <= 3% | VDD 8.47 mV (0.47%) beside a clock buffer at (1410.8, 737.1) um, VSS 8.37 mV (0.46%) (7.39 and 7.33 mV); estimate | g100_signoff_01 | closed, estimate |
| Workload power at tt, 100 MHz | none | 171.6 mW, 95.3 mA a rail, of which the SRAMs 84.7 mW and the clock 19.0 mW (157.5 mW at 90 MHz); estimate | g100_signoff_01 | figure only |
| Sustained throughput (G4) | >= 100.0 MS/s | 100.0000 MS/s (`workload` at `+period_ns=10.0`) | g100_signoff_01 bench | closed |
| Readout stall allowance at the shortest integration (G5) | stated | about 4.1 us a frame (20.48 us against 16.4 us); `overrun` at 10 ns passes | g100_signoff_01 bench | closed |
| Standard cells, about 38,000 | estimate | 39,538 synthesized at 10 ns with four filter taps (38,083 at 11.111 ns); 39,287 without buffers and ties in sign-off's count, 47,328 placed in the final layout with the tree, repairs and spares (42,551) | g100_signoff_01 | closed |
| Coverage of lines and branches | >= 90% | lines 99.13% (802 of 809), branches 98.55% (340 of 345) | g100_signoff_01 | closed |
| Mutants, all and control | >= 85%, >= 70% | 100% (30 of 30), 95% (19 of 20); the same survivor as the 90 MHz grade | g100_signoff_01 | closed, one survivor listed |
| DRC, LVS and antenna | clean | DRC 0 (kit's KLayout deck sky130A_mr.drc, 236 rules, SRAMs as black boxes), LVS 0 opens and 0 shorts over 421,865 instances, antenna 0 nets | g100_signoff_01 | closed |
| Equivalence | proved | final netlist equal to the grade's synthesized netlist with scan held off (sign-off equiv) and to the RTL (sign-off rtl) | g100_signoff_01, 6cce56d | closed |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, figures recorded (g100_signoff_01); under the release bars from a clean clone, 31 checks, nothing open, record equal, layout identical (release_2.0) | g100_signoff_01, 6cce56d; release_2.0, 1fe9d77 | closed |

## The area-reduced derivative

Every figure below is of run compact_signoff_02: the layout of route 12 (commit 44dbdc1, final DEF MD5 706a63fa...), signed off at commit 44dbdc1 with `make signoff-compact SIGNOFF_ARGS=--record`, its skew report and its timing figures on sign-off's parasitics. The 90 MHz grade's figure (release 1.2) follows in brackets where the two differ.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Die area | <= 4,130,000 um2 | 4,126,858 um2 (2,809.68 x 1,468.80 um, core 6,064 sites by 532 rows, 1.913:1), sign-off's goal | compact_signoff_02 | met |
| Outline figures (H5) | 60.2% +- 1 at 1.928:1 | 60.21% at 1.928:1 (`make GRADE=compact check-floorplan`); fails the released grades' 48% at 1.6:1 | compact_trial_05, compact_signoff_02 | met |
| Global route | no overflow | none (trials 01 to 04: 1 to 4 tracks; routes 05 to 08, with the write gate moved: 1 to 3) | compact_route_09 | met |
| Pins: release 1.2's sides, layers and order | as stated | 186 signal pins, west 37, east 38, north 111, on the placed and final DEF and the hand-off LEF (`make pin-order`); a swapped pair fails it | compact_signoff_02 | met |
| Setup, every clock, both modes, ss | slack >= 0 | +0.300 ns, `u_doppler.slope[0]` to `slope[31]` (+0.888) | compact_signoff_02 | met |
| Hold, every clock, both modes, ss and ff | slack >= 0 | +0.078 ns, shift at ff (+0.076) | compact_signoff_02 | met |
| clk_cfg alignment window (H1) | >= 0.17 ns each way | lag 0.275 ns, lead 0.380 ns, through the constraints, no ECO (`make crossing-window`) | compact_signoff_02 | met |
| clk_core insertion delay | <= 3.5 ns | 3.301 ns at ss (3.054), 1.236 ns at ff | compact_route_12 skew report | met |
| Skew among unscheduled flip-flops | <= 0.6 ns | 0.319 ns at ss, 0.136 ns at ff | compact_route_12 skew report | met |
| Scheduled offsets | <= 0.15 ns | every member within 0.128 ns at ss (AE0r) and 0.140 ns at ff (AE1r) | compact_route_12 skew report | met |
| Hold buffers | < 8% | 0.44% | compact_route_12 skew report | met |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's; 150 ps at tt | every item within its limit; clock slew at most 122.7 ps at tt | compact_signoff_02 | met |
| Full scan, spares | as stated | 8 chains of 948 to 958, 18 lockup latches, scan check and its cases, shift and reset simulations pass; 390 spares in 30 clusters, none moved | compact_signoff_02 | met |
| Static IR drop per rail | <= 3% | VDD 8.06 mV (0.45%), VSS 7.83 mV (0.44%) with 106 feed points a net (7.39 and 7.33 mV with 130); estimate | compact_signoff_02 | met, estimate |
| Workload power at tt | none | 155.3 mW, SRAMs 80.4 mW, clock 17.0 mW (157.5 mW); estimate | compact_signoff_02 | figure only |
| Sustained throughput | >= 90.0 MS/s | 90.0009 MS/s | compact_signoff_02 | met |
| DRC, LVS, antenna, routing | clean | 0, 0 opens and 0 shorts over 280,590 instances, 0, 0 | compact_signoff_02 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, figures recorded (compact_signoff_02); under the release bars from a clean clone, 31 checks, nothing open, record equal, layout identical (release_3.0) | compact_signoff_02, 44dbdc1; release_3.0, 1341743 | closed |

## The low-power revision

Every figure below is of run lp_signoff_02: the revision's final layout (run lp_recover_05, commit 75ccf30), signed off with `signoff run signoff/spadebill_lp.toml --record`, with its skew report and its timing figures on sign-off's parasitics (`make GRADE=lp timing-figures`). Release 1.2's figure follows in brackets where the two differ.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Workload power at tt | <= 145.0 mW | 140.93 mW: flip-flops 23.20, clock 14.30, combinational 23.05, SRAMs 80.38 mW (157.53 mW); the trial layout gave 141.90 mW before the RTL freeze; estimate | lp_signoff_02; lp_signoff_power_01 | met, estimate |
| Outputs equal to release 1.2's at every port on every cycle, functional mode | as stated | lock-step run of both RTLs: 8 seeds of 10,000,000 cycles with gaps, AXI traffic, stalls and resets, no port differed, and `make lockstep-case` fails; each changed unit proved equal to release 1.2's from reset with free inputs and gaps, and with resets on any cycle at every output of the register units and the PFB and at the valid outputs of the FFTs (`make unit-proofs`, 15 unbounded proofs), each proof failing on a planted off-by-one pointer | lp_function | met |
| Locked testbench at 11.111 ns, coverage, mutants | pass; >= 90%; >= 85% and 70% | 17 of 17 runs; lines 99.16%, branches 98.58%; 29 of 30 (96.7%), control 19 of 20 (95.0%), the same control survivor as release 1.2 | lp_signoff_02 | met |
| Die, pins and abstract of release 1.2 | equal | 5,162,759 um2; `make pin-compare` on the placed and final DEF, and the LEF of `make handoff-check-lp`: 188 pins and the die equal to release 1.2's | lp_signoff_02 | met |
| Setup, every clock, both modes, ss | slack >= 0 | +0.366 ns with the clk_cfg window in the constraints (+0.888); clk_core +0.374 ns without it, `u_accum.u_ae0.read_data[3]` to the macro's `din0[15]` | lp_signoff_02 | met |
| Hold, every clock, both modes, ss and ff | slack >= 0 | +0.056 ns, shift at ff (+0.076); func at ff: clk_core +0.098, clk_cfg +0.088, clk_rd +0.135 ns | lp_signoff_02 | met |
| clk_cfg alignment window | >= 0.17 ns each way | lag 0.277 ns, lead 0.344 ns through the constraints, no ECO (`make GRADE=lp crossing-window`) | lp_signoff_02 | met |
| clk_core insertion delay | <= 3.5 ns | 3.391 ns at ss (3.054), 1.262 ns at ff (1.170) | lp_recover_05 skew report | met |
| Skew among unscheduled flip-flops | <= 0.6 ns | 0.323 ns at ss (0.167), 0.163 ns at ff; gated words -0.122 to +0.154 ns of the reference at ss | lp_recover_05 skew report | met |
| Scheduled offsets | <= 0.15 ns | every member within 0.104 ns at ss (AE1r) and 0.116 ns at ff (AE0r) | lp_recover_05 skew report | met |
| Hold buffers | < 8% | 0.41% (302 cells) | lp_recover_05 skew report | met |
| Power recovery after routing | setup at ss >= +0.3 ns, hold at ff > 0 | 4,063 cells shrunk, 0.84 mW, setup +0.749 to +0.366 ns, hold +0.061 to +0.056 ns | lp_recover_05, lp_signoff_02 | met |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's; 150 ps at tt | every item within its limit; clock slew at most 128.4 ps at tt | lp_signoff_02 | met |
| Full scan, spares | as stated | 8 chains of 961 to 962 (7,692 flip-flops), 10 lockup latches; scan check with its cases, shift simulation and four-state reset check of the final netlist pass; 390 spares in release 1.2's 30 clusters, none moved | lp_signoff_02 | met |
| Static IR drop per rail | <= 3% | VDD 6.83 mV (0.38%), VSS 6.73 mV (0.37%) (7.39 and 7.33 mV); estimate | lp_signoff_02 | met, estimate |
| Sustained throughput | >= 90.0 MS/s | 90.001 MS/s | lp_signoff_02 | met |
| Standard cells | estimate | 37,015 synthesized (38,083), 7,692 flip-flops | lp_signoff_02 | met |
| DRC, LVS, antenna, routing | clean | 0; 0 opens and 0 shorts over 416,198 instances; 0; 0 | lp_signoff_02 | met |
| Equivalence | proved | final netlist equal to the revision's synthesized netlist with scan held off (sign-off equiv) and to its RTL (sign-off rtl) | lp_signoff_02 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, figures recorded | lp_signoff_02 | met |

## The six-macro derivative

The six-macro derivative `spadebill_sixmacro` (release 5.0) is release 4.0's function with F3 and F4, the fine FFT's stage 3 and 4 delays of 128 and 64 words, built as flip-flop memories (`flop_memory`, rtl/sixmacro/), six SRAM macros, an outline of its own by the requirements' rule and a workload power goal of 135.0 mW. It is built by `make GRADE=sixmacro` in `build/grade_sixmacro` from design_sixmacro.json and signed off with signoff/spadebill_sixmacro.toml; `make signoff-sixmacro` takes it from the RTL through its own checks and the whole sign-off. Its RTL and outline were frozen on the trial layout sixmacro_trial_12, whose clock tree is built in regions below the trunk. Its final layout is run sixmacro_recover_02, the trial layout after power recovery, and its sign-off run sixmacro_signoff_02 passed with nothing on the pending list (run records "Six-macro derivative, trial layout", "Six-macro derivative, clock tree against the trial bar" and "Six-macro derivative, final layout and sign-off"). Release 4.0's figure follows in brackets.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Outputs equal to release 4.0's at every port on every cycle, functional mode | as stated | lock-step run of both RTLs: 8 seeds of 10,000,000 cycles with gaps, AXI traffic and resets, F3's and F4's words started at random values, no port differed, and `make lockstep-sixmacro-case` fails on each planted difference | sixmacro lock-step record | met by simulation |
| Memory and fft64 proofs | proved | 9 proofs pass, 11 planted faults fail (run record "Six-macro derivative, function") | sixmacro_function | met |
| Locked testbench at 11.111 ns, coverage, mutants | pass; >= 90%; >= 85% and 70% | 17 of 17 runs, 90.001 MS/s; lines 99.2 %, branches 98.6 %; mutants 96.7 % and 95.0 % | sixmacro_signoff_02 | met |
| Standard cells, about 46,000 | estimate | 49,111 synthesized, 13,849 flip-flops, 543,071 um2 (629,729 um2 at the floorplan with scan twins, under 717,000) | sixmacro_trial_01 | met |
| Outline: 1.6:1 at 48 %, die <= 4,950,000 um2 | as stated | core 2,734.24 x 1,708.16 um (1.601, 48.03 %), die 2,754.48 x 1,729.92 um = 4,765,030 um2 (5,162,759), derived from the trial netlist and frozen | sixmacro_trial_01, 12 | met |
| Workload power at tt | <= 135.0 mW; 132.0 mW at the trial | 129.63 mW: flip-flops 24.35, clock gates and buffers 17.47, combinational and physical 26.37, SRAMs 61.44 mW (140.93); 130.29 mW on the trial layout before power recovery ([table](doc/power_sixmacro.rst)); estimate | sixmacro_signoff_02; sixmacro_trial_12 | met, estimate |
| Setup at ss after power recovery | >= +0.3 ns | +0.397 ns on sign-off's parasitics; +0.279 ns with release 4.0's recovery settings (run sixmacro_signoff_01) | sixmacro_signoff_02 | met |
| Setup and hold, every clock, both modes | slack >= 0 | +0.397 ns and +0.102 ns (+0.366 and +0.056), with the clk_cfg window in the constraints | sixmacro_signoff_02 | met |
| Global route at the memory slots | no overflow | 0; detailed routing 0 violations | sixmacro_trial_12 | met |
| Read data captured within 50 um of dout1 | <= 50 um | within 32.5 um (45 floorplan checks) | sixmacro_trial_12 | met |
| clk_core insertion delay | <= 3.45 ns at the trial, 3.5 ns | 3.408 ns at ss (3.391), 1.268 ns at ff; mean register 3.223 ns (3.188); the memory words' latest before the other registers' latest; 3.397 ns on the trial layout | sixmacro_recover_02 skew report | met |
| Skew among unscheduled flip-flops; scheduled offsets | <= 0.6 ns; within 0.15 ns at ss and ff | 0.352 ns at ss, 0.143 ns at ff; memory words -0.079 to +0.146 ns of the reference; farthest group F2w -0.103 ns ([schedule](doc/skew_schedule_sixmacro.rst)) | sixmacro_recover_02 skew report | met |
| Hold buffers | < 8 % of standard-cell area | 0.18 % | sixmacro_recover_02 skew report | met |
| Scan: eight chains within 10 %, scan check, shift and reset simulation | as stated | 1,730 to 1,732 flip-flops, 12 lockup latches; scan check, shift simulation and reset simulation pass | sixmacro_signoff_02 | met |
| clk_cfg window | >= 0.17 ns each way | clk_cfg may lag by 0.347 ns and lead by 0.308 ns, without an ECO | sixmacro_signoff_02 | met |
| IR drop | <= 3 % a rail | VDD 0.319 %, VSS 0.312 % | sixmacro_signoff_02 | met |
| Whole sign-off | SIGNOFF PASS | 30 checks passed, figures recorded in runs/signoff.csv | sixmacro_signoff_02 | met |

The [layout picture](doc/layout_sixmacro.png) shows the final layout with its spare clusters. The run record "Six-macro derivative, final layout and sign-off" gives the power table by unit and class before and after recovery, the area table (six macros, memories, other cells), the IR drop and the skew report. The integration notes' section "Six-macro derivative" covers the outline and [pin positions](doc/pins_sixmacro.rst), the six macros, power and IR, clocks and window, what differs in the timing models and the scan chains; its [spare cells](doc/spare_cells_sixmacro.rst) are fixed where their list puts them.

## Hand-off

`make handoff` builds every view from the signed-off routed database into `build/handoff/`, with `MANIFEST.tsv` giving each file's checksum and the run and commit that made it. `make handoff-check` reads the views back in the open timing tool as an integrator would.

| View | Files |
|---|---|
| Routed database, DEF and merged GDS | `spadebill.odb`, `spadebill.def`, `spadebill.gds` |
| Abstract | `spadebill.lef` |
| Timing models | `spadebill_func_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib`, `spadebill_shift_{ss_100C_1v60,ff_n40C_1v95}.lib` |
| Netlists | `spadebill.v`, and `spadebill_pg.v` with supply pins |
| Parasitics | `spadebill_{max,nom,min}.spef` (ss, tt and ff) |
| Constraints | `spadebill_func.sdc`, `spadebill_shift.sdc`, self-contained, and the source constraints under `constraints/` |

`make handoff-100` and `make handoff-check-100` do the same for the 100 MHz grade in `build/grade_100/handoff/`, under the same file names, and also compare the grade's abstract with release 1.2's pins and outline. `make handoff-compact` and `make handoff-check-compact` do it for the derivative in `build/grade_compact/handoff/`, and compare its abstract's pins with release 1.2's by side, layer and order. `make handoff-lp` and `make handoff-check-lp` do it for the low-power revision in `build/grade_lp/handoff/`, and hold its abstract to release 1.2's pin table and die. `make handoff-sixmacro` and `make handoff-check-sixmacro` do it for the six-macro derivative in `build/grade_sixmacro/handoff/`, and hold its abstract's pins to release 1.2's sides, layers and order.

The [integration notes](doc/integration.rst) cover pins, the abstract, clocks, budgets, resets, scan, power and how to read each view, what differs in the 100 MHz grade, the area-reduced derivative's outline, pin positions ([pin spans](doc/pins_compact.rst)), grid, power, clocks, window and timing, the low-power revision as a drop-in for release 1.2 (power and IR, clocks and window, what differs in the timing models, scan), and the six-macro derivative (outline and [pin spans](doc/pins_sixmacro.rst), macros, power and IR, clocks and window, timing models, scan chains). The skew schedules of the [90 MHz grade](doc/skew_schedule.rst), the [100 MHz grade](doc/skew_schedule_100.rst), the [derivative](doc/skew_schedule_compact.rst), the [low-power revision](doc/skew_schedule_lp.rst) and the [six-macro derivative](doc/skew_schedule_sixmacro.rst) table the planned and realized offset of every group at ss and ff, and the power tables of the [revision](doc/power_lp.rst) and the [six-macro derivative](doc/power_sixmacro.rst) split power by unit and class.

## Closed and open

Every target of the released grades above (releases 1.0 to 5.0) is met, and their sign-off passes with nothing on the pending list. These weaknesses remain open:

* The low-power revision's equality with release 1.2 at the ports rests on the lock-step simulation, which covers what its stimulus reaches, and on the unit proofs; no proof covers the whole block against release 1.2. After a core reset in mid-spectrum, the FFT units' data outputs differ from release 1.2's while their `out_valid` is low, which the unit proofs exclude and `make unit-proof-differences` shows; the proofs model the clock gates as enables, the asynchronous reset as acting within the cycle and the SRAMs by their pins.
* The revision's power, 140.93 mW, is 4.07 mW under its goal of 145.0 mW, and like every power figure here it is an estimate that leaves out glitch power. The read multiplexers of the circular lines switch once a step, and their glitches are not counted. The power recovery after routing gave only 0.84 mW, because it stops at 0.7 ns of setup slack and holds each batch to a slew of 1.2 ns.
* The revision's clk_core insertion delay is 3.391 ns at ss against 3.5 ns, 0.34 ns later than release 1.2's, and its mean register arrival moved from 2.963 to 3.188 ns. A downconverter balanced to release 1.2's mean keeps positive slack on the sample port, but not the same slack.
* The skew report's class of other gated registers follows the cells of the tree, not the design: in the revision's final layout it holds AE1's and AO1's read registers, which are also judged in their scheduled groups, and not the dump gate's registers behind a clock inverter (specification, Clock tree of the revision).

* In the derivative the corner under AE1's write edge is within a track of global-routing overflow: a small change of the placement or the tree overflowed it by one to three tracks (runs compact_trial_03, compact_route_05 to compact_route_08). Its write clock gate for AO0 stays 806 um from the macro's clk0 pin and drives it through a clkbuf_8, since moving the gate disturbed that corner. F3's read registers reach their plan through a clkbuf_1 ahead of one leaf buffer and delay-cell leaves, which the trim after routing chose. Its worst setup, +0.300 ns on the slope accumulator, is 0.588 ns less than the 90 MHz grade's.
* The project's skew report judges clock arrivals but not slew; sign-off's electrical and clocks checks judge slew, and in the derivative each caught a fault that the skew report passed (runs compact_signoff_01 and the whole sign-off of compact_route_10).
* The six-macro derivative's `flop_memory` is built and proved for 128 and 64 words only; it needs `WORDS` to be a power of two of at least 32, and no assertion in the RTL says so. The proofs' own limits (a chain of unit proofs rather than one proof of the block, the read data of F1 and F2 taken as equal on both sides, the twiddle tables cut) are listed in the run record "Six-macro derivative, function".
* The derivative's clock tree in regions was built and routed on one placement only (runs sixmacro_tree_07 to 18 and sixmacro_trial_10 to 12); the builder's own tree had moved by 0.9 ns between two placements, and the regions have not been tried on another. The power recovery times the SRAM pins without sign-off's derate of their typical view, so it holds 0.55 ns of setup at ss to keep sign-off's +0.3 ns; its saving is 0.66 mW.
* After the six-macro derivative's clock tree in regions changed the shared scripts of the tree, the tree hook, the word-gate hook and the trim after routing (commit 829be20), every released grade was rebuilt from clean clones of that commit with an empty HOME: `make signoff-1.0`, `make signoff-1.1` and `make signoff` (releases 1.0, 1.1 and 1.2 at their final DEF MD5 sums f133a3c5..., 6ce30409... and d6f0cd06...), `make signoff-100` (release 2.0: f24e127d... before and 1a1bb591... after its ECO), `make signoff-compact` (release 3.0: 706a63fa...) and `make signoff-lp` (release 4.0: 96464226...), each with SIGNOFF PASS and its record equal (16 of 16). The commits after 829be20 change only the derivative's own settings and targets (flow/config_sixmacro.mk, flow/sixmacro.mk under GRADE=sixmacro, flow/sixmacro_handoff.mk) and documents, so these builds stand for the release commit; they were not run again from it. Two of the six rebuilds were first stopped by the machine running out of memory with four sign-offs side by side, and were run again.
* Before that, after the six-macro derivative's earlier changes to the shared scripts, `make signoff-compact` and `make signoff-lp` were rebuilt from clean clones of commit 4596ebb: each gave SIGNOFF PASS with its record equal, at release 3.0's and release 4.0's final DEF MD5 sums (706a63fa... and 96464226...). Releases 1.0 to 1.2 and 2.0 were rebuilt at commit af34cf8 from clean clones (at their MD5 sums, SIGNOFF PASS) and again at 829be20, as above.
* After the revision's changes to the shared scripts, the released grades were rebuilt from clean clones of release 4.0's commit ccecd21: `make signoff`, `make signoff-1.1`, `make signoff-1.0`, `make signoff-100` and `make signoff-compact` each rebuilt its layouts at their MD5 sums and gave SIGNOFF PASS with its record equal (run record "Release 4.0"). Before that, after the derivative's changes, they were rebuilt from clean clones of release 3.0's commit 1341743: `make signoff` (releases 1.0, 1.1 and 1.2 at their MD5 sums), `make signoff-1.1`, `make signoff-1.0` and `make signoff-100` (release 2.0 at its MD5 sums) each gave SIGNOFF PASS with its record equal (run record "Release 3.0").

* In the 100 MHz grade three margins are thin: clk_core's insertion delay to the latest register is 3.476 ns at ss against 3.5 ns, the scheduled groups lie up to 0.136 ns from their plan against 0.15 ns, and the sustained throughput is exactly the goal of 100.0 MS/s, which one sample a cycle gives and no design can exceed.
* The 100 MHz grade's clock tree is built without the tree builder's look at the data paths, which the 90 MHz grade keeps, and its dump branch is delayed by one buffer to the mean arrival. With the data paths the builder took the insertion delay over its limit (trial run 01).
* Three clk_core to clk_cfg crossings of the 100 MHz grade take a delay cell each from a scripted ECO on the routed layout, so that clk_cfg may lag clk_core by 0.17 ns at the pins (run g100_hold_eco_04). The flow's own hold repair keeps 0.1 ns on every path and does not reserve the alignment window.
* In the 100 MHz grade the legalisations after the clock tree and global routing moved 24 of its 390 spare cells by up to 8.3 um from the places that its spare list gives, because the grade does not fix them. Its spare-cell document (doc/spare_cells_100.rst) therefore gives the final layout's places and tables every spare that moved. The derivative fixes its spares, and its document fails on a moved one.

* A control mutant survives: `u_doppler.product_valid` with its reset removed. No test can kill it, because the register is loaded with 0 from `bin_valid` on the clk_core edges that the reset synchronizer needs before release. The argument is finding D2 of the [review table](doc/design_review.rst).
* The scan shift simulation of the final netlist runs without cell delays, in the event-driven four-state simulator, so it shows that the chains connect and shift, not that they shift at speed. Shift timing rests on static timing in shift mode. The compiled two-state simulator that ran it before release 1.2 lost a stage behind the new spare gates (a simulation race, not a fault of the netlist) and is no longer used for it.
* Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's 6 mW a macro, so both are estimates.
* DRC treats the SRAMs as black boxes and does not check density.
* The timing models of release 1.0 read 0.57 to 4.19 ns more slack than flat timing at the three reset pins, because the model writer took the block's clock latency off their recovery arcs, which the constraints bound without it. Since release 1.1 these arcs are written without the latency, and `make handoff-check` holds the reset pins to the same 20 ps as every other port (releases 1.1 and 1.2: every port of the five models within 4 ps of flat timing, the reset pins within 0.5 ps). If the chip times the reset pins with the block's clock latency counted, the arcs are pessimistic by that latency, at most 3.01 ns in functional mode and 4.19 ns in shift mode, at ss.
* The 60 spare flip-flops are on no scan chain until a fix uses them. Three flip-flops of release 1.2's chains shift through D without a scan multiplexer, because their D is the Q of the flip-flop ahead of them; the scan check accepts them by name (flow/scan_exceptions.tsv) and holds them to their chain positions through the chain file.
* The scan check proves that every register shifts in shift mode, not which stuck-at faults a capture pattern would detect. It counts as scan registers the 59 flip-flops whose scan multiplexer has the same net on both data inputs (synchronizer second stages and pipeline registers), which shift whatever `scan_en` is.
* In release 1.2 the o32ai_1 that drives `u_dump.judge_count[1]`'s D also drives the wire to spare cluster c27, 25.0 fF against its 25.65 fF limit at ss. Sign-off's electrical check passes, with 2.5% to spare.
* The mask comparison compares texts by string and position only, and needs 6 to 10 GB across its four worker processes.
* Release 1.2's sign-off compares its final netlist with release 1.1's in functional mode. Release 1.1's sign-off compared its final netlist with release 1.0's synthesized netlist patched as the layout was. Against the resynthesized netlist of the changed RTL its proof left 81 registers of the fft16 twiddle multiplier undecided (run signoff_04), since synthesis maps that unchanged logic afresh. The equality with the resynthesized netlist rests on the open tool's checker (`make eco-equivalence`, part of `make signoff-1.1`), which also proves the final and the patched netlists equal to the RTL.
* The functional ECO of release 1.1 finds the registers to patch by random and biased patterns and by the registers that read a new register. A register that changed in a way the patterns miss would be left unpatched; the equivalence proofs above would then fail, and did not.
* Release 1.0's sign-off configuration runs today's testbench, less the `lost_window` run, rather than the testbench of commit ada6ea7. The bench now expects exact lost counts after every readout reset; release 1.0 passes every other run of it.
* The self-contained constraints of the hand-off time setup at ss and hold at ff exactly. At other corners their port delays are off by the change in clock arrival.

## Building and testing

You need the machine's installed tools: the sky130 kit and OpenROAD-flow-scripts, Verilator, OpenROAD and KLayout, the four tools named in tools/, and the `signoff` command, which is the project's sign-off and judges every check of the block. Only `SIGNOFF PASS` from `signoff run signoff/spadebill.toml` signs the 90 MHz grade off, from `signoff run signoff/spadebill_100.toml` the 100 MHz grade, from `signoff run signoff/spadebill_compact.toml` the area-reduced derivative, from `signoff run signoff/spadebill_lp.toml` the low-power revision, and from `signoff run signoff/spadebill_sixmacro.toml` the six-macro derivative. The revision's unit proofs also need SymbiYosys with the Yices and Z3 solvers.

The test command, which continuous integration runs, is:

    make ci

It checks the macro timing views and the reference model, runs the testbench with its mutants through sign-off, synthesizes the design, runs the layout flow through placement with its checks (constraints, macros, supplies, floorplan and scan targets, the scan check against the chain file, scan shift and reset simulations), proves the placed netlist equal to the RTL, proves the synthesized netlist of the changed RTL equal to it, shows the assertions of the frame-taken crossing failing on planted faults, and runs the early sign-off on the placed design. The layout flow in `make ci` is release 1.0's; the ECOs of releases 1.1 and 1.2 run in `make signoff`. `make ci` then runs `make ci-100` for the 100 MHz grade: its testbench at `+period_ns=10.0` through sign-off, its synthesis and placement at 10 ns with the placed, spare, floorplan, pin, path-class and scan checks and their failing cases, and its early sign-off, whose sdc check holds every bound to 10.0 ns. Last, `make ci-compact` takes the area-reduced derivative through synthesis and placement on its own outline, with the placed, spare, floorplan and pin-order checks, the floorplan check failing on the released grades' outline targets, the path classes, the scan check of the placed netlist and their failing cases, and its early sign-off. The derivative's testbench is the 90 MHz grade's and runs once. With the derivative added, `make ci` took 25 minutes 18 seconds from a clean clone of commit ae3ff27 on 4 threads, against 25 to 29 minutes before, so nothing was moved out; with the derivative's pin-span case added it took 11 minutes 23 seconds from a clean clone of commit de3042b, with an empty HOME as CI runs it, on a machine that also ran the layout flow faster than before. Last, `make ci-revision` takes the low-power revision through its testbench, synthesis and placement on release 1.2's outline with the placed, spare, floorplan, pin, path-class and scan checks and their failing cases and its early sign-off, runs its four-state reset check and capture-mode clock test, the unit proofs against release 1.2 (`make unit-proofs`), the searches that find the expected difference after a later reset (`make unit-proof-differences`), the planted pointer faults (`make unit-proofs-case`) and the short lock-step run with its failing case. With the revision added, `make ci` took 26 minutes 0 seconds from a clean clone of commit bf912e4 with an empty HOME, as CI runs it, on 4 threads. Since then `make ci` (ci.mk) runs its 20 parts four at a time, each with its own log in `build/ci-logs/` and a PASS or FAIL line, keeping in order only the parts that share a build folder or a results file, and it takes in the six-macro derivative: `make ci-sixmacro` (its testbench, placement with its checks and failing cases, and early sign-off), `make sixmacro-proofs sixmacro-proofs-case` and `make lockstep-sixmacro-short lockstep-sixmacro-case`. From a clean clone of commit ece3a9c with an empty HOME it took 15 minutes 22 seconds (922 s), while two release rebuilds ran beside it on the same machine; the unit proofs' chain of about 850 s is its longest path. From a clean clone of commit 4839ca6 (release 5.0 with later documents), through `.ci/run` with an empty HOME and nothing else running, it took 14 minutes 41 seconds (881 s). Two checks need a routed layout and stay out of `make ci`: the crossing window's failing case on the 100 MHz grade's layout before its ECO (`make crossing-window-case`, after `make signoff-100`), and the derivative's and the revision's own crossing windows, which `make signoff-compact` and `make signoff-lp` run after sign-off.

RTL freeze was declared at commit c2a0b3f, and the outline derived from that netlist is kept from then on. An RTL change after freeze needs a reason from a report, a review or a failing test, written in its commit. After release 1.0, a change reaches the layout only as an ECO on the released route: a functional one (`make eco`), as the lost-count fix of release 1.1 did, or one in the metal layers alone (`make metal-eco`), as the scan fix of release 1.2 did; the release-1.0 sources of the changed files stay in rtl/release_1_0/ with their own source list.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `make counts` | synthesis, cell count and area (`PFB_TAPS=3..6`) |
| `make place`, `make place-checks`, `make check-floorplan` | floorplan, power grid, scan and placement, and their checks |
| `make gds skew-report` | clock trees, routing, fill, GDS and the skew schedule report |
| `make bench` | the testbench through sign-off |
| `make signoff` | release 1.2 from a clean checkout: release 1.0's layout to GDS, both ECOs, the project's checks and the whole sign-off (`SIGNOFF_ARGS=--record` or `--release`) |
| `make metal-eco`, `make metal-start-check` | the metal-only ECO of release 1.2 on the routed release 1.1 to GDS and the skew report, and the check that its start is release 1.1 |
| `make scan-check`, `make scan-check-case` | every register of the final netlist judged against the scan chains and the chain file, and the check refusing bad netlists |
| `make mask-compare`, `make mask-compare-case` | release 1.2's GDS against release 1.1's, layer by layer, and the comparison refusing a moved cell |
| `make eco`, `make eco-equivalence`, `make eco-frozen-check` | the functional ECO of release 1.1 on the routed release 1.0 to GDS and the skew report, its equivalence proofs, and the check of the frozen-layout exceptions |
| `make signoff-1.1`, `make signoff-1.0` | releases 1.1 and 1.0 as released: their layouts and their sign-off |
| `make timing-figures` | worst slack by clock, crossing and interface in each mode at ss and ff |
| `make handoff`, `make handoff-check` | the hand-off views, and their read-back |
| `make skew-schedule` | the skew schedule table from the skew report |
| `make signoff-100` | the 100 MHz grade from a clean checkout: synthesis and layout at 10 ns, the crossing hold ECO, the project's checks and the whole sign-off (`SIGNOFF_ARGS=--record` or `--release`) |
| `make handoff-100`, `make handoff-check-100` | the 100 MHz grade's hand-off views in `build/grade_100/handoff`, their read-back, and its abstract against release 1.2's pins |
| `make GRADE=100 TARGET` | any other target in the 100 MHz grade, such as `place`, `path-classes`, `hold-eco`, `pin-compare` or `timing-figures` |
| `make skew-schedule-100`, `make timing-figures-100` | the grade's skew schedule table and timing figures |
| `make signoff-compact` | the area-reduced derivative from a clean checkout: synthesis and layout on its own outline, its checks, the whole sign-off and the crossing window (`SIGNOFF_ARGS=--record` or `--release`) |
| `make ci-compact`, `make handoff-compact`, `make handoff-check-compact` | the derivative through placement with its checks, and its hand-off views and their read-back |
| `make GRADE=compact TARGET` | any other target in the derivative, such as `place`, `band-density`, `congestion-map`, `path-classes`, `pin-order` or `timing-figures` |
| `make signoff-lp` | the low-power revision from a clean checkout: synthesis and layout on release 1.2's die and pins, power recovery, its checks, the whole sign-off, the timing figures and the crossing window (`SIGNOFF_ARGS=--record` or `--release`) |
| `make ci-revision`, `make handoff-lp`, `make handoff-check-lp` | the revision through placement with its checks, its reset and clock tests, unit proofs and short lock-step run; its hand-off views and their read-back |
| `make lockstep`, `make lockstep-short`, `make lockstep-case` | release 1.2's RTL and the revision side by side, every output port compared on every clock edge, and the comparison failing on a planted one-cycle difference |
| `make unit-proofs`, `make unit-proofs-case` | the changed units proved equal to release 1.2's units, and each proof failing on a planted off-by-one pointer |
| `make GRADE=lp power-recovery`, `make power-breakdown-lp-doc` | downsizing on slack on the routed revision, and the table of power by unit and class |
| `make GRADE=lp TARGET` | any other target in the revision, such as `place`, `path-classes`, `skew-report`, `timing-figures` or `crossing-window` |
| `make GRADE=sixmacro TARGET` | any target in the six-macro derivative, such as `synth`, `place`, `check-floorplan`, `path-classes`, `grt`, `gds` or `skew-report` |
| `make ci-sixmacro`, `make power-sixmacro`, `make power-breakdown-sixmacro` | the derivative's testbench and placement with its checks and early sign-off; sign-off's power check on its routed layout (`SIXMACRO_POWER_LAYOUT=recover` or `base`) and the table by unit and class |
| `make sixmacro-proofs`, `make sixmacro-proofs-case` | the flip-flop memory and the derivative's fine FFT proved equal to the SRAM wrapper and to release 4.0's, and each proof failing on its planted faults |
| `make lockstep-sixmacro`, `make lockstep-sixmacro-short`, `make lockstep-sixmacro-case` | release 4.0's RTL and the derivative side by side, every output port compared on every clock edge, and the comparison failing on planted differences |
| `make signoff-sixmacro`, `make handoff-sixmacro`, `make handoff-check-sixmacro` | the derivative from a clean checkout to power recovery, its checks and the whole sign-off; its hand-off views and their read-back with the abstract's pin order against release 1.2's |
| `make crossing-window`, `make crossing-window-case` | the clk_core and clk_cfg crossings of the timing figures held to the 0.17 ns window, and the check failing on the 100 MHz grade's layout before its crossing ECO (after `make signoff-100`) |
| `make help` | the full list |

`build/` holds every result and is never committed.
