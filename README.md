# Spadebill-SPEC

Spadebill-SPEC is a Doppler-tracking zoom spectrometer core for a single-dish spectral-line back end, on the sky130 high-density cell library at 90 MHz. It takes one complex 8-bit sample per clock, splits the 90 MHz band into 1,024 bins of 87.9 kHz with a 16-branch polyphase filter bank and two pipeline FFTs, moves each bin by an offset and slope that advance every spectrum, and integrates the power in double-buffered SRAM banks. Finished integrations leave as 32-bit frames on a valid/ready stream, and the host programs the core over AXI4-Lite. The block `spadebill` is flat, with about 38,000 standard cells and eight SRAM macros.

<img src="doc/layout.png" alt="Routed layout of spadebill" width="480">

**Release 1.0 is commit ada6ea7.** Built from a clean clone of that commit with an empty `build/`, it gave SIGNOFF PASS under the release bars (`signoff run signoff/spadebill.toml --release`, nothing open), and its hand-off views passed `make handoff-check` (run record "Release 1.0" in [runs/](runs/)). The release build repeated run signoff_03 exactly, so the figures below hold for the release.

The specification, the interface description and the review table are in [doc/](doc/). Run records are in [runs/](runs/). The synthesis, placement and routing, simulation and equivalence tools, with their versions and the step each one runs, are described in [tools/](tools/README.rst).

## Targets

