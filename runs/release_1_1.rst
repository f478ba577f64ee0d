Release 1.1
===========

Release 1.1 is commit a43adc4: release 1.0's routed layout with a functional
ECO that makes the lost-frame count exact (finding D1), and 390 spare cells for
later metal-only fixes. A fresh clone of that commit, beside the project's
locked limits and with an empty ``build/``, ran ``make signoff THREADS=4
SIGNOFF_ARGS=--release`` in 63 minutes: release 1.0's layout from its own
sources, the ECO round, the project's own checks, and the whole sign-off under
the release bars.

Verdict: SIGNOFF PASS under the release bars, 32 checks passed (record compared
the figures with runs/signoff.csv from run signoff_04); rebuilt and levels were
not applicable. Nothing was open.

::

    PASS  frozen       9 of 9 items passed
            note: placement: frozen.except allows 117 changes
            note: clock_tree: frozen.except allows 69 changes
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: bench_sustained_msps=90.001 synth_cells=38356 die_area_um2=5.1628e+06
             cell_area_um2=4.7909e+05 wire_length_um=2.1963e+06 power_mw=157.53 ...
    SIGNOFF PASS spadebill: 32 passed; not applicable: rebuilt, levels

What repeated
-------------

Release 1.0's layout was rebuilt exactly: its synthesized netlist and final DEF
have the sums of the release-1.0 record (8ca574aae1bda9c7e9ca0e280f0d3413 and
f133a3c5fbb9a4c88e1dc1cca8cc8a39), which ``make eco-start-check`` requires
before the ECO starts. The ECO gave the same layout as run signoff_04: the final
DEF and the final netlist have the MD5 sums 6ce3040960a49d48f88a74db3ff754a7
and 7a0bf643a3f651f56d0e207953f02f8b in both builds, and the sign-off figures
are equal. The synthesized netlist that sign-off reads (release 1.0's, patched)
has 38,356 cells, against the 38,083 of the resynthesized RTL that signoff_04
read; the other 15 recorded figures are equal to those of signoff_04.

The frozen check compared the layout with release 1.0's final DEF: ports, pins,
pin order, outline, placement, clock tree, met5 and via4 unchanged, with 573
cells added, 117 removed, none resized, none of release 1.0 moved, and 496 nets
rerouted. The 117 removed cells and the 69 added flip-flops (9 of the fix, 60
spares) are listed by name in signoff/spadebill_eco_frozen.toml, which
``make eco-frozen-check`` compared with the build's cell list.

=============================================  ==================  ==================
Figure                                         release_1.0         release_1.1
=============================================  ==================  ==================
Setup slack, worst of all modes and corners    +0.888 ns           +0.888 ns
Hold slack, worst of all modes and corners     +0.076 ns           +0.076 ns
clk_core insertion, latest, ss / ff            3.038 / 1.154 ns    3.053 / 1.170 ns
Skew of unscheduled flip-flops, ss / ff        0.173 / 0.091 ns    0.169 / 0.107 ns
Scheduled offsets, furthest from plan, ss/ff   0.079 / 0.109 ns    0.091 / 0.109 ns
Hold buffers of standard-cell area             0.09% (81)          0.09% (82)
Workload power at tt (estimate)                157.48 mW           157.53 mW
Static IR drop, VDD / VSS (estimate)           7.38 / 7.33 mV      7.39 / 7.33 mV
Die area                                       5,162,759 um2       5,162,759 um2
Sustained throughput                           90.001 MS/s         90.001 MS/s
=============================================  ==================  ==================

The skew schedule table, the spare cell list and the layout picture were
generated from this build.

Hand-off
--------

At a43adc4, ``make handoff`` stopped at once: the hand-off make file named the
final layout through a variable that the ECO's make file defines, and was read
before it, so its rules asked for '/6_final.odb'. Commit 7e41b55 includes the
two files in the right order and changes nothing else that a build reads. The
clone was moved to 7e41b55 and ``make handoff THREADS=4 HANDOFF_RUN=release_1.1``
and ``make handoff-check`` were run on the same build, so the manifest names
commit 7e41b55.

``make handoff`` wrote 19 views in 7.5 minutes, listed in MANIFEST.tsv with
run release_1.1. The abstract spadebill.lef is byte for byte that of release
1.0. ``make handoff-check`` passed in 70 s: every port of the five models agreed
with flat timing within 4 ps, and the three reset pins, which the read-back now
judges too, within 0.5 ps (tolerance 20 ps)::

    readback: ports whose worst setup path ends at a set_max_delay bound (the resets), held to the same tolerance
      func ss_100C_1v60      rst_core_n         setup      5.614     5.614   -0.000
      func ss_100C_1v60      rst_cfg_n          setup     11.314    11.314   +0.000
      func ss_100C_1v60      rst_rd_n           setup      8.797     8.797   -0.000
    readback: PASS

Each model session also checked that the reset pins end at the 14 reset
synchronizer registers alone, the two of the new read-side core reset
synchronizer included.

Release 1.0
-----------

Release 1.0 stays signable: ``signoff run signoff/spadebill_1_0.toml -j 4
--record`` on the release-1.0 build gave SIGNOFF PASS (30 checks; frozen,
rebuilt, levels and record not applicable) and wrote the figures of
``spadebill-1.0`` to runs/signoff.csv, equal to those of signoff_03. It runs
today's testbench less the ``lost_window`` run, which fails on release 1.0 (run
record "Lost-frame window on the release 1.0 RTL").

Continuous integration
----------------------

``make ci`` at commit 14a2915, on a clean clone, passed in 1,173 s (the command and environment of .ci/run). At a43adc4 it had
failed in the frame-taken case, which handed the simulator a relative work
folder and then ran inside it; commit d2db1ce made the folder absolute.
