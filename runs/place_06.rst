Placement run 06
================

A clean rebuild of run 05c from an empty build folder, with the same netlist,
constraints and settings, to see that the flow repeats. It took 34 s on four
threads. The placed DEF was identical to run 05c's (md5 08cebfbecc85), so
every figure of run 05c holds.

The floorplan check (``make check-floorplan``) passed its 54 checks on this
DEF, and the early sign-off run on it passed lock, constrained, exceptions,
sdc and the tap rule (placement), 42,637 of 42,637 cells within reach of a
tap; its verdict is SIGNOFF PARTIAL, since an early run judges nothing else.