Every figure below comes from run signoff_03, a rebuild of commit c2949ed from a clean checkout and an empty `build/` that gave SIGNOFF PASS in both modes at all three corners (RTL frozen at c2a0b3f; layout identical to that of runs route_06 and signoff_02). Slack by clock, crossing and interface was read on that layout with sign-off's parasitics by `make timing-figures`. The run record, runs/signoff_03.rst, has the full tables.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, every clock, both modes, ss 1.60 V 100 C | slack >= 0 | +0.888 ns worst (clk_core, func, ss: `u_fft16.u_twiddle.operand_re[0]` to `product_ri[29]`); clk_cfg +2.819, clk_rd +5.319, scan_clk +5.319 at ss | signoff_03, c2949ed | closed |
| Hold, every clock, both modes, ss and ff 1.95 V -40 C | slack >= 0 | +0.076 ns worst (scan_clk, shift, ff: `smp_q[0]` to `u_pfb.sample_q[0]`); func at ff: clk_core +0.119, clk_cfg +0.135, clk_rd +0.147 | signoff_03, c2949ed | closed |
| Macro arcs at 1.25x typical (ss), 0.8x (ff) | exact | 44 tables, 332 values at exactly the scale in each of the four views (`make check-views`) | signoff_03 build, c2949ed | closed |
| Port budgets, func: samples and strobe 4.4 ns in, AXI 10/10 ns, readout 8 ns out and 7 ns in | slack >= 0 | worst setup/hold at ss and ff: samples +3.754/+0.133, AXI in +6.413/+0.135, AXI out +9.732/+0.263, rd_ready +5.612/+0.185, readout out +6.130/+0.276, scan_in +3.906/+0.148 ns | signoff_03, c2949ed | closed |
| Port budgets, shift: every port 10 ns on scan_clk | slack >= 0 | setup >= +24.150 ns, hold +0.076 ns | signoff_03, c2949ed | closed |
| Port-register skew | 0.5 ns (clk_cfg 0.667, scan_clk 1.2) | clk_core 0.077, clk_cfg 0.068, clk_rd 0.007, scan_clk 0.133 ns, worst corner each | signoff_03, c2949ed | closed |
| clk_cfg edge-aligned with clk_core at the pins | timed together | crossings: setup +1.069, hold +0.550 at ss; hold +0.174 and +0.170 at ff, so the two may be +/-0.17 ns apart | signoff_03, c2949ed | closed |
| clk_core insertion delay | <= 3.5 ns | 3.038 ns at ss, 1.154 ns at ff | signoff_03 skew report, c2949ed | closed |
| Skew among unscheduled flip-flops | <= 0.6 ns | 0.173 ns at ss, 0.091 ns at ff | signoff_03 skew report | closed |
| Scheduled offsets from plan, each corner | <= 0.15 ns | every member within 0.079 ns at ss and 0.109 ns at ff | signoff_03 skew report | closed |
| Hold buffers of standard-cell area | < 8% | 0.09% (81 cells, 430 um2) | signoff_03 skew report | closed |
| Die area (frozen outline) | <= 5,162,760 um2 | 5,162,759 um2 (2,867.18 x 1,800.64 um) | signoff_03, c2949ed | closed |
| Pin sides: samples west, readout east, AXI and strobe north | as stated | `make check-floorplan` passes | signoff_03 build | closed |
| Signals on met1 to met4, met5 power only | as stated | 0 nets above met4, 0 supply nets above met5 | signoff_03 | closed |
| Static IR drop per rail, 6 mW per macro | <= 3% | VDD 7.38 mV (0.41%), VSS 7.33 mV (0.41%), beside a clock buffer at (1285.7, 813.3) um; estimate | signoff_03 | closed, estimate |
| Workload power at tt | none | 157.5 mW, 87.5 mA a rail; estimate | signoff_03 | figure only |
| Sustained throughput | >= 90.0 MS/s | 90.001 MS/s (`workload`) | signoff_03 bench | closed |
| Standard cells, about 38,000 | estimate | 38,302 with four filter taps | signoff_03 synthesis | closed |
| Coverage of lines and branches | >= 90% | lines 99.11% (783 of 790), branches 98.51% (331 of 336) | signoff_03 | closed |
| Mutants, all and control | >= 85%, >= 70% | 100% (30 of 30), 95% (19 of 20) | signoff_03 | closed, one survivor listed |
| DRC, LVS and antenna | clean | DRC 0 (kit's KLayout deck sky130A_mr.drc, 236 rules, SRAMs as black boxes), LVS 0 opens and 0 shorts over 414,665 instances (layout extracted by Magic with the kit's rules), antenna 0 nets (the open tool's antenna check on the routed wires) | signoff_03 | closed |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | signoff_03, c2949ed | closed |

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

The [integration notes](doc/integration.rst) cover pins, the abstract, clocks, budgets, resets, scan, power and how to read each view. The [skew schedule](doc/skew_schedule.rst) tables the planned and realized offset of every group at ss and ff.

## Closed and open

Every target above is met, and sign-off passes with nothing on the pending list. These weaknesses remain open:

* A control mutant survives: `u_doppler.product_valid` with its reset removed. No test can kill it, because the register is loaded with 0 from `bin_valid` on the clk_core edges that the reset synchronizer needs before release. The argument is finding D2 of the [review table](doc/design_review.rst).
* A frame whose last word was read within about three clk_core cycles before a readout reset can still be counted in `LOST_COUNT`, because the write side sees the read through the pointer synchronizer. This is specified, and no test drives a reset into that window (finding D1).
* The scan shift simulation of the final netlist runs without delays, so it shows that the chains connect and shift, not that they shift at speed. Shift timing rests on static timing in shift mode.
* Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's 6 mW a macro, so both are estimates.
* DRC treats the SRAMs as black boxes and does not check density.
* The timing models of the release-1.0 views read 0.57 to 4.19 ns more slack than flat timing at the three reset pins, because the model writer took the block's clock latency off their recovery arcs, which the constraints bound without it. `make handoff` now writes those arcs without the latency, and `make handoff-check` holds the reset pins to the same 20 ps as every other port. On the release-1.0 layout at commit ef26fe2, the five models made this way agree with flat timing within 0.01 ps at the reset pins and 4 ps at every other port, and the release-1.0 models fail the read-back at the reset pins. The release-1.0 views themselves were not rebuilt.
* The self-contained constraints of the hand-off time setup at ss and hold at ff exactly. At other corners their port delays are off by the change in clock arrival.

## Building and testing

You need the machine's installed tools: the sky130 kit and OpenROAD-flow-scripts, Verilator, OpenROAD and KLayout, the four tools named in tools/, and the `signoff` command, which is the project's sign-off and judges every check of the block. Only `SIGNOFF PASS` from `signoff run signoff/spadebill.toml` signs the block off.

The test command, which continuous integration runs, is:

    make ci

It checks the macro timing views and the reference model, runs the testbench with its mutants through sign-off, synthesizes the design, runs the layout flow through placement with its checks (constraints, macros, supplies, floorplan and scan targets, scan shift and reset simulations), proves the placed netlist equal to the RTL, and runs the early sign-off on the placed design.

RTL freeze was declared at commit c2a0b3f, and the outline derived from that netlist is kept from then on. An RTL change after freeze needs a reason from a report, a review or a failing test, written in its commit.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `make counts` | synthesis, cell count and area (`PFB_TAPS=3..6`) |
| `make place`, `make place-checks`, `make check-floorplan` | floorplan, power grid, scan and placement, and their checks |
| `make gds skew-report` | clock trees, routing, fill, GDS and the skew schedule report |
| `make bench` | the testbench through sign-off |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off (`SIGNOFF_ARGS=--record`) |
| `make timing-figures` | worst slack by clock, crossing and interface in each mode at ss and ff |
| `make handoff`, `make handoff-check` | the hand-off views, and their read-back |
| `make skew-schedule` | the skew schedule table from the skew report |
| `make help` | the full list |

`build/` holds every result and is never committed.
