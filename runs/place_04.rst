Placement run 04
================

Capture cells are fenced into the outer channel. They are found from each
dout1 pin: repeaters, then the flip-flop, behind its enable mux. From this run
on, the flow read the committed flow constraints, which had changed since run
03, so the timing figures are not strictly comparable.

Attempt a stopped in the macro step: the search found 31 capture flip-flops
behind F1's dout1, because synthesis built one bit's enable mux from a nand2
and an o21ai. The search now passes up to two gates.

Attempt b fenced each macro's capture cells (97 to 100 cells with the scan
tie cells and, at the accumulator banks, the read-edge clock gate) into the
whole outer channel over the macro's width. The cells stayed in the fences
but moved along them towards their loads, 322 to 573 um from the pins.

Attempt c narrowed each fence to four rows along the read edge over the span
of dout1 and clk1.

=====================  ======  ======  ======
Figure                 Run 03  4b      4c
=====================  ======  ======  ======
clk_core WNS (ns)      0.75    0.70    0.73
Hold (ns)              0.068   0.017   0.102
Cells (um2)            453730  454068  454557
Capture distance (um)  1057    573     484
=====================  ======  ======  ======

In the narrow fences 10 to 23 of each macro's 32 bits lay within 50 um of
their pins. The placer fills the fence but does not order the cells by pin,
so the next run places them directly.
