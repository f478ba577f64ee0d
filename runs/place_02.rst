Placement run 02
================

As run 01, with the stock macro step's halo (``MACRO_PLACE_HALO``) set to the
floorplan's 8 um.

Figures from ``3_place_summary.rpt`` and ``3_place_congestion.log`` of the run,
copied when it ended.

=================  ======  ======
Figure             Run 01  Run 02
=================  ======  ======
clk_core WNS (ns)  0.77    0.50
Hold (ns)          0.073   0.008
Cells (um2)        454681  452613
Tightest gcell     99 %    97 %
=================  ======  ======

The stock step still left nine soft blockages of its own, one of which filled
AE1's outer channel out to the core edge, and the first cells behind dout1
stayed 34 to 114 um from the pins. The setting was taken back, and the next
run removes the stock step's blockages instead.
