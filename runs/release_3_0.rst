Release 3.0
===========

Release 3.0 is commit 1341743: the area-reduced derivative
``spadebill_compact``, release 1.2's function at 90 MHz on a die of
2,809.68 x 1,468.80 um (4,126,858 um^2), with release 1.2's pins in their
order on each side at the derivative's own positions. A fresh clone of that
commit, beside the project's locked limits and with an empty ``build/``, ran
``make signoff-compact SIGNOFF_ARGS=--release`` in 28 minutes at the default
four threads: the macro views, synthesis, placement on the derivative's
outline with the spare clusters, the clock tree with the write-gate buffer,
routing with the trim, fill and GDS, the project's own checks, the whole
sign-off under the release bars, the timing figures and the crossing window.
On the same build and at the same commit, ``make handoff-compact`` and ``make
handoff-check-compact`` followed, in 3 minutes.

Verdict: SIGNOFF PASS under the release bars, 31 checks passed (record
compared the figures with runs/signoff.csv from run compact_signoff_02, 16 of
16 equal); frozen, rebuilt and levels were not applicable. Nothing was open.

::

    PASS  equiv        6 of 6 items passed, 160 s
    PASS  electrical   19 of 19 items passed, 465 s
    PASS  slack        45 of 45 items passed, 465 s
    PASS  lvs          11 of 11 items passed, 658 s
    PASS  routing      6 of 6 items passed, 694 s
    PASS  clocks       16 of 16 items passed, 917 s
    PASS  drc          3 of 3 items passed, 1017 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sustained_msps=90.001 synth_cells=38003 die_area_um2=4.1269e+06 core_area_um2=4.0364e+06
      cell_area_um2=4.6846e+05 wire_length_um=2.1735e+06 power_mw=155.28 period_ns=11.111
      setup_slack_ns=0.30046 hold_slack_ns=0.078042 timed_endpoints=32794 exceptions=12
      excepted_endpoints=160 max_delays_ns=11.111
    SIGNOFF PASS spadebill_compact: 31 passed; not applicable: frozen, rebuilt, levels

What repeated
-------------

The clean build gave the layout of run compact_signoff_02 bit for bit: the
final DEF has the MD5 sum 706a63fa9f823fd77b46ec668c765c4f and the final
netlist 35968d26852ae0c774c029c5cff55f73 in both builds. The project's checks
in ``make signoff-compact`` passed as in the development run: the placement
and floorplan checks, the pin order against release 1.2's table on the placed
and the final DEF (186 signal pins, west 37, east 38, north 111), the path
classes, the skew report at ss and ff, the scan check (7,630 flip-flops on 8
chains of 948 to 958, equal to the chain file, 60 unused spares) and its
failing cases, the scan shift simulation and the reset check of the final
netlist, and the crossing window (clk_cfg may lag by 0.275 ns and lead by
0.380 ns, against 0.17 ns).

Hand-off
--------

``make handoff-compact`` ran at the release commit on the release build, and
``make handoff-check-compact`` read the views back: every view present and in
the manifest (which names commit 1341743), the ports agreeing across the
abstract, netlists, models and constraints, every model within 4 ps of flat
timing and the reset pins within 0.5 ps, against a tolerance of 20 ps, and the
abstract's 186 signal pins on release 1.2's sides and layers in its order,
with the LEF comparison's failing cases refused::

    readback: worst differences, model minus flat (ns)
      func ss_100C_1v60      rd_data[0]         hold       1.541     1.544   +0.003
      func ss_100C_1v60      axil_rdata[29]     hold       3.316     3.319   +0.003
    readback: PASS
    pin_order: PASS, 186 signal pins on the same sides and layers and in the same order along each side as the table (west 37, east 38, north 111, south 0)
    pin-order-case: PASS, every bad copy was refused for its own reason and .../grade_compact/handoff/spadebill.lef passed

The released grades
-------------------

A second fresh clone of the same commit ran ``make signoff-100`` beside the
release run: it rebuilt release 2.0's layout at its MD5 sums (routed DEF
f24e127da9014be6ab9496fe472f54e7, final DEF after the crossing hold ECO
1a1bb591400403478baf4304176dc97c) and gave SIGNOFF PASS, 31 checks, record 16
of 16 equal. A third fresh clone ran ``make signoff`` beside them; the kernel
stopped its sign-off for want of memory, with four runs on the machine at
once, after the layouts of releases 1.0, 1.1 and 1.2 were built. It was run
again on the same build once the release run had ended, and gave SIGNOFF
PASS with the 90 MHz grade's configuration, 32 checks, record 16 of 16 equal,
on releases 1.0, 1.1 and 1.2 rebuilt at their release MD5 sums
(f133a3c5fbb9a4c88e1dc1cca8cc8a39, 6ce3040960a49d48f88a74db3ff754a7 and
d6f0cd06c0437715f09769d7b6f76d3b). On that build ``make signoff-1.1`` and
``make signoff-1.0`` then ran side by side and gave SIGNOFF PASS, 32 and 31
checks, each record 16 of 16 equal. Every released grade therefore rebuilds
and signs off at the commit of release 3.0, with the derivative's changes to
the shared scripts in it.
