Sign-off run 06: release 1.2 as a metal-only ECO on release 1.1
================================================================

A fresh clone of commit 138338e was built from an empty ``build/`` with
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in 60 minutes. The flow built
release 1.0's layout from its own sources and the functional ECO of release
1.1 on it. Both final DEFs kept the MD5 sums of their release records::

    eco-start-check: PASS, the start is release 1.0's route (f133a3c5fbb9a4c88e1dc1cca8cc8a39)
    metal-start-check: PASS, the start is release 1.1's layout (6ce3040960a49d48f88a74db3ff754a7)

``make metal-eco`` then applied the change list flow/metal_eco/scan_chains.tcl
to release 1.1's final database with its fill cells in place, routed again
only the nets whose pins changed, drew the metal fill again on met1 to met4,
and ran the final report, the GDS and the skew report. The project's checks
followed (start-check case, scan check and its cases, mask comparison and its
case, scan shift and reset simulations of the final netlist), then the whole
sign-off.

Verdict: SIGNOFF PASS, 31 checks passed, and rebuilt, levels and record had
nothing to judge. The run wrote the figures of release 1.2 into
runs/signoff.csv.

::

    PASS  equiv        6 of 6 items passed, 320 s
    PASS  frozen       8 of 8 items passed, 550 s
    PASS  electrical   19 of 19 items passed, 807 s
    PASS  slack        45 of 45 items passed, 812 s
    PASS  rtl          7 of 7 items passed, 904 s
    PASS  gatesim      22 of 22 items passed, 1488 s
    PASS  lvs          11 of 11 items passed, 1501 s
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spadebill: 31 passed; not applicable: rebuilt, levels, record

The equiv check compared the final netlist with release 1.1's final netlist,
with ``scan_en`` and ``test_mode`` held at 0 and the scan outputs left out, and
proved every register's next state equal. The rtl check compared it with the
RTL in the same way.

The change
----------

Six of the nine flip-flops get a multiplexer selected by ``scan_en`` in front
of D, so each becomes a mux-D scan register where it stands. The other three
are second stages whose functional D is already the Q of the flip-flop ahead
of them in the chain, so they shift through D in both modes and need no
multiplexer. The scan check lists them by name in flow/scan_exceptions.tsv.

=========================================  =========================================================
Flip-flop                                  Multiplexer in front of D (spare cells)
=========================================  =========================================================
``u_dump.judge_count[0]``                  three NAND gates: c27 nand2_1, nand2_2, a21oi_1 (B1 at 0)
``u_dump.judge_count[1]``                  c27 a22oi_1 and inv_2
``u_dump.judging``                         c27 mux2_1
``u_dump.u_sync_frame_taken.stage1``       three NOR gates: c27 nor2_1, nor2_2, o21ai_1 (B1 at 1)
``u_rd_fifo.u_reset_sync_rd_core.stage1``  c28 mux2_1, its D still the tie-high net
``u_rd_fifo.frame_taken_toggle``           c28 a22oi_1 and inv_2
``u_dump.u_sync_frame_taken.q``            none, D from stage1
``u_dump.taken_seen``                      none, D from ``u_sync_frame_taken.q``
``u_rd_fifo.u_reset_sync_rd_core.stage2``  none, D from stage1
=========================================  =========================================================

c27 and c28 also give ``scan_en_n`` (inv_1 of each), and c27 its tie cell's HI
output. In all, 15 spare cells were connected and 15 nets created.

Multiplexers were chosen over spare scan flip-flops because every cluster has
one spare sdfrtp, all nine flip-flops have an asynchronous reset, and a
replacement would move each register's D, Q, clock and reset nets to the
cluster and add a sink to the clock tree. The multiplexers keep every
register and every clock sink where it was, so the clock tree is unchanged
(frozen check, below). Each cluster has only one mux2, and the next clusters
lie 280 to 400 um from the u_dump flip-flops, so c27 gives four multiplexers
from its gates and c28 two, 120 to 260 um from the flip-flops that they feed.
The cost is wire: the 33 changed nets had 1,380 um of wire in release 1.1 and
have 4,371 um now.

