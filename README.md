# Spadebill-SPEC

Spadebill-SPEC is a Doppler-tracking zoom spectrometer core for a single-dish spectral-line back end, on the sky130 high-density cell library at 90 MHz. It takes one complex 8-bit sample per clock, splits the 90 MHz band into 1,024 bins of 87.9 kHz with a 16-branch polyphase filter bank and two pipeline FFTs, moves each bin by an offset and slope that advance every spectrum, and integrates the power in double-buffered SRAM banks. Finished integrations leave as 32-bit frames on a valid/ready stream, and the host programs the core over AXI4-Lite. The block `spadebill` is flat, with about 38,000 standard cells and eight SRAM macros. It comes in two speed grades with one layout on one die and pin set: the 90 MHz grade and the 100 MHz grade `spadebill_100`, the same layout signed off at clk_core periods of 11.111 ns and 10.0 ns, the latter for a 100 MS/s downconverter. The area-reduced derivative `spadebill_compact` is the 90 MHz grade's function on an outline one fifth smaller, 2,809.68 x 1,468.80 um, with the same pin sides and order. The low-power revision `spadebill_lp` is the 90 MHz grade's function, cycle for cycle at every port in functional mode, on the same die, pins and abstract, with delay lines as circular buffers behind clock gates and rarely written registers gated. The six-macro derivative `spadebill_sixmacro` is the revision's function with two of the fine FFT's delay lines in flip-flop memories and six SRAM macros, on an outline of its own.

**The current layouts are built from RTL in which no reset changes a register between two edges of a clock that samples it from outside that reset** (specification, Resets). The readout FIFO's pointers are flushed on clock edges, with a request and acknowledge between its two sides, and `make reset-domains` checks the rule on the RTL of every grade. Releases 1.0 to 5.0 were built from the RTL before that mend and carry the fault that it removes, listed under Closed and open below. Every grade's layout was therefore made again, and the tables below give the figures of these layouts, each of which meets every target. The low-power revision's is release 4.0's routed layout with the mend brought in by a functional ECO. The 90 MHz grade is no longer release 1.2's layout (release 1.0's with two ECOs): `make signoff` builds the 100 MHz grade's layout and signs it off at 11.111 ns. None of the current layouts has been released.

<img src="doc/layout_100.png" alt="Routed layout of spadebill and spadebill_100, the 90 MHz and 100 MHz grades" width="400"> <img src="doc/layout_compact.png" alt="Routed layout of spadebill_compact, area-reduced derivative" width="392">

<img src="doc/layout_lp.png" alt="Routed layout of spadebill_lp, low-power revision" width="400"> <img src="doc/layout_sixmacro.png" alt="Routed layout of spadebill_sixmacro, six-macro derivative" width="384">

The pictures show the layout of the 90 MHz and 100 MHz grades (left), the area-reduced derivative (right) and, below, the low-power revision and the six-macro derivative at the same scale, with the spare clusters labelled; each is drawn from the final DEF by flow/picture.tcl (`make hold-picture GRADE=100`, `make compact-picture`, `make lp-picture`, `make sixmacro-picture`). The revision's word clusters show as the dense squares in the PFB and FFT area.

## Releases

Each release was signed off from a clean clone of its commit with an empty `build/`, and its run record in [runs/](runs/) gives its figures and checks. Every release carries the reset-domain fault of the readout FIFO (Closed and open).

| Release | Commit | Design | Final DEF MD5 | Rebuilt by |
|---|---|---|---|---|
| 1.0 | ada6ea7 | 90 MHz grade | f133a3c5... | `make signoff-1.0`, from its own sources (rtl/release_1_0/, design_1_0.json), at any commit |
| 1.1 | a43adc4 | 90 MHz grade, functional ECO of the lost-count fix on 1.0's layout | 6ce30409... | `make signoff-1.1` at commit 91c0409 |
| 1.2 | b7c85a9 | 90 MHz grade, metal-only ECO on 1.1 that puts the fix's nine flip-flops on the scan chains | d6f0cd06... | `make signoff` at commit 91c0409 |
| 2.0 | 1fe9d77 | 100 MHz grade `spadebill_100` | 1a1bb591... | `make signoff-100` at its commit |
| 3.0 | 1341743 | area-reduced derivative `spadebill_compact` | 706a63fa... | `make signoff-compact` at its commit |
| 4.0 | ccecd21 | low-power revision `spadebill_lp` | 96464226... | `make signoff-lp` at its commit |
| 5.0 | ad3818d | six-macro derivative `spadebill_sixmacro` | 593f4fad... | `make signoff-sixmacro` at its commit |

The ECOs of releases 1.1 and 1.2 patched the RTL of their day into release 1.0's layout. Their make files (flow/eco.mk, flow/metal_eco.mk, flow/mask_compare.mk) and the metal-only ECO's scripts (flow/metal_eco/) stay in the tree, but no target of the build or of continuous integration runs them: at later commits they would patch in RTL that the releases never had. Commit 91c0409 is the last at which they rebuild releases 1.1 and 1.2. The functional ECO's scripts (flow/eco/, scripts/eco_patch.py, scripts/eco_frozen.py) now also bring the readout FIFO's mend into release 4.0's layout for the low-power revision (flow/lp_mend.mk); what the revision's round adds to them is switched on by its make file alone.

The specification, the interface description and the review table are in [doc/](doc/). Run records are in [runs/](runs/). The synthesis, placement and routing, simulation and equivalence tools, with their versions and the step each one runs, are described in [tools/](tools/README.rst).

## Targets of the 90 MHz and 100 MHz grades

Every figure below is of the layout that both grades share: placement g100_place_04, route g100_route_05 and the crossing hold ECO g100_hold_eco_05, built at clk_core 10.0 ns with the flow of commit 89360ae (final DEF MD5 0cf36dac...). It was signed off at 11.111 ns as the 90 MHz grade (run signoff_07, `make signoff`) and at 10.0 ns as the 100 MHz grade (run g100_signoff_02, `make signoff-100`), each with `SIGNOFF_ARGS=--record`. Slack by clock, crossing and interface was read on sign-off's parasitics (`make timing-figures`, `make timing-figures-100`); the clock tree figures come from the skew report of the final layout. Run record "100 MHz and 90 MHz grades, layout of the mended FIFO and sign-off".

