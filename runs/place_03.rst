Placement run 03
================

As run 01, with the soft blockages that the stock macro step attaches to the
fixed macros removed after that step (``flow/hooks/post_macro_place.tcl``).
The floorplan's own halos and channel blockages stay.

=================  ======  ======
Figure             Run 01  Run 03
=================  ======  ======
clk_core WNS (ns)  0.77    0.75
Hold (ns)          0.073   0.068
Cells (um2)        454681  453730
Tightest gcell     99 %    99 %
=================  ======  ======

With the outer channels open, the placer still did not use them. The capture
registers of every macro, and the enable muxes in front of them, went to
their loads in the centre band, 322 to 1,057 um from the dout1 pins (traced
from each pin through repeaters and gates to the flip-flop). Timing met,
because repair buffered the pins, but the floorplan wants each bit captured
beside its pin. The next runs place the capture cells there.
