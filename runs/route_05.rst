Routing run 05
==============

After detailed route, the hook extracts the routed design with the kit's
maximum rules and resizes each hang buffer whose group is more than 0.05 ns
off the mean at ss, then routes the nets at the resized buffers again. The
tree step counts the slowest and fastest hang sizes 0.02 ns worse, so that
most groups keep a size each way for this trim. In this run seven groups were
tried and three buffers resized, for example a read gate's buffer from buf_8
to buf_4, which took its group from -0.065 to +0.041 ns.

===========================================  ==========  ==========
Figure (final DEF, extracted)                ss          ff
===========================================  ==========  ==========
clk_core insertion, latest register (ns)     3.418       1.270
clk_core insertion, mean of registers (ns)   3.303       1.245
skew, 6,867 unscheduled flip-flops (ns)      0.237       0.111
worst group, ns from plan                    0.135 AO0r  0.040 AO1r
clk_cfg mean from clk_core's (ns)            within 0.03 within 0.05
hold buffers of standard-cell area           0.43 %      0.43 %
===========================================  ==========  ==========

From the flow's own reports: setup WNS at ss 0.123 ns (F2's din0), TNS 0,
hold WNS 0.206 ns at ss and 0.055 ns at ff, 364 hold buffers (1,973 um2),
global route with no overflow, 0 detailed routing violations and 0 antenna
faults. The GDS holds the kit's SRAM cells and every LEF cell, with metal
fill on each mask layer's datatype 28.

The insertion delay leaves 0.08 ns to the limit at ss and AO0r 0.015 ns.
Both are measured midway between early and late arrival; the late arrival,
with the 5 % derate, is about 0.17 ns longer. Sign-off was not run on this
DEF, and the IR drop with the strap ends as sources is not yet checked.
