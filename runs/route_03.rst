Clock tree run 03
=================

The SRAM clock pins were hung on the built tree by the post-CTS hook. In the
first version a pin could join a tree net directly, and the net whose
arrival came nearest the mean of the registers was taken, wherever it lay.
The skew schedule report on the repaired tree failed at ss:

::

    AE0r lands 0.293 ns from its plan of 0.000 ns
    AE1r lands 0.289 ns from its plan of 0.000 ns
    AO1r lands 0.297 ns from its plan of 0.000 ns
    loop_odd lands 0.569 ns from its plan of 0.000 ns
    clk_core insertion delay 3.822 ns is over 3.50 ns

The late registers sat under nets that had taken a macro pin or a write gate
300 to 435 um away. The odd loop's registers were behind a buf_2 whose net
then carried 0.069 pF and took 0.54 ns instead of about 0.3 ns, and the read
groups behind gate outputs that drove the 330 um wire to clk1. Timing repair
also resized the tree's buf and inv cells like any others.

Each pin now hangs through a buffer of its own, placed at the driver of the
chosen net, and joins a net directly only within 40 um of its driver. The
clock cells are kept from timing repair (dont_touch on the driver of every
clock net).

=======================================  ========  ========
Figure at ss, placement estimate         before    after
=======================================  ========  ========
clk_core insertion, latest register      3.822     3.387
skew, unscheduled flip-flops             0.411     0.148
worst group (ns from plan)               0.569     0.135
hold buffers of standard-cell area       0.25 %    0.22 %
=======================================  ========  ========

At ff the same change took loop_odd from 0.178 to 0.042 ns from plan. The
report then passed at both corners on the clock tree stage.
