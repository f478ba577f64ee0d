Release 4.0
===========

Release 4.0 is commit ccecd21: the low-power revision ``spadebill_lp``,
release 1.2's function cycle for cycle at every port in functional mode, on
release 1.2's die, pins and abstract, at a workload power of 140.93 mW
against the goal of 145.0 mW. A fresh clone of that commit, beside the
project's locked limits and with an empty ``build/`` and an empty HOME, ran
``make signoff-lp SIGNOFF_ARGS=--release`` in 35 minutes at the default four
threads: the macro views, synthesis, placement on release 1.2's outline with
its checks, the clock tree with the word gates, routing with the trim, power
recovery, fill and GDS, the skew report, the pin comparison of the final DEF,
the scan check with its cases, the scan shift and reset simulations of the
final netlist, the whole sign-off under the release bars, the timing figures
and the crossing window. On the same build and at the same commit, ``make
handoff-lp`` (3 minutes) and ``make handoff-check-lp`` (33 s) followed.

Verdict: SIGNOFF PASS under the release bars, 31 checks passed (record
compared the figures with runs/signoff.csv from run lp_signoff_02, 16 of 16
equal); frozen, rebuilt and levels were not applicable. Nothing was open.

::

    PASS  equiv        6 of 6 items passed, 204 s
    PASS  electrical   19 of 19 items passed, 385 s
    PASS  slack        45 of 45 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 473 s
    PASS  power        6 of 6 items passed, 540 s
    PASS  lvs          11 of 11 items passed, 898 s
    PASS  drc          3 of 3 items passed, 1296 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sustained_msps=90.001 synth_cells=37015 die_area_um2=5.1628e+06 core_area_um2=5.0644e+06
      cell_area_um2=4.67e+05 wire_length_um=2.5531e+06 power_mw=140.93 period_ns=11.111
      setup_slack_ns=0.36576 hold_slack_ns=0.056328 timed_endpoints=33332 exceptions=12
      excepted_endpoints=156 max_delays_ns=11.111
    SIGNOFF PASS spadebill_lp: 31 passed; not applicable: frozen, rebuilt, levels

What repeated
-------------

The clean build gave the layout of run lp_signoff_02 bit for bit: the routed
DEF before power recovery has the MD5 sum 2b3ec81eff6981fc54d8d1400b6bcad8
(run lp_route_04), and the final DEF 96464226717e03ab2fbfa3a51699ce9c (run
lp_recover_05), with the final netlist 29edad65278f30288667e62e768b3f03. The
power recovery shrank the same 4,063 cells. The project's checks in ``make
signoff-lp`` passed as in the development runs: the placement and floorplan
checks, the pin comparison against release 1.2's table on the placed and the
final DEF (188 pins), the path classes, the skew report at ss and ff, the
scan check (7,692 flip-flops on 8 chains of 961 to 962, 60 unused spares)
and its failing cases, the scan shift simulation and the reset check of the
final netlist, and the crossing window (clk_cfg may lag by 0.277 ns and lead
by 0.344 ns, against 0.17 ns).

Hand-off
--------

``make handoff-lp`` ran at the release commit on the release build, and
``make handoff-check-lp`` read the views back: every view present and in the
manifest (which names commit ccecd21), the ports agreeing across the
abstract, netlists, models and constraints, every model within 7 ps of flat
timing and the reset pins within 0.5 ps, against a tolerance of 20 ps, and
the LEF's 188 pins and macro size equal to release 1.2's table, with the
LEF comparison's failing cases refused::

    readback: worst differences, model minus flat (ns)
      func ss_100C_1v60      rd_valid           setup      7.028     7.035   +0.007
      func ss_100C_1v60      rd_valid           hold       1.793     1.789   -0.005
    readback: PASS
    pin_compare: PASS, 188 pins compared (186 signal pins with 186 rectangles, supply pins VDD VSS in full),
      the macro size and every layer, rectangle, direction and use equal to the table

Continuous integration
----------------------

``make ci``, with the revision's ``make ci-revision`` added, passed in 26
minutes 0 seconds from a fresh clone of commit bf912e4 with an empty HOME,
through ``.ci/run`` as CI runs it. Commit ccecd21 changed only the README
after it.

The released grades
-------------------

Fresh clones of the same commit, each with an empty ``build/`` and an empty
HOME, rebuilt every released grade, no more than two sign-offs at a time:

.. list-table::
   :header-rows: 1

   * - Target
     - Layout rebuilt
     - Result
   * - ``make signoff``
     - releases 1.0, 1.1 and 1.2 at their MD5 sums (f133a3c5..., 6ce30409..., d6f0cd06...)
     - SIGNOFF PASS, 32 checks, record 16 of 16 equal, 28 min
   * - ``make signoff-1.1`` (same clone)
     - release 1.1
     - SIGNOFF PASS, 32 checks, record equal, 24 min
   * - ``make signoff-1.0`` (same clone)
     - release 1.0
     - SIGNOFF PASS, 31 checks, record equal, 21 min
   * - ``make signoff-100``
     - release 2.0 at its MD5 sums (routed f24e127d..., after the hold ECO 1a1bb591...)
     - SIGNOFF PASS, 31 checks, record 16 of 16 equal, 26 min
   * - ``make signoff-compact``
     - release 3.0 at its MD5 sum (706a63fa...)
     - SIGNOFF PASS, 31 checks, record 16 of 16 equal, crossing window passed, 29 min

The revision's changes to shared scripts (the trim options, the skew report's
classes of gated registers, the power recovery stage) act only when the
revision's build sets them, and these rebuilds show that the released
layouts did not move.

A dry run of the same rebuilds at commit 0a0f2f9 lost ``make signoff``'s
sign-off to the kernel's memory limit, with three sign-offs and the unit
proofs on the machine at once; run again alone it passed. The release
rebuilds above were therefore run two at a time.