| Target (specification) | Limit | 90 MHz grade (signoff_07) | 100 MHz grade (g100_signoff_02) | State |
|---|---|---|---|---|
| Setup, every clock, both modes, ss 1.60 V 100 C | slack >= 0 | +1.949 ns (clk_core, `u_fft64.u_f1.read_data[0]` to `u_fft64.u_stage2.stage_im[5]`); clk_cfg +3.078, clk_rd +5.360 | +0.838 ns (clk_core); clk_cfg +2.522, clk_rd +4.249 | met |
| Hold, every clock, both modes, ss and ff 1.95 V -40 C | slack >= 0 | +0.068 ns (shift, ff); func at ff: clk_core +0.104, clk_cfg +0.107, clk_rd +0.111 | the same layout and hold | met |
| Macro arcs at 1.25x typical (ss), 0.8x (ff) | exact | `make check-views` | `make check-views` | met |
| Port budgets, func: samples and strobe 4.4 ns in, AXI 10/10 ns, readout 8 ns out and 7 ns in | slack >= 0 | setup at ss / hold at ff: samples +4.454/+0.104, AXI in +6.363/+0.107, AXI and irq out +9.547/+0.274, rd_ready +5.657/+0.209, readout out +5.865/+0.282, scan_in +4.493/+0.124 ns | samples +3.343/+0.104, AXI in +4.141/+0.107, AXI and irq out +7.325/+0.274, rd_ready +5.657/+0.209, readout out +5.865/+0.282, scan_in +3.382/+0.124 ns | met |
| Port budgets, shift: every port 10 ns on scan_clk | slack >= 0 | setup >= +24.087 ns, hold +0.068 ns | the same | met |
| clk_cfg edge-aligned with clk_core at the pins | window of +/-0.17 ns | hold at ff: clk_core to clk_cfg +0.377, clk_cfg to clk_core +0.189 ns, so clk_cfg may lag by 0.377 and lead by 0.189 ns | the same | met |
| clk_core insertion delay | <= 3.5 ns | 2.967 ns at ss, 1.122 ns at ff | the same | met |
| Skew among unscheduled flip-flops | <= 0.6 ns | 0.217 ns at ss, 0.120 ns at ff | the same | met |
| Scheduled offsets from plan, each corner | <= 0.15 ns | every group planned at zero, every member within 0.103 ns at ss (AE0r) and 0.114 ns at ff (AO1r) ([schedule](doc/skew_schedule_100.rst)) | the same | met |
| Hold buffers of standard-cell area | < 8% | 0.23% (268 cells, 1,117 um2) | the same | met |
| Die area, outline and pins of release 1.2 | <= 5,162,760 um2; pins as release 1.2 | 5,162,759 um2; `make pin-compare` on the placed and final DEF and the hand-off LEF: 188 pins and the die equal to release 1.2's table | the same | met |
| Full scan: every register on a chain | as stated | `make scan-check`: 7,640 flip-flops on 8 chains of 954 to 956 with 20 lockup latches, equal to the chain file, 60 unused spare flip-flops, no exceptions; the chains flush in simulation of the final netlist | the same | met |
| Spare clusters | 390 cells in 30 clusters | 390 cells in 30 clusters, not fixed ([spare cells](doc/spare_cells_100.rst)) | the same | met |
| Signals on met1 to met4, met5 power only | as stated | sign-off's routing check | the same | met |
| Static IR drop per rail, 6 mW per macro | <= 3% | 7.31 mV (0.41%); estimate | 8.06 mV (0.45%); estimate | met, estimate |
| Workload power at tt | none | 158.2 mW, of which the SRAMs 80.4 and the clock 17.4 mW; estimate | 171.6 mW, SRAMs 84.7, clock 19.5 mW; estimate | figure only |
| Sustained throughput | >= 90.0 and >= 100.0 MS/s | 90.001 MS/s (`workload`) | 100.000 MS/s (`workload` at `+period_ns=10.0`) | met |
| Standard cells, about 38,000 | estimate | 39,589 synthesized at 10 ns with four filter taps, 46,273 placed with the tree, repairs and spares | the same | met |
| Coverage of lines and branches | >= 90% | lines 99.15% (814 of 821), branches 98.56% | the same | met |
| Mutants, all and control | >= 85%, >= 70% | 100%, 95% (one control survivor, listed) | the same | met |
| DRC, LVS and antenna | clean | 0 (kit's KLayout deck, 236 rules, SRAMs as black boxes), LVS 0 opens and 0 shorts, antenna 0 | the same | met |
| Equivalence | proved | final netlist equal to the synthesized netlist with scan held off (sign-off equiv); to the RTL (sign-off rtl) every output, clock, reset and macro input and all but 727 of 23,471 compare points proved, those 727, in the Doppler unit's fraction product, on 64 random runs of 20,000 cycles without a difference | the same | met; 727 points by simulation |
| Reset domains | no crossing | `make reset-domains`: 0 of 488 registers read across reset domains | the same RTL | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, figures recorded | SIGNOFF PASS, 30 checks, figures recorded | met |

The hand-off views of both grades were made from this layout (`make handoff`, `make handoff-100`) and read back (`make handoff-check`, `make handoff-check-100`): every port of the five timing models within 5 ps of flat timing, and the abstract's 188 pins and size equal to release 1.2's.

## The area-reduced derivative

The derivative's current layout was placed and globally routed in run compact_route_13 from the RTL of the mended readout FIFO (commit fa5abb2, run record "Readout FIFO flushed on clock edges") and routed in run compact_route_23 with the flow of commit f72d686 (final DEF MD5 3586280e...). It was signed off in run compact_signoff_04 with `make signoff-compact SIGNOFF_ARGS=--record`: SIGNOFF PASS, 30 checks. Release 3.0 (route 12, signed off in run compact_signoff_02, final DEF MD5 706a63fa...) is the derivative's released layout, built from the RTL before the mend. Every figure below is of run compact_signoff_04, its skew report and its timing figures on sign-off's parasitics (`make GRADE=compact timing-figures`), unless the row names another run. A figure in brackets is the 90 MHz grade's on its current layout (run signoff_07), as the table of the 90 MHz and 100 MHz grades above gives it.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Die area | <= 4,130,000 um2 | 4,126,858 um2 (2,809.68 x 1,468.80 um, core 6,064 sites by 532 rows, 1.913:1), sign-off's goal | compact_signoff_04 | met |
| Outline figures (H5) | 60.2% +- 1 at 1.928:1 | 60.23% at 1.928:1 with the current netlist (`make GRADE=compact check-floorplan`), 60.21% at the freeze; fails the released grades' 48% at 1.6:1 | compact_trial_05, compact_route_13 | met |
| Global route | no overflow | none, after the share of met1 kept for pin access went from 0.45 to 0.40; with 0.45 one met1 edge at (2077, 980) um, beside the even bank's address nets, was over its adjusted capacity (run record "Derivative, revision and six-macro derivative on the mended FIFO") | compact_route_13 | met |
| Pins: release 1.2's sides, layers and order | as stated | 186 signal pins, west 37, east 38, north 111, on the placed and final DEF and the hand-off LEF (`make pin-order`); a swapped pair fails it | compact_route_13, compact_signoff_04 | met |
| Setup, every clock, both modes, ss | slack >= 0 | +0.668 ns, `u_fft16.u_twiddle.operand_re[2]` to `product_rr[29]` (+1.949) | compact_signoff_04 | met |
| Hold, every clock, both modes, ss and ff | slack >= 0 | +0.091 ns, shift at ff (+0.068) | compact_signoff_04 | met |
| clk_cfg alignment window (H1) | >= 0.17 ns each way | lag 0.345 ns, lead 0.332 ns, through the constraints, no ECO (`make crossing-window`) | compact_signoff_04 | met |
| clk_core insertion delay | <= 3.5 ns | 3.201 ns at ss (2.967), 1.228 ns at ff | compact_route_23 skew report | met |
| Skew among unscheduled flip-flops | <= 0.6 ns | 0.285 ns at ss, 0.162 ns at ff | compact_route_23 skew report | met |
| Scheduled offsets | <= 0.15 ns | every member within 0.129 ns at ss (F1w) and 0.118 ns at ff (AO1r) ([schedule](doc/skew_schedule_compact.rst)) | compact_route_23 skew report | met |
| Hold buffers | < 8% | 0.42% (295 cells) | compact_route_23 skew report | met |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's; 150 ps at tt | every item within its limit; clock slew at most 104.9 ps at tt | compact_signoff_04 | met |
| Full scan, spares | as stated | 8 chains of 954 to 956 (7,640 flip-flops), 16 lockup latches, scan check and its cases, shift and reset simulations of the final netlist pass; 390 spares in 30 clusters, none moved | compact_signoff_04 | met |
| Static IR drop per rail | <= 3% | VDD 8.32 mV (0.46%), VSS 8.06 mV (0.45%) with 106 feed points a net (7.31 mV with 130); estimate | compact_signoff_04 | met, estimate |
| Workload power at tt | none | 156.2 mW, SRAMs 80.4 mW, clock 17.0 mW (158.2 mW); estimate | compact_signoff_04 | figure only |
| Sustained throughput | >= 90.0 MS/s | 90.0009 MS/s | compact_signoff_04 | met |
| Reset domains | no crossing | `make reset-domains`: 0 registers listed on the RTL of every grade (0 of the 488 of design.json, which the derivative shares) | record "Readout FIFO flushed on clock edges" | met |
| DRC, LVS, antenna, routing | clean | 0, 0 opens and 0 shorts over 280,103 instances, 0, 0 | compact_signoff_04 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, figures recorded in runs/signoff.csv | compact_signoff_04 | met |

The hand-off views of this layout (`make handoff-compact`) were read back by `make handoff-check-compact`: every compared port of the five timing models lies within 4 ps of flat timing and the reset pins within 0.5 ps, against a tolerance of 20 ps, and the abstract has release 1.2's 186 signal pins on the same sides and layers and in the same order.

## The low-power revision

The revision's layout is release 4.0's routed layout with the readout FIFO's mend brought in by a functional ECO (run record "Low-power revision: the readout FIFO's mend as an ECO on release 4.0"). `make signoff-lp` builds release 4.0's layout by the flow of its commit ccecd21, holds its final DEF to the release's MD5 sum, patches in the changed registers' fan-in cones from the mended RTL's synthesized netlist, puts the 12 new flip-flops on the scan chains, takes out the 2 that the mend removes, moves the write pointer's 12 flip-flops to the free clock on a leaf buffer of their own and ties the 62 resets that the mend drops inactive, places only the new cells and routes only the nets whose pins changed. Every other cell, the clock tree included, stays where release 4.0 put it, which sign-off's frozen check holds against the release's DEF. The layout, run lp_mend_03 (final DEF 8b42d3e3...), was rebuilt identically by `make signoff-lp THREADS=4 SIGNOFF_ARGS=--record` from a clean clone of commit b31a76b with an empty build folder and an empty HOME (run lp_rebuild_01), and signed off there in run lp_signoff_05: SIGNOFF PASS, 31 checks. Every figure below is of run lp_signoff_05, its skew report and its timing figures on sign-off's parasitics (`make GRADE=lp timing-figures`), unless the row names another run. Release 1.2's figure follows in brackets where the two differ.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Workload power at tt | <= 145.0 mW | 141.10 mW: flip-flops 23.27, clock 14.36, combinational 23.08, SRAMs 80.38 mW (157.53 mW) ([table](doc/power_lp.rst)); release 4.0's layout before the mend gave 140.93 mW (lp_signoff_02); estimate | lp_signoff_05 | met, estimate |
| Outputs equal to release 1.2's at every port on every cycle, functional mode | as stated | lock-step run of the revision beside the 90 MHz grade's RTL, both with the mended FIFO, at commit 919bf8f (its RTL differs from the final one only in the text of an assertion): 8 seeds of 10,000,000 cycles with gaps, AXI traffic, stalls and 2,580 core, 1,196 register and 1,415 readout resets, no port differed and no FIFO assertion fired, and `make lockstep-case` fails; each changed unit proved equal to release 1.2's from reset with free inputs and gaps, and with resets on any cycle at every output of the register units and the PFB and at the valid outputs of the FFTs (`make unit-proofs`, 15 unbounded proofs), each proof failing on a planted off-by-one pointer | fifo_flush; lp_function | met |
| Locked testbench at 11.111 ns, coverage, mutants | pass; >= 90%; >= 85% and 70% | 17 of 17 runs; lines 99.17%, branches 98.59%; 29 of 30 (96.7%), control 19 of 20 (95.0%), the same control survivor as release 1.2 | lp_signoff_05 | met |
| Die, pins and abstract of release 1.2 | equal | 5,162,759 um2; `make pin-compare` on the final DEF: 188 pins and the die equal to release 1.2's; `make handoff-check-lp`: the LEF's 188 pins and macro size equal to release 1.2's table; sign-off's frozen check: ports, pins, pin order and outline of release 4.0 unchanged | lp_signoff_05 | met |
| Release 4.0's layout kept | placement, clock tree, met5 and via4 unchanged but for the patch | frozen check against release 4.0's final DEF: 0 changes outside its exceptions, which allow 1,205 removed cells in placement and 27 changes in the clock tree (12 new and 12 moved flip-flops, 2 removed and the new leaf buffer); the start's DEF had the release's MD5 sum (`make GRADE=lp lp-mend-start-check`, and its case refusing one moved cell) | lp_signoff_05 | met |
| Setup, every clock, both modes, ss | slack >= 0 | +0.366 ns with the clk_cfg window in the constraints (+0.888), `u_cfg_regs.scale[0]` to `u_fft16.u_stage2.stage_im[0]`; clk_core +0.374 ns without it, `u_accum.u_ae0.read_data[3]` to the macro's `din0[15]` | lp_signoff_05 | met |
| Hold, every clock, both modes, ss and ff | slack >= 0 | +0.058 ns, shift at ff (+0.076); func at ff: clk_core +0.098, clk_cfg +0.088, clk_rd +0.135 ns | lp_signoff_05 | met |
| clk_cfg alignment window | >= 0.17 ns each way | lag 0.277 ns, lead 0.344 ns through the constraints, no ECO (`make GRADE=lp crossing-window`) | lp_signoff_05 | met |
| clk_core insertion delay | <= 3.5 ns | 3.391 ns at ss (3.054), 1.262 ns at ff (1.170); mean register 3.194 ns at ss, release 4.0's tree ([schedule](doc/skew_schedule_lp.rst)) | lp_mend_03 skew report | met |
| Skew among unscheduled flip-flops | <= 0.6 ns | 0.323 ns at ss (0.167), 0.163 ns at ff; gated words -0.128 to +0.149 ns of the reference at ss | lp_mend_03 skew report | met |
| Scheduled offsets | <= 0.15 ns | every member within 0.110 ns at ss (AE1r) and 0.118 ns at ff (AE0r) | lp_mend_03 skew report | met |
| Hold buffers | < 8% | 0.41% (304 cells) | lp_mend_03 skew report | met |
| Power recovery after routing | setup at ss >= +0.3 ns, hold at ff > 0 | release 4.0's: 4,063 cells shrunk, -0.84 mW (lp_recover_05); the mend's 1,223 new cells (1,148 gates, 12 flip-flops, 12 tie cells, the leaf buffer and 50 repair buffers) keep synthesis's and repair's sizes | lp_recover_05, lp_mend_03 | met |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's; 150 ps at tt | every item within its limit; clock slew at most 128.4 ps at tt | lp_signoff_05 | met |
| Full scan, spares | as stated | 8 chains of 960 to 973 (7,702 flip-flops), 10 lockup latches: release 4.0's chains with the mend's flip-flops put in and taken out, each link checked in the layout (`make GRADE=lp lp-mend-scan-case` shows that check refusing bad chains); scan check with its cases, shift simulation and four-state reset check of the final netlist pass; release 4.0's 390 spares in 30 clusters, none moved or used | lp_signoff_05 | met |
| Static IR drop per rail | <= 3% | VDD 6.83 mV (0.38%), VSS 6.73 mV (0.37%) (7.39 and 7.33 mV); estimate | lp_signoff_05 | met, estimate |
| Sustained throughput | >= 90.0 MS/s | 90.001 MS/s | lp_signoff_05 | met |
| Standard cells | estimate | 37,093 in the synthesized netlist that sign-off reads, release 4.0's with the patch (37,784 in the mended RTL's own synthesis; 38,083), 7,702 flip-flops | lp_signoff_05 | met |
| DRC, LVS, antenna, routing | clean | 0; 0 opens and 0 shorts over 415,729 instances; 0; 0 | lp_signoff_05 | met |
| Equivalence | proved | final netlist equal to the synthesized netlist with scan held off (sign-off equiv, every output, register, clock, reset and macro input); to the RTL (sign-off rtl) every output, clock, reset and macro input and 6,984 of 7,710 registers' next states proved, the other 726 compare points, in the Doppler unit's fraction product, on 64 random runs of 20,000 cycles without a difference | lp_signoff_05 | met; 726 points by simulation |
| Reset domains | no crossing | `make reset-domains`: 0 registers listed on the RTL of every grade (0 of the revision's 625) | fifo_flush | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, figures recorded, from a clean clone | lp_signoff_05 | met |

The hand-off views of this layout (`make handoff-lp`, on the same build after the clone was moved to commit 970ea2d, which changes no step of the layout) were read back by `make handoff-check-lp`: every compared port of the five timing models lies within 7 ps of flat timing and the reset pins within 0.5 ps, against a tolerance of 20 ps, and the LEF's 188 pins and macro size equal release 1.2's table, with the comparison's failing cases refused.

## The six-macro derivative

The six-macro derivative `spadebill_sixmacro` is release 4.0's function with F3 and F4, the fine FFT's stage 3 and 4 delays of 128 and 64 words, built as flip-flop memories (`flop_memory`, rtl/sixmacro/), six SRAM macros, an outline of its own by the requirements' rule and a workload power goal of 135.0 mW. It is built by `make GRADE=sixmacro` in `build/grade_sixmacro` from design_sixmacro.json and signed off with signoff/spadebill_sixmacro.toml, and `make signoff-sixmacro` takes it from the RTL through its own checks and the whole sign-off. Its RTL and outline were frozen on the trial layout sixmacro_trial_12, whose clock tree is built in regions below the trunk. The current layout is route sixmacro_route_04 with power recovery sixmacro_recover_03 (final DEF MD5 4dcb2505...), built with the flow of commit 8fd8d15 from the RTL of the mended readout FIFO (commit fa5abb2, run record "Readout FIFO flushed on clock edges"). It was signed off in run sixmacro_signoff_03 (`make signoff-sixmacro SIGNOFF_ARGS=--record`) with nothing on the pending list. Release 5.0 (run sixmacro_recover_02, signed off in sixmacro_signoff_02) is the released layout, built before the mend. Every figure below is of the current layout unless its run says otherwise, and release 4.0's figure follows in brackets.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Outputs equal to release 4.0's at every port on every cycle, functional mode | as stated | lock-step run of both RTLs: 8 seeds of 10,000,000 cycles with gaps, AXI traffic and resets, F3's and F4's words started at random values, no port differed, and `make lockstep-sixmacro-case` fails on each planted difference. The full run was made at commit c868d05, on the RTL before the readout FIFO's mend. Continuous integration runs the short form and the case (`make lockstep-sixmacro-short`, `lockstep-sixmacro-case`) | record "Six-macro derivative, lock-step simulation against release 4.0" | met by simulation on the earlier RTL |
| Memory and fft64 proofs | proved | 9 proofs pass and 11 planted faults fail, at commit b11cc16. `flop_memory`, `fft64_sixmacro` and `fft64_lp` have not changed since, and continuous integration runs both targets | record "Six-macro derivative, proofs of the memories and the fine FFT" | met |
| Locked testbench at 11.111 ns, coverage, mutants | pass; >= 90%; >= 85% and 70% | 17 of 17 bench items with its 11 runs, 90.001 MS/s; lines 99.19 % (858 of 865), branches 98.62 % (357 of 362); mutants 29 of 30 (96.7 %), control 19 of 20 (95.0 %) | sixmacro_signoff_03 | met |
| Reset domains | no crossing | `make reset-domains`: 0 registers read across reset domains (RTL of every grade, 1,013 registers of the derivative judged) | record "Readout FIFO flushed on clock edges" | met |
| Standard cells, about 46,000 | estimate | 50,172 synthesized, 13,859 flip-flops, 635,474 um2 at the floorplan with scan twins (under 717,000). The outline was derived from the trial netlist's 49,111 cells and 629,729 um2 | sixmacro_signoff_03, sixmacro_place_01; sixmacro_trial_01 | met |
| Outline: 1.6:1 at 48 %, die <= 4,950,000 um2 | as stated | core 2,734.24 x 1,708.16 um (1.601), 48.15 % with the current netlist (48.03 % at the freeze), die 2,754.48 x 1,729.92 um = 4,765,030 um2 (5,162,759), derived from the trial netlist and frozen | sixmacro_trial_01, 12; sixmacro_place_01 | met |
| Workload power at tt | <= 135.0 mW; 132.0 mW at the trial | 130.18 mW: flip-flops 24.22, clock gates and buffers 17.44, combinational and physical 27.07, SRAMs 61.44 mW (140.93); 130.29 mW on the trial layout before power recovery ([table](doc/power_sixmacro.rst)); estimate | sixmacro_signoff_03; sixmacro_trial_12 | met, estimate |
| Setup at ss after power recovery | >= +0.3 ns | +0.532 ns on sign-off's parasitics. The recovery resized 5,236 cells, taking setup from +0.652 to +0.555 ns on its own timing | sixmacro_recover_03, sixmacro_signoff_03 | met |
| Setup and hold, every clock, both modes | slack >= 0 | +0.532 ns and +0.094 ns (+0.366 and +0.056), with the clk_cfg window in the constraints | sixmacro_signoff_03 | met |
| Global route at the memory slots | no overflow | 0; detailed routing 0 violations | sixmacro_route_04 | met |
| Read data captured within 50 um of dout1 | <= 50 um | within 33.8 um (45 floorplan checks) | sixmacro_place_01 | met |
| clk_core insertion delay | <= 3.45 ns at the trial, 3.5 ns | 3.347 ns at ss (3.391), 1.228 ns at ff; mean register 3.216 ns (3.188); the memory words' latest before the other registers' latest; 3.397 ns on the trial layout | sixmacro_recover_03 skew report | met |
| Skew among unscheduled flip-flops; scheduled offsets | <= 0.6 ns; within 0.15 ns at ss and ff | 0.345 ns at ss, 0.130 ns at ff; memory words -0.098 to +0.121 ns of the reference; every member within 0.123 ns of its plan at ss and 0.105 ns at ff, the farthest in AO1r ([schedule](doc/skew_schedule_sixmacro.rst)) | sixmacro_recover_03 skew report | met |
| Hold buffers | < 8 % of standard-cell area | 0.17 % (206 cells, 1,203.7 um2) | sixmacro_recover_03 skew report | met |
| Scan: eight chains within 10 %, scan check, shift and reset simulation | as stated | 1,731 to 1,734 flip-flops (13,859), 14 lockup latches; scan check with its cases, shift simulation and reset simulation of the final netlist pass | sixmacro_signoff_03 | met |
| clk_cfg window | >= 0.17 ns each way | clk_cfg may lag by 0.342 ns and lead by 0.278 ns, without an ECO | sixmacro_signoff_03 | met |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's; 150 ps at tt | every item within its limit; clock slew at most 128.3 ps at tt | sixmacro_signoff_03 | met |
| IR drop | <= 3 % a rail | VDD 5.84 mV (0.32 %), VSS 5.70 mV (0.32 %), both at AO0; estimate | sixmacro_signoff_03 | met |
| DRC, LVS, antenna, routing | clean | 0; 0 opens and 0 shorts over 423,691 instances; 0; 0 | sixmacro_signoff_03 | met |
| Whole sign-off | SIGNOFF PASS | 30 checks passed, figures recorded in runs/signoff.csv | sixmacro_signoff_03 | met |

The [layout picture](doc/layout_sixmacro.png) shows the current layout with its spare clusters, and the [power table](doc/power_sixmacro.rst) splits its power by unit and class. The hand-off views of this layout (`make handoff-sixmacro`) were read back by `make handoff-check-sixmacro`: every compared port of the five timing models lies within 4 ps of flat timing, and the abstract has release 1.2's 186 signal pins on the same sides and layers and in the same order. The integration notes' section "Six-macro derivative" covers the outline and [pin positions](doc/pins_sixmacro.rst), the six macros, power and IR, clocks and window, what differs in the timing models and the scan chains. Its [spare cells](doc/spare_cells_sixmacro.rst) are fixed where their list puts them. The run record "Six-macro derivative, final layout and sign-off" gives the tables of release 5.0's layout.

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

The [integration notes](doc/integration.rst) cover pins, the abstract, clocks, budgets, resets, scan, power and how to read each view, what differs in the 100 MHz grade, the area-reduced derivative's outline, pin positions ([pin spans](doc/pins_compact.rst)), grid, power, clocks, window and timing, the low-power revision as a drop-in for release 1.2 (power and IR, clocks and window, what differs in the timing models, scan), and the six-macro derivative (outline and [pin spans](doc/pins_sixmacro.rst), macros, power and IR, clocks and window, timing models, scan chains). The skew schedules of the [90 MHz and 100 MHz grades](doc/skew_schedule_100.rst), whose current layout is one, the [derivative](doc/skew_schedule_compact.rst), the [low-power revision](doc/skew_schedule_lp.rst) and the [six-macro derivative](doc/skew_schedule_sixmacro.rst) table the planned and realized offset of every group at ss and ff, and the power tables of the [revision](doc/power_lp.rst) and the [six-macro derivative](doc/power_sixmacro.rst) split power by unit and class.

## Closed and open

The 90 MHz and 100 MHz grades, the area-reduced derivative and the six-macro derivative were laid out again on the mended RTL, and the low-power revision's layout is release 4.0's with the mend brought in by a functional ECO. Each layout passes the whole sign-off and its skew report, and each was rebuilt from a clean clone with an empty build folder and came out identical: the 90 MHz and 100 MHz grades' at commit f72d686 (`make GRADE=100 grade-layout`, final DEF 0cf36dac...), the area-reduced and six-macro derivatives' at commit 120489a (final DEF 3586280e... and 4dcb2505...), and the revision's at commit b31a76b (`make signoff-lp`, final DEF 8b42d3e3..., signed off in that build). None of the new layouts has been released. These weaknesses remain open:

* The low-power revision's clock tree is release 4.0's. A tree built for the mended RTL from its own placement missed the insertion delay (3.784 ns at ss in run lp_recover_06, 3.580 ns and a skew of 0.624 ns in run lp_route_10, over 3.5 and 0.6 ns; run record "Derivative, revision and six-macro derivative on the mended FIFO"), so a later change of the revision's RTL must again come in as an ECO on this layout or with a tree that meets the insertion delay. Building the layout needs release 4.0's commit in the clone's history, which a shallow clone lacks, and the ECO round is repeatable only at its fixed thread count of 8.

* Releases 1.0 to 5.0 carry a reset-domain fault of the readout FIFO. Its pointer reset (the AND of `rst_core_n` and `rst_rd_n`) cleared the free count, the drained flag, both pointers and their synchronizers between clock edges, while the dump, the output stage and the frame-taken toggle, in other reset domains, sampled them. A readout reset near a clk_core edge could make the dump skip words of a buffer that it then left unzeroed, so that a later frame from that buffer carried stale sums; a core reset near a clk_rd edge could corrupt the presented word or end a cut frame without its abort word; a readout reset just before a clk_rd edge could count an untaken frame as delivered. `make reset-domains` lists 44 registers of release 1.0's sources. Release 1.0 keeps its sources and its MD5 sum: at commit 8fd8d15, `make signoff-1.0` from a clean clone rebuilt its final DEF at f133a3c5.... The current layouts are built from the mended RTL (run record "Readout FIFO flushed on clock edges").
* No proof covers the FIFO's flush handshake. Its order of events is reasoned from the RTL, and the bench's reset runs, the lock-step runs with their random and short resets and two assertions on the pointers exercise it; a zero-delay simulation orders a reset before or after each edge and cannot show a race at an edge. The reset-domain check is structural and takes a register without a reset to be unused after its own domain's reset, which it does not verify.
* After `rst_core_n` the read side can still load one word from the FIFO at the first clk_rd edge after the assertion, before its registered flush level rises; it then keeps that word and closes the frame with the abort word (specification, Resets). The testbench's core-reset cases hold `rd_ready` low at the reset, so none takes such a word.
* The revision's ECO copies the changed registers' fan-in cones whole (1,148 gates, with the FIFO's storage read multiplexer and the lost count's incrementer) in place of reusing the release's gates, and the mend's cells keep synthesis's and repair's sizes, with no power recovery; the layout draws 0.17 mW more than release 4.0's. Which registers change was found on random patterns and by which registers read new ones; sign-off's proofs then hold the result to the RTL.
* Sign-off's RTL check of every grade leaves about 730 compare points of the Doppler unit's fraction product (726 of 23,657 in the revision, 727 of 23,471 in the 90 MHz and 100 MHz grades) unproved and judges them on 64 random runs of 20,000 cycles, which found no difference; the rest of each final netlist is proved equal to the RTL, and the whole of it to the synthesized netlist.
* The low-power revision's equality with the 90 MHz grade at the ports rests on the lock-step simulation, which covers what its stimulus reaches, and on the unit proofs; no proof covers the whole block. After a core reset in mid-spectrum, the FFT units' data outputs differ while their `out_valid` is low, which the unit proofs exclude and `make unit-proof-differences` shows; the proofs model the clock gates as enables, the asynchronous reset as acting within the cycle and the SRAMs by their pins.
* Every power figure here is an estimate that leaves out glitch power, and rests with IR drop on the SRAMs' typical-only Liberty and the specification's 6 mW a macro. The revision's read multiplexers of the circular lines switch once a step, and their glitches are not counted.
* The skew report's class of other gated registers follows the cells of the tree, not the design, and the report judges clock arrivals but not slew; sign-off's electrical and clocks checks judge slew.
* The clock trees of the derivative, the revision and the six-macro derivative are built by scripts tuned on one placement each. On the placements of the mended RTL their global routes overflowed by one to three tracks, and the trims of the derivative and the six-macro derivative needed new rules before their skew schedules were met (run record "Derivative, revision and six-macro derivative on the mended FIFO"). A small change of placement can undo either again.
* The six-macro derivative's `flop_memory` is built and proved for 128 and 64 words only; it needs `WORDS` to be a power of two of at least 32, and no assertion in the RTL says so. The proofs' own limits are listed in the run record "Six-macro derivative, function".
* Power recovery times the SRAM pins without sign-off's derate of their typical view, so in the six-macro derivative it holds 0.55 ns of setup at ss to keep sign-off's +0.3 ns.
* In the 100 MHz grade the sustained throughput is exactly the goal of 100.0 MS/s, which one sample a cycle gives and no design can exceed. Its clock tree is built without the tree builder's look at the data paths, and three clk_core to clk_cfg crossings take a delay cell each from a scripted ECO on the routed layout (run g100_hold_eco_05), since the flow's own hold repair keeps 0.1 ns on every path and does not reserve the alignment window. Its spares are not fixed, and the legalisations after the tree and global routing move some of them; its spare-cell document gives the final places.
* A control mutant survives: `u_doppler.product_valid` with its reset removed. No test can kill it, because the register is loaded with 0 from `bin_valid` on the clk_core edges that the reset synchronizer needs before release. The argument is finding D2 of the [review table](doc/design_review.rst).
* The scan shift simulation of the final netlist runs without cell delays, in the event-driven four-state simulator, so it shows that the chains connect and shift, not that they shift at speed. Shift timing rests on static timing in shift mode. The scan check proves that every register shifts in shift mode, not which stuck-at faults a capture pattern would detect. The 60 spare flip-flops are on no scan chain until a fix uses them.
* DRC treats the SRAMs as black boxes and does not check density.
* The timing models' recovery arcs at the reset pins are written without the block's clock latency, as the constraints bound them. If the chip times the reset pins with the block's clock latency counted, the arcs are pessimistic by that latency.
* Release 1.0's sign-off configuration runs today's testbench, less the `lost_window` run, rather than the testbench of commit ada6ea7. The bench expects exact lost counts after every readout reset; release 1.0 passes every other run of it. Continuous integration runs those ten runs on release 1.0's sources (`make bench-1.0`), but not coverage or mutants, which it runs on the current 90 MHz grade's sources alone; how many one-line faults of release 1.0's own readout units the runs catch has not been measured (run record "Testbench on release 1.0's sources").
* The self-contained constraints of the hand-off time setup at ss and hold at ff exactly. At other corners their port delays are off by the change in clock arrival.
* The crossing window's failing case (`make crossing-window-case`) names the 100 MHz grade's layout before the ECO of release 2.0, and was not run on the current layout.

## Building and testing

You need the machine's installed tools: the sky130 kit and OpenROAD-flow-scripts, Verilator, OpenROAD and KLayout, the four tools named in tools/, and the `signoff` command, which is the project's sign-off and judges every check of the block. Only `SIGNOFF PASS` from `signoff run signoff/spadebill.toml` signs the 90 MHz grade off, from `signoff run signoff/spadebill_100.toml` the 100 MHz grade, from `signoff run signoff/spadebill_compact.toml` the area-reduced derivative, from `signoff run signoff/spadebill_lp.toml` the low-power revision, and from `signoff run signoff/spadebill_sixmacro.toml` the six-macro derivative. The revision's unit proofs also need SymbiYosys with the Yices and Z3 solvers.

The test command, which continuous integration runs, is:

    make ci

It runs its parts four at a time (ci.mk), each with its own log in `build/ci-logs/` and a PASS or FAIL line, keeping in order only the parts that share a build folder or a results file. For the 90 MHz grade's RTL it checks the macro timing views and the reference model, runs the testbench with coverage and mutants through sign-off, checks the RTL of every grade for reset-domain crossings (`make reset-domains`) and shows that check listing the FIFO's former asynchronous pointer resets (`make reset-domains-case`), and shows the assertions of the frame-taken crossing and of the FIFO's pointers failing on planted faults. It runs the testbench through sign-off on release 1.0's own sources (`make bench-1.0`), whose readout units no other run takes, and shows the testbench failing on those sources with the abort word owed for ever and passing the same run on them as they stand (`make bench-1.0-case`). It takes release 1.0's layout flow through placement with its checks (constraints, macros, supplies, floorplan and scan targets, the scan check against the chain file, scan shift and reset simulations), proves the placed netlist equal to its RTL and runs the early sign-off on it with release 1.0's configuration. `make ci-100` takes the 100 MHz grade, whose layout both speed grades share, through its testbench at `+period_ns=10.0`, synthesis and placement at 10 ns with the placed, spare, floorplan, pin, path-class and scan checks and their failing cases, and its early sign-off, whose sdc check holds every bound to 10.0 ns. `make ci-compact` does the same for the area-reduced derivative on its own outline, with the floorplan check failing on the other grades' outline targets. For the low-power revision it runs its testbench, placement with its checks, its four-state reset check and capture-mode clock test, the unit proofs against the 90 MHz grade's units (`make unit-proofs`), the searches that find the expected difference after a later reset (`make unit-proof-differences`), the planted pointer faults (`make unit-proofs-case`) and the short lock-step run with its failing case. For the six-macro derivative it runs `make ci-sixmacro` (its testbench, placement with its checks and failing cases, and early sign-off), `make sixmacro-proofs sixmacro-proofs-case` and `make lockstep-sixmacro-short lockstep-sixmacro-case`. Run by .ci/run from a clean clone of commit bf899ba with an empty home folder, `make ci` passed its 21 parts in 1,237 s on this machine. Two checks need a routed layout and stay out of `make ci`: the crossing window's failing case, which names the 100 MHz grade's layout before the ECO of release 2.0 and runs at that release's commit, and the crossing windows of the derivative, the revision and the six-macro derivative, which their `make signoff-*` targets run after sign-off.

RTL freeze was declared at commit c2a0b3f, and the outline derived from that netlist is kept from then on. An RTL change after freeze needs a reason from a report, a review or a failing test, written in its commit. The lost-count fix of release 1.1 and the scan fix of release 1.2 reached the layout as ECOs on the released route. The FIFO's mend changed shared RTL of every grade, and each grade was laid out again (run record "Readout FIFO flushed on clock edges"). The release-1.0 sources of the changed files stay in rtl/release_1_0/ with their own source list.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `make counts` | synthesis, cell count and area (`PFB_TAPS=3..6`) |
| `make place`, `make place-checks`, `make check-floorplan` | floorplan, power grid, scan and placement of release 1.0's layout, and their checks (`GRADE=100` for the layout of the two speed grades) |
| `make gds skew-report` | clock trees, routing, fill, GDS and the skew schedule report of release 1.0's layout |
| `make bench` | the testbench through sign-off |
| `make bench-1.0`, `make bench-1.0-case` | the testbench through sign-off on release 1.0's own sources, and the testbench failing on them with the readout FIFO's clear of the owed abort word taken out |
| `make signoff` | the 90 MHz grade from a clean checkout: the 100 MHz grade's layout with its checks (as `make signoff-100` builds it), signed off at clk_core 11.111 ns (`SIGNOFF_ARGS=--record` or `--release`) |
| `make metal-eco`, `make metal-start-check` | at commit 91c0409: the metal-only ECO of release 1.2 on the routed release 1.1 to GDS and the skew report, and the check that its start is release 1.1 |
| `make scan-check`, `make scan-check-case` | every register of the final netlist judged against the scan chains and the chain file, and the check refusing bad netlists |
| `make mask-compare`, `make mask-compare-case` | at commit 91c0409: release 1.2's GDS against release 1.1's, layer by layer, and the comparison refusing a moved cell |
| `make eco`, `make eco-equivalence`, `make eco-frozen-check` | at commit 91c0409: the functional ECO of release 1.1 on the routed release 1.0 to GDS and the skew report, its equivalence proofs, and the check of the frozen-layout exceptions |
| `make signoff-1.0` | release 1.0 as released, from its own sources: its layout, whose final DEF must keep the release's MD5 sum, and its sign-off (`make signoff-1.1` rebuilds release 1.1 at commit 91c0409) |
| `make timing-figures` | worst slack by clock, crossing and interface in each mode at ss and ff, of the 90 MHz grade |
| `make handoff`, `make handoff-check` | the 90 MHz grade's hand-off views in `build/handoff`, and their read-back |
| `make skew-schedule` | at commit 91c0409: release 1.2's skew schedule table from its skew report |
| `make signoff-100` | the 100 MHz grade from a clean checkout: synthesis and layout at 10 ns, the crossing hold ECO, the project's checks and the whole sign-off (`SIGNOFF_ARGS=--record` or `--release`) |
| `make handoff-100`, `make handoff-check-100` | the 100 MHz grade's hand-off views in `build/grade_100/handoff`, their read-back, and its abstract against release 1.2's pins |
| `make GRADE=100 TARGET` | any other target in the 100 MHz grade, such as `place`, `path-classes`, `hold-eco`, `pin-compare` or `timing-figures` |
| `make skew-schedule-100`, `make timing-figures-100` | the grade's skew schedule table and timing figures |
| `make signoff-compact` | the area-reduced derivative from a clean checkout: synthesis and layout on its own outline, its checks, the whole sign-off and the crossing window (`SIGNOFF_ARGS=--record` or `--release`) |
| `make ci-compact`, `make handoff-compact`, `make handoff-check-compact` | the derivative through placement with its checks, and its hand-off views and their read-back |
| `make GRADE=compact TARGET` | any other target in the derivative, such as `place`, `band-density`, `congestion-map`, `path-classes`, `pin-order` or `timing-figures` |
| `make signoff-lp` | the low-power revision from a clean checkout: synthesis, release 4.0's layout built at its commit and checked against its MD5 sum, the functional ECO of the readout FIFO's mend on it to GDS, the skew report, the frozen-exception and chain-link checks with their cases, its other checks, the whole sign-off, the timing figures and the crossing window (`SIGNOFF_ARGS=--record` or `--release`) |
| `make ci-revision`, `make handoff-lp`, `make handoff-check-lp` | the revision through placement with its checks, its reset and clock tests, unit proofs and short lock-step run; its hand-off views and their read-back |
| `make lockstep`, `make lockstep-short`, `make lockstep-case` | the 90 MHz grade's RTL and the revision side by side, every output port compared on every clock edge, and the comparison failing on a planted one-cycle difference |
| `make unit-proofs`, `make unit-proofs-case` | the changed units proved equal to the 90 MHz grade's units, and each proof failing on a planted off-by-one pointer |
| `make GRADE=lp lp-release-layout`, `make GRADE=lp lp-mend`, `make GRADE=lp lp-mend-skew-report` | release 4.0's layout by the flow of its commit; the ECO round on it to GDS with the patched synthesized netlist; the skew report of the result |
| `make GRADE=lp lp-mend-frozen-check`, `make GRADE=lp lp-mend-frozen-check-case`, `make GRADE=lp lp-mend-scan-case`, `make GRADE=lp lp-mend-start-check-case` | the frozen exceptions against the round's cell list and the comparison refusing a file with one name left out, the chain-link check refusing bad chains, and the start check refusing a start with one cell moved |
| `make GRADE=lp power-recovery`, `make power-breakdown-lp-doc` | downsizing on slack on a layout of the revision routed from its own placement (release 4.0's layout was made so at its commit), and the table of power by unit and class |
| `make GRADE=lp TARGET` | any other target in the revision, such as `place`, `path-classes`, `skew-report`, `timing-figures` or `crossing-window` |
| `make GRADE=sixmacro TARGET` | any target in the six-macro derivative, such as `synth`, `place`, `check-floorplan`, `path-classes`, `grt`, `gds` or `skew-report` |
| `make ci-sixmacro`, `make power-sixmacro`, `make power-breakdown-sixmacro` | the derivative's testbench and placement with its checks and early sign-off; sign-off's power check on its routed layout (`SIXMACRO_POWER_LAYOUT=recover` or `base`) and the table by unit and class |
| `make sixmacro-proofs`, `make sixmacro-proofs-case` | the flip-flop memory and the derivative's fine FFT proved equal to the SRAM wrapper and to release 4.0's, and each proof failing on its planted faults |
| `make lockstep-sixmacro`, `make lockstep-sixmacro-short`, `make lockstep-sixmacro-case` | release 4.0's RTL and the derivative side by side, every output port compared on every clock edge, and the comparison failing on planted differences |
| `make signoff-sixmacro`, `make handoff-sixmacro`, `make handoff-check-sixmacro` | the derivative from a clean checkout to power recovery, its checks and the whole sign-off; its hand-off views and their read-back with the abstract's pin order against release 1.2's |
| `make crossing-window`, `make crossing-window-case` | the clk_core and clk_cfg crossings of the timing figures held to the 0.17 ns window, and the check failing on the 100 MHz grade's layout before its crossing ECO (after `make signoff-100`) |
| `make reset-domains`, `make reset-domains-case` | the reset-domain check of the RTL of every grade, and the check listing the registers that sampled the FIFO's former asynchronous pointer resets |
| `make frame-taken-case`, `make fifo-assertions-case` | the frame-taken and FIFO pointer assertions firing on planted faults, and the RTL as it stands passing the same run |
| `make help` | the full list |

`build/` holds every result and is never committed.