Each stretch lies on the flip-flops' own clock tree, next to flip-flops near
them, so no lockup latch was needed, and no chain ends on a synchronizer's
first stage. The eight chains ran from 952 to 953 flip-flops in release 1.1
and run from 952 to 956 now.

=====  ====================================  ==================================================  ==========
Chain  After                                 Stretch                                             Length
=====  ====================================  ==================================================  ==========
0      ``u_accum.u_control.header_overrun``  judge_count[0], judge_count[1], judging             953 to 956
1      ``u_dump.dump_word[5]``               sync stage1, sync q, taken_seen                     952 to 955
3      ``u_rd_fifo.u_reset_sync_rd.stage2``  rd_core stage1, rd_core stage2, frame_taken_toggle  953 to 956
=====  ====================================  ==================================================  ==========

Two fixes came from the first trials of the change list on the release-1.1
build, before this run. The global router mended an antenna violation on a
new net with a diode, which is a new cell. With the changed nets under
dont_touch during the route it moved the net to other layers instead, and the
final check found no antenna violation. Sign-off's electrical check then
failed on ``eco_148``, the o21ai_0 that drives the D of ``judging``: 36.9 fF
against its 26.6 fF limit at ss, from the wire to c27 on top of its two other
loads. Those two loads now hang on the multiplexer's output, which equals D
while ``scan_en`` is low, and the o32ai_1 that drives ``judge_count[1]`` takes
the c27 gate nearest to it. That o32ai_1 carries 25.0 fF against its 25.65 fF
limit, the closest margin of the change.

The ECO's figures
-----------------

=================================  =====
Figure (frozen check of sign-off)  Value
=================================  =====
Cells added                        0
Cells removed                      0
Cells resized                      0
Cells moved                        0
Nets rerouted                      45
=================================  =====

The frozen check held ports, pins, pin order, outline, base layers (every
cell, fill cells included, in its place) and the clock tree to release 1.1's
final DEF, with met5 and via4 unchanged, and lists no exception. Its 45 nets
rerouted are the 33 whose pins changed, the 15 new ones among them, and 12
neighbours whose wires the router moved. The ECO round's own check found
every cell with its master, place and orientation.

Masks
-----

