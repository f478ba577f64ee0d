Routing run 04
==============

The first complete run from the placed design (scan chains stitched) to the
final database and GDS. Global routing used the layer adjustments 0.45,
0.35, 0.1 and 0.1 on met1 to met4, set before global route, and antennas were
repaired after it with a ratio margin of 30.

Global route ended with two gcell edges one track over the adjusted met1
capacity, in the FFT16 and FFT64 twiddle multipliers (GRT-9010: all have free
tracks), and no edge over the physical tracks. Two antenna faults were left
after global route (F3's wmask0[1] and wmask0[2], met4 side area 400.1 against
400), and none after detailed route. Detailed route ended with 0 violations.

The skew schedule report on the final DEF, with parasitics extracted by the
kit's calibre rules in the open tool, passed at ss and ff. The read groups of
the accumulator macros were late at ss, from 0.07 to 0.14 ns, while the
placement estimate had put them within 0.03 ns. A run with non-default rules
on half the tree levels (in place of the root only) cut the insertion delay
by 0.03 ns but left AO0r 0.156 ns from plan:

::

    AO0r            34     0.000     0.121     0.098     0.156   0.15  FAIL

At global route the read groups came out 0.12 to 0.19 ns late on the
router's estimate, so neither estimate before detailed route predicts them
within the window. This led to the trim after routing of run 05.
