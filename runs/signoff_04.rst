Sign-off run 04: release 1.1 as an ECO on release 1.0
=====================================================

A fresh clone of commit 5a836cd was built from an empty ``build/`` with
``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in 69 minutes. The flow built
release 1.0's layout from its own sources (design_1_0.json) through route, fill
and GDS, and its final DEF had the MD5 sum of the release record
(f133a3c5fbb9a4c88e1dc1cca8cc8a39, ``make eco-start-check``). ``make eco`` then
synthesized the changed RTL, brought the changed registers' fan-in cones into
the routed database, swept the dead gates, added the spare cells, placed only
the new cells, repaired the patched nets, routed the nets whose pins changed,
and ran metal fill, the final report, the GDS and the skew report. The scan
shift and reset simulations ran on the final netlist, then the whole sign-off.

Verdict: SIGNOFF FAIL on one check, equiv; every other check passed (29), and
the figures were recorded in runs/signoff.csv.

::

    ERROR equiv        5 of 6 items passed, 872 s
            error registers: 81 of 7638 registers' next states are undecided: u_fft16.u_twiddle.product_ii[10], ...
    PASS  frozen       9 of 9 items passed
    PASS  bench        17 of 17 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF FAIL spadebill (not signed off): 29 passed; failed: equiv; not applicable: lock, rebuilt, levels, record

The 81 undecided registers are the products of the fft16 twiddle multiplier.
Synthesis of the changed RTL maps that unchanged multiplier afresh, while the
layout keeps release 1.0's mapping, and sign-off's proof gives up on two
different multiplier structures. The open tool's equivalence checker proved the
same final netlist equal to the resynthesized netlist in 36 s and to the RTL
(``make eco-equivalence``). The fix, in commit e5f659e, gives sign-off release
1.0's synthesized netlist patched with the same cones as its synthesized
netlist (``build/eco/patched``). That netlist was proved equal to the RTL, and
sign-off's equiv, size and structure checks passed against it on this build
(equiv 6 of 6 items in 55 s); the release run then judged it in full.

The ECO round
-------------

=============================================  =========
Figure (frozen check of sign-off)              Value
=============================================  =========
Cells added                                    573
Patch: 9 registers, 159 gates, a tie cell      169
Spare cells in 30 clusters                     390
Repair and hold buffers                        14
Cells removed (old fan-in, swept)              117
Cells resized                                  0
Cells of release 1.0 moved                     0
Nets rerouted                                  496
=============================================  =========

The patch found 35 registers whose inputs change (``outstanding``,
``discard``, ``lost_toggle`` and the 32 bits of ``lost_count``) and nine new
registers. Each new register takes its clock from the leaf net of the nearest
register on the same clock. The frozen check held ports, pins, pin order,
outline, placement, clock tree, met5 and via4 to the release-1.0 layout, with
the 117 removed cells and the 69 added flip-flops (9 of the fix, 60 spares)
listed by name in signoff/spadebill_eco_frozen.toml.

Two faults were found on the way and fixed before this run. The first patch
reused gates of the release whose random patterns matched the new ones; biased
patterns showed that 27 ``lost_count`` inputs differed, and the open tool's
checker refused the netlist, so the cones are now copied whole. The first
layout gave the new cells unescaped bracketed names, which the DEF read as bus
bits, and sign-off found six nets with partial parasitics; names now carry the
database's escaped brackets.

Release 1.0 and release 1.1
---------------------------

=============================================  ==================  ==================
Figure                                         signoff_03 (1.0)    signoff_04 (1.1)
=============================================  ==================  ==================
Cells after synthesis                          38,302              38,083 (new RTL)
Placed cells                                   42,095              42,551
Standard-cell area                             474,803 um2         479,088 um2
Setup slack, worst                             +0.888 ns           +0.888 ns
Hold slack, worst                              +0.076 ns           +0.076 ns
clk_core insertion, latest register, ss/ff     3.038 / 1.154 ns    3.053 / 1.170 ns
Skew of unscheduled flip-flops, ss/ff          0.173 / 0.091 ns    0.169 / 0.107 ns
Hold buffers                                   81, 0.09%           82, 0.09%
Workload power at tt                           157.48 mW           157.53 mW
Static IR drop, worst rail                     7.38 mV (0.41%)     7.39 mV (0.41%)
Port-register skew, worst clock and corner     0.133 ns            0.201 ns
Excepted endpoints                             158                 168
Wire length                                    2,183,450 um        2,196,323 um
=============================================  ==================  ==================

The worst setup path is still inside the coarse FFT's twiddle multiplier. The
patched 32-bit incrementer of ``lost_count`` routed at +0.62 ns with a repair
margin of 0.5 ns; with 1.2 ns the repair sized it up and it no longer limits.
The ten more excepted endpoints are the new crossing and the read-side reset
synchronizer of the core reset. The placed-cell count and the port-register
skew of release 1.0 come from the run of its own sign-off configuration on the
release-1.0 build (run record "Release 1.1"), which gave the other figures of
signoff_03 again.

Not run here: the hand-off views and their read-back, which the release run
builds.