``make mask-compare`` compared the merged GDS with release 1.1's layer by
layer (XOR in KLayout's deep mode, texts by string and position). 11 of 56
layers changed, all of them interconnect::

    layer    name             shapes 1.1   shapes 1.2    XOR   area um2
    34/28    met3.fill            222542       222305    539    654.028
    41/28    met2.fill            191363       191268    846    429.328
    51/28    met4.fill            245550       245333   1722   1219.508
    67/44    mcon.drawing       10557470     10557485     97      2.621
    68/20    met1.drawing        9709081      9709212    175    174.918
    68/44    via.drawing         3051551      3051621    204      4.590
    69/20    met2.drawing        6376812      6377019    146    179.276
    69/44    via2.drawing         219619       219688     87      3.480
    70/20    met3.drawing         456048       456248     60    550.972
    70/44    via3.drawing         194037       194065     32      1.280
    71/20    met4.drawing         123449       123493     16    191.046

    mask_compare: PASS, 11 of 56 layers changed, all of them allowed

li1 holds 15 more shapes in the new GDS, where contacts now land on the
spares' pins, but they lie within li1 that was already drawn: the layer's XOR
is empty. ``make mask-compare-case`` moved one sdfxtp_1 by a site in a copy of
release 1.1's GDS, and the comparison failed on 18 layers, diff, poly and li1
among them.

Scan
----

::

    chain   flip-flops  lockup latches
    0              956               4
    1              955               4
    2              953               2
    3              956               4
    4              953               4
    5              952               4
    6              953               2
    7              952               2
    total         7630              26

    registers (cells with an ff group)            7690
    on exactly one chain                          7630
      with a scan multiplexer on scan_en          7627
      shifting through D                             3
    unused spares                                   60
    exceptions off the chains                        0

    scan_check: PASS, 8 chains of 952 to 956 flip-flops, 7630 on chains, 60 unused spares, 0 exceptions off the chains

The traced chains equal the chain file that the ECO round wrote. The case
target refused an SCE tied low, an SCD on a tie net, an SCE tied high and an
exception that names no register. The scan shift simulation of the final
netlist flushed 2,916 bits through each chain at the new lengths. It now runs
in the event-driven four-state simulator. The compiled two-state simulator
that ran it before lost one stage on each changed chain, because it let a
flip-flop behind the new gates take its neighbour's new bit in the same edge.
A netlist of five flip-flops showed the same in that simulator and the right
result in the four-state one.

Release 1.2 against release 1.1
-------------------------------

=========================================  ====================  ==========================
Figure                                     Release 1.2 (run 06)  Release 1.1 (run 04)
=========================================  ====================  ==========================
Worst setup, ss                            +0.888 ns             +0.888 ns
Worst hold, ff                             +0.076 ns             +0.076 ns
``rd_ready`` input, setup at ss            +4.306 ns             +5.604 ns
clk_core insertion, latest, ss and ff      3.054 / 1.170 ns      3.053 / 1.170 ns
Skew of unscheduled flip-flops, ss and ff  0.167 / 0.107 ns      0.169 / 0.107 ns
Scheduled offsets from plan, at most       0.092 / 0.109 ns      0.091 / 0.109 ns
Hold buffers of standard-cell area         0.09% (82 cells)      0.09% (82 cells)
Workload power at tt                       157.53 mW             157.53 mW
Static IR drop, VDD and VSS                7.39 / 7.33 mV        7.39 / 7.33 mV
Wire length                                2,199,330 um          2,196,320 um
Cells in the final netlist                 42,504                42,504 (counted in run 06)
Die area                                   5,162,759 um2         5,162,759 um2
Coverage, lines and branches               99.13% / 98.55%       99.13% / 98.55%
Mutants, all and control                   100% / 95%            100% / 95%
DRC, LVS, antenna                          0, 0, 0               0, 0, 0
=========================================  ====================  ==========================

The ``rd_ready`` input lost 1.3 ns of setup at ss, because it reaches
``frame_taken_toggle`` through the c28 multiplexer, 260 um from the
flip-flop. It keeps +4.306 ns within its 7 ns budget. The skew schedule table
was generated again from this build (``make skew-schedule RUN=signoff_06
COMMIT=138338e``).

Timing of the nine flip-flops, from ``make timing-figures`` on this layout with
sign-off's parasitics:

=========================  ===========  ==========
Into or out of the nine    Setup at ss  Hold at ff
=========================  ===========  ==========
Into D, shift mode         +36.853 ns   +0.181 ns
Out of Q, shift mode       +32.752 ns   +0.181 ns
Into D, functional mode    +3.490 ns    +0.181 ns
Out of Q, functional mode  +3.490 ns    +0.181 ns
=========================  ===========  ==========

The worst hold into and out of the nine, +0.181 ns, is on the path between
the two stages of ``u_rd_fifo.u_reset_sync_rd_core``, which release 1.1 had
already. The new links (a chain neighbour's Q through the spare gates to D,
and the last flip-flop of each stretch to the next one's SCD) have more, so
none needed a spare gate or a detour for hold. The worst functional setup
into the nine is +3.490 ns at ss, on ``judge_count[0]``, whose D now passes
twice through c27. The same script on the release-1.1 build gave +6.036 ns
(``rd_ready`` to ``frame_taken_toggle``). The worst hold of clk_rd at ff rose
from +0.129 to +0.181 ns. The removal check at ``frame_taken_toggle``, worst
in release 1.1, is no longer the worst. Its reset comes from the rd_core
reset synchronizer, whose output now also drives the wire to c28.

What was not checked
--------------------

No capture mode or test patterns exist, so the stuck-at faults of the nine
flip-flops can now be reached by shift, but no fault count was made.
