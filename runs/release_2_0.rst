Release 2.0
===========

Release 2.0 is commit 1fe9d77: the 100 MHz grade ``spadebill_100``, release
1.2's function signed off at a clk_core period of 10.0 ns on the die, pins and
abstract of release 1.2. A fresh clone of that commit, beside the project's
locked limits and with an empty ``build/``, ran ``make signoff-100 THREADS=4
SIGNOFF_ARGS="--release -j 8"`` in 62 minutes (sign-off's own runs with eight
threads, the flow with four): synthesis at 10 ns, placement with release
1.2's pins and the spare clusters, the clock tree, routing, the crossing hold
ECO, the project's own checks, and the whole sign-off under the release bars.
On the same build and at the same commit, ``make handoff-100 THREADS=4`` and
``make handoff-check-100 THREADS=4`` followed.

Verdict: SIGNOFF PASS under the release bars, 31 checks passed (record compared
the figures with runs/signoff.csv from run g100_signoff_01); frozen, rebuilt
and levels were not applicable. Nothing was open.

::

    PASS  equiv        6 of 6 items passed, 144 s
    PASS  slack        45 of 45 items passed, 416 s
    PASS  sdc          25 of 25 items passed, 685 s
    PASS  lvs          11 of 11 items passed, 1650 s
    PASS  drc          3 of 3 items passed, 2727 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sustained_msps=100 synth_cells=39538 die_area_um2=5.1628e+06
             cell_area_um2=4.9646e+05 power_mw=171.62 period_ns=10 setup_slack_ns=0.80857
             hold_slack_ns=0.045738 max_delays_ns=10 ...
    SIGNOFF PASS spadebill_100: 31 passed; not applicable: frozen, rebuilt, levels

What repeated
-------------

The clean build gave the layout of run g100_signoff_01 bit for bit: the routed
DEF before the ECO has the MD5 sum f24e127da9014be6ab9496fe472f54e7, the final
DEF after the crossing hold ECO 1a1bb591400403478baf4304176dc97c, and the final
netlist cf32ee2de8b777b6b29a99bb05e53325, in both builds. The project's checks
in ``make signoff-100`` passed as in the development runs: the placed, floorplan
and pin checks (188 pins equal to release 1.2's on the placed and the final
DEF), the path classes, the skew report at ss and ff on the routed and the final
layout, the scan check (7,630 flip-flops on 8 chains of 953 to 954, equal to the
chain file, 60 unused spares) and its four failing cases, the scan shift
simulation and the reset check of the final netlist.

Hand-off
--------

``make handoff-100`` ran at the release commit on the release build (10
minutes), and ``make handoff-check-100`` read the views back: every view
present and in the manifest (which names commit 1fe9d77), the ports agreeing
across the abstract, netlists, models and constraints, every model within 5 ps
of flat timing and the reset pins within 0.5 ps, against a tolerance of 20 ps,
and the abstract's 188 pins, supply straps and size equal to release 1.2's pin
table, with the LEF comparison's failing cases refused::

    readback: worst differences, model minus flat (ns)
      func ss_100C_1v60      rd_data[14]        setup      7.033     7.036   +0.003
      func ss_100C_1v60      axil_rdata[4]      hold       2.839     2.842   +0.003
    readback: PASS
    pin_compare: PASS, 188 pins compared (186 signal pins with 186 rectangles,
      supply pins VDD VSS in full), the macro size and every layer, rectangle,
      direction and use equal to the table

The 90 MHz releases
-------------------

A second fresh clone of the same commit, with its own empty ``build/``, ran
``make signoff THREADS=4`` beside the release run, in 71 minutes. It rebuilt
release 1.0 and 1.1 at their release MD5 sums (f133a3c5fbb9a4c88e1dc1cca8cc8a39
and 6ce3040960a49d48f88a74db3ff754a7, which ``make eco-start-check`` and ``make
metal-start-check`` require) and release 1.2 at its own
(d6f0cd06c0437715f09769d7b6f76d3b), and gave SIGNOFF PASS with the 90 MHz
grade's configuration, 32 checks, record 16 of 16 equal to run signoff_06. The
shared constraints, now written with the period as a variable, therefore give
the 90 MHz grade what they gave before.

The sign-offs of releases 1.1 and 1.0 under their own configurations were then
run on that build, one after the other, with ``make signoff-1.1 THREADS=6`` and
``make signoff-1.0 THREADS=6``. Each first checks that its layout is the one at
the release sum, and the final DEFs in that build were read again afterwards:
base f133a3c5fbb9a4c88e1dc1cca8cc8a39, eco 6ce3040960a49d48f88a74db3ff754a7,
metal d6f0cd06c0437715f09769d7b6f76d3b. Both gave SIGNOFF PASS, each with its
record 16 of 16 equal::

    SIGNOFF PASS spadebill-1.1: 32 passed; not applicable: rebuilt, levels
    figures: bench_sustained_msps=90.001 synth_cells=38356 ... power_mw=157.53
      period_ns=11.111 setup_slack_ns=0.88827 hold_slack_ns=0.076047 ...
      max_delays_ns=11.111
    SIGNOFF PASS spadebill-1.0: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_sustained_msps=90.001 synth_cells=38302 ... power_mw=157.48
      period_ns=11.111 setup_slack_ns=0.88826 hold_slack_ns=0.075792 ...
      max_delays_ns=11.111

The sign-off itself took 37 minutes for release 1.1 and 44 for release 1.0,
most of it in DRC. A first attempt ran both at once in the one build, and their
skew reports wrote the same parasitics file together, which stopped ``make
signoff-1.1`` with a parser error; that attempt was ended by a stop of the
machine, and the two were then run one after the other as above.
