Trial synthesis and tap count
=============================

Synthesis of the RTL at commit c2a0b3f at the slow corner, with registers kept, for
each tap count of the filter bank (``make counts PFB_TAPS=N``). Cells are the
synthesized netlist's, before scan, taps, buffers and the clock tree.

====  =======  ==========  =====================
Taps  Cells    Flip-flops  Standard cells (um2)
====  =======  ==========  =====================
3     37,016   7,301       369,786
4     38,302   7,621       389,009
5     39,385   7,941       403,314
6     40,953   8,261       420,736
====  =======  ==========  =====================

Four taps comes nearest the planned 38,000 cells (302 over, against 984 under
at three taps), so ``PFB_TAPS`` stays at 4. The first synthesis of the complete
RTL, before the filter window and drop-count changes, gave 38,570 cells at four taps.

The floorplan counts each flip-flop at its scan twin's area: 436,705 um2 of
standard cells, above the 0.34 mm2 that the south macro row needs (design review,
R8). With the macros' 1,994,830 um2 at 48% this gives a core of 2,846.94 by
1,778.88 um (1.600:1) and a die of 2,867.18 by 1,800.64 um (``2_1_outline.rpt``).
