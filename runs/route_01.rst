Clock tree run 01
=================

The first trees were built on the placed design of run place_08 with clock
buffers alone (clkbuf_4, clkbuf_8 and clkbuf_16), clusters of 24 registers
within 50 um, a limit of 120 um between tree cells and a skew bound of
0.1 ns. The SRAM clock pins were held off the tree.

The limit of 120 um between cells put a buffer every 120 um on every branch:
the tree of clk_core had 46 levels, 2,174 buffers and 11.5 ns of insertion
delay at ss. Without that limit the same tree had 12 to 13 levels and
5.1 ns. It still had 1,169 leaf buffers with about six registers each,
because the 50 um clusters could not fill at 48 % utilization, and every
stage of clock buffers cost 0.25 to 0.45 ns at ss.

=====================  ========  ==========  ==========  ==========
Setting                cells     clusters    levels      latency
=====================  ========  ==========  ==========  ==========
run 01a                clkbuf    24 / 50 um  43 to 46    11.46 ns
run 01b                clkbuf    24 / 50 um  12 to 13    5.11 ns
run 01c                clkbuf    24 / 150    12 to 13    4.59 ns
run 01d                library   24 / 150    12 to 14    3.51 ns
run 01e                buf, inv  24 / 150    10 to 12    3.07 ns
=====================  ========  ==========  ==========  ==========

Latency is the range the tree builder reported at ss on placement estimates.
Run 01d let the builder pick its own cells, which were mostly inverters and
the faster buf cells: a buf_16 stage takes about 0.21 ns at ss against
0.26 ns for clkbuf_16. The tree script now names that kind of list itself:
inv_4 to inv_16, clkinv_2 to clkinv_16 and buf_2 to buf_16.

Not checked: timing repair, routing and the SRAM pins, which were not yet
hung on the tree.
