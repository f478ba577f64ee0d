Placement run 01
================

The first run of the layout flow on the synthesized netlist (38,570 cells,
7,619 flip-flops, netlist sha256 7368698...), through detailed placement, with
the flow settings as first written: 48 % utilization on a 2,846.94 by
1,778.88 um core, density 0.50, timing- and routability-driven global
placement, 8 um hard halos, and four threads.

Results
-------

Figures from ``3_place_summary.rpt`` (setup at the slow corner, ideal clocks)
and ``3_place_congestion.log`` (global route after placement, not kept).

=========  ========  =======
Clock      WNS (ns)  TNS (ns)
=========  ========  =======
clk_core   0.77      0.00
clk_cfg    5.12      0.00
clk_rd     5.33      0.00
scan_clk   7.37      0.00
=========  ========  =======

Cells without taps took 454,681 um2 and taps 49,295 um2, 49.34 % of the core
with the macros. Worst hold slack was 0.073 ns. Global routing used 13.35 % of
met1 to met4, with no overflow; the tightest gcell reached 99 %.

The worst clk_core paths are the polyphase filter's multiply-add
(``u_pfb.history_i[15][0]`` to ``u_pfb.product_i[1][20]``, 0.77 ns) and the
16-point FFT's twiddle multiplier (``u_fft16.u_twiddle.coefficient_im[2]`` to
``product_ri[30]``, 0.80 ns): chains of full adders at 0.76 ns each. Macro
reads (dout1 to the read data registers) had 2.50 to 2.91 ns, and the macro
write data 1.20 to 2.05 ns.

Diagnosis
---------

The stock macro step soft-blocks a 40 um halo round every macro even when the
macros are fixed. Its blockages covered most of the outer channels, so the
capture registers could not go beside the dout1 pins: the first cell behind
each pin lay 55 to 118 um away. The next run narrows that halo.
