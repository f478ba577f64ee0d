Placement run 07
================

The flow of run 05c on a netlist synthesized from the RTL at c2a0b3f with
the project's synthesis script (38,302 cells, 7,621 flip-flops, netlist
sha256 fba2942f...). The netlist of runs 01 to 06 predates the last RTL
changes to the filter, the Doppler stage and the reset synchronizer.

The outline came out the same (436,705 um2 of cells at scan area, core
2,846.94 by 1,778.88 um, 48.01 %).

=================  =======  =======
Figure             Run 05c  Run 07
=================  =======  =======
clk_core WNS (ns)  0.64     0.60
clk_cfg WNS (ns)   5.08     5.04
clk_rd WNS (ns)    4.96     5.25
scan_clk WNS (ns)  6.92     7.09
Hold (ns)          0.014    0.018
Cells (um2)        454318   455984
Utilization        49.33    49.37
Tightest gcell     95 %     97 %
=================  =======  =======

The worst clk_core path now starts at F1's capture register in the south
outer channel (``u_fft64.u_f1.read_data[18]`` to
``u_fft64.u_stage2.stage_re[0]``, 0.60 ns). The register, still the
synthesized sdfxtp_1, drives 0.06 pF with a 0.88 ns slew, and the data reach
the centre band 2.4 ns after the clock. The rest is the butterfly's adder.
The capture cells were fixed, so later timing repair could not size them.
The next run frees them after global placement.
