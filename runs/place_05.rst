Placement run 05
================

Each capture cell is placed on the free sites nearest the dout1 pin that it
serves, in the four rows along the read edge, and fixed there, after the taps
(``flow/hooks/post_tapcell.tcl``).

Attempt a kept the exclusive fences of run 04 around the now fixed cells.
Global placement then stopped with an internal error of the placer, an
index out of bounds. The fences were dropped, as fixed cells need none.

Attempt b failed the detailed placement check: 63 cells broke the padding of
one site that the flow gives every tie cell. The placement of the capture
cells now keeps a free site each side of a tie cell.

Attempt c passed.

=====================  ======  ======  ======
Figure                 Run 01  Run 03  5c
=====================  ======  ======  ======
clk_core WNS (ns)      0.77    0.75    0.64
clk_cfg WNS (ns)       5.12    5.22    5.08
clk_rd WNS (ns)        5.33    5.33    4.96
scan_clk WNS (ns)      7.37    7.49    6.92
Hold (ns)              0.073   0.068   0.014
Cells (um2)            454681  453730  454318
Utilization            49.34   49.32   49.33
Tightest gcell         99 %    99 %    95 %
Capture distance (um)  118     1057    26
=====================  ======  ======  ======

Figures from ``3_place_summary.rpt`` and ``3_place_congestion.log``; the
capture distance of run 01 is to the first cell behind each pin, the others
to the capture flip-flop. TNS was 0 at every clock, and global routing had no
overflow (13.4 % of met1 to met4 used).

The five worst clk_core paths, 0.64 to 0.70 ns, are again the polyphase
filter's multiply-add (``u_pfb.history_i[15][0]`` to
``u_pfb.product_i[1][20]``) and the 16-point FFT's twiddle multiplier
(``u_fft16.u_twiddle.coefficient_re[1]`` to ``product_ir[30]``). Macro reads
improved from about 2.5 to 3.85 ns of slack, as the capture registers moved
to the pins. The macro write data are now the tightest macro paths: F1's
din0 has 0.76 ns (from 1.29 in run 01), because the FFT butterfly in the
centre band now reads its operand from the outer channel. clk_cfg's worst
path runs from the core reset synchronizer to ``u_cfg_regs.axil_rdata``, and
clk_rd's from ``rd_ready`` to ``u_rd_fifo.rd_bin``.

Not checked at this stage: routing, DRC, antennas, the clock tree and hold
with real clocks.
