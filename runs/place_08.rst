Placement run 08
================

As run 07, with the capture cells fixed only through global placement. The
hook after global placement sets them back to placed, so that sizing and
legalization may touch them (``flow/hooks/post_global_place.tcl``).

=====================  ======  ======
Figure                 Run 07  Run 08
=====================  ======  ======
clk_core WNS (ns)      0.60    0.62
clk_cfg WNS (ns)       5.04    5.03
clk_rd WNS (ns)        5.25    5.25
scan_clk WNS (ns)      7.09    7.07
Hold (ns)              0.018   0.015
Cells (um2)            455984  455147
Utilization            49.37   49.35
Tightest gcell         97 %    96 %
Capture distance (um)  26      29
=====================  ======  ======

Figures from ``3_place_summary.rpt``, ``3_place_congestion.log`` and the
floorplan check. TNS was 0 at every clock, global routing had no overflow
(13.2 % of met1 to met4 used), and the floorplan check passed its 54 checks.

The five worst clk_core paths (0.62 to 0.83 ns) are F1's read data into the
FFT64 stage-2 butterfly, the FFT16 and FFT64 twiddle multipliers
(``u_fft16.u_twiddle``, ``u_fft64.u_twiddle2``) and the power detector's
squarer (``u_power.input_im`` to ``im_high_product``). The capture register
of the worst path is still sdfxtp_1: the placement stage repairs only slew,
capacitance and fanout, and its setup repair comes with the clock tree.

Not checked at this stage: routing, DRC, antennas, the clock tree and hold
with real clocks.

The early sign-off run on this DEF passed lock, constrained, exceptions, sdc
and the tap rule, with 42,219 of 42,219 cells within reach of a tap. The
floorplan check on a copy of the DEF with AE0 turned to R90
(``make check-floorplan-case``) failed 4 of its 54 checks, as it should.
