# Spadebill-SPEC

Spadebill-SPEC is a Doppler-tracking zoom spectrometer core for a single-dish spectral-line back end, on the sky130 high-density cell library at 90 MHz. It takes one complex 8-bit sample per clock, splits the 90 MHz band into 1,024 bins of 87.9 kHz with a 16-branch polyphase filter bank and two pipeline FFTs, moves each bin by an offset and slope that advance every spectrum, and integrates the power in double-buffered SRAM banks. Finished integrations leave as 32-bit frames on a valid/ready stream, and the host programs the core over AXI4-Lite. The block `spadebill` is flat, with about 38,000 standard cells and eight SRAM macros.

<img src="doc/layout.png" alt="Routed layout of spadebill" width="480">

The specification, the interface description and the review table are in [doc/](doc/). Run records are in [runs/](runs/). The synthesis, placement and routing, simulation and equivalence tools, with their versions and the step each one runs, are described in [tools/](tools/README.rst).

## Targets

The whole sign-off run signoff_02 gave SIGNOFF PASS in both modes at all corners. Layout figures come from run route_06 (layout commit 20667bd, RTL frozen at c2a0b3f); sign-off figures from run signoff_02 on that layout.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at ss 1.60 V 100 C, clk_core 90 MHz | slack >= 0 | flow +0.818 ns; sign-off +0.888 ns | route_06, signoff_02, 20667bd | closed |
| Hold at ss and ff 1.95 V -40 C | slack >= 0 | flow +0.079 ns at ff; sign-off +0.076 ns | route_06, signoff_02, 20667bd | closed |
| Macro arcs at 1.25x typical (ss), 0.8x (ff) | exact | views checked by `make check-views` | CI, 20667bd | closed |
| Port budgets: samples and strobe 4.4 ns in, AXI 10/10 ns, readout 8 ns out and 7 ns in | as stated | in the SDC of each mode; sign-off clocks pass, both modes | signoff_02 | closed |
| clk_core insertion delay | <= 3.5 ns | 3.038 ns at ss, 1.154 ns at ff | route_06 skew report, 20667bd | closed |
| Skew among unscheduled flip-flops | <= 0.6 ns | 0.173 ns at ss, 0.091 ns at ff | route_06 skew report | closed |
| Scheduled offsets from plan, each corner | <= 0.15 ns | every group within 0.15 ns at ss and ff | route_06 skew report | closed |
| Hold buffers of standard-cell area | < 8% | 0.09% | route_06 | closed |
| Outline 1.6:1 at 48% starting utilization | fixed at freeze | core 2846.94 x 1778.88 um, die 5,162,759 um2 | synth_01, c2a0b3f | closed |
| Pin sides: samples west, readout east, AXI and strobe north | as stated | `make check-floorplan` | CI | closed |
| Signals on met1 to met4, met5 power only | as stated | sign-off routing pass | signoff_02 | closed |
| Static IR drop per rail, 6 mW per macro | <= 3% | ir pass (estimate: typical-only SRAM power) | signoff_02 | closed |
| Sustained throughput | 90.0 MS/s | 90.001 MS/s (`workload`) | signoff_02 bench | closed |
| Standard cells, about 38,000 | estimate | 38,302 with four filter taps | synth_01, c2a0b3f | closed |
| Coverage of lines and branches | >= 90% | passes in CI | signoff bench checks, 68007f2 | closed |
| DRC and LVS | clean | drc and lvs pass | signoff_02 | closed |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff_02 | closed |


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
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off |
| `make help` | the full list |

`build/` holds every result and is never committed.
