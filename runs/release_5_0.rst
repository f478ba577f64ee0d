Release 5.0
===========

Release 5.0 is commit ad3818d: the six-macro derivative
``spadebill_sixmacro``, release 4.0's function cycle for cycle at every
output port in functional mode with F3 and F4 in flip-flop memories, six
SRAM macros, on its own outline of 2,754.48 x 1,729.92 um at a workload power
of 129.63 mW against the goal of 135.0 mW. A fresh clone of that commit,
beside the project's locked limits and with an empty ``build/`` and an empty
HOME, ran ``make signoff-sixmacro SIGNOFF_ARGS=--release`` in 47 minutes at
the default four threads (04:00 to 04:47 on 2026-12-25, while nothing else
ran on the machine but the hand-off steps below): the macro views,
synthesis, placement on the frozen outline with its checks, the pin order of
the placed DEF and the path classes, the clock tree in regions, routing with
the trim, GDS, power recovery, fill, the skew report of the final layout,
the pin order of the final DEF, the scan check with its cases, the scan
shift and reset simulations of the final netlist, the whole sign-off under
the release bars, the timing figures and the crossing window. On the same
build and at the same commit, ``make handoff-sixmacro`` and ``make
handoff-check-sixmacro`` followed.

Verdict: SIGNOFF PASS under the release bars, 31 checks passed (record
compared the figures with runs/signoff.csv from run sixmacro_signoff_02, 16
of 16 equal); frozen, rebuilt and levels were not applicable. Nothing was
open.

::

    PASS  equiv        6 of 6 items passed, 109 s
    PASS  power        6 of 6 items passed, 438 s
    PASS  electrical   19 of 19 items passed, 569 s
    PASS  slack        45 of 45 items passed, 569 s
    PASS  lvs          11 of 11 items passed, 888 s
    PASS  ir           2 of 2 items passed, 919 s
    PASS  clocks       16 of 16 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 1404 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sustained_msps=90.001 synth_cells=49111 die_area_um2=4.765e+06 core_area_um2=4.6705e+06
      cell_area_um2=6.9242e+05 wire_length_um=3.9392e+06 power_mw=129.63 period_ns=11.111
      setup_slack_ns=0.3972 hold_slack_ns=0.10249 timed_endpoints=58168 exceptions=12
      excepted_endpoints=156 max_delays_ns=11.111
    SIGNOFF PASS spadebill_sixmacro: 31 passed; not applicable: frozen, rebuilt, levels

What repeated
-------------

The clean build gave the layout of run sixmacro_signoff_02 bit for bit: the
routed DEF before power recovery has the MD5 sum
1e6613af0ea554cf1392f73b61902da6 (run sixmacro_trial_12), and the final DEF
593f4fadfbab4c520441601526230320 (run sixmacro_recover_02), with the final
netlist de695c15a4f8bc2c8ab0a493a4cfccdd. The power recovery shrank the same
3,486 cells. The project's checks passed as in the development runs: the
scan check (13,849 flip-flops on 8 chains of 1,730 to 1,732, 60 unused
spares) and its failing cases, the pin order of the final DEF (186 signal
pins on release 1.2's sides and layers, in its order), and the crossing
window (clk_cfg may lag by 0.347 ns and lead by 0.308 ns, against 0.17 ns).

Hand-off
--------

``make handoff-sixmacro`` ran at the release commit on the release build,
and ``make handoff-check-sixmacro`` read the views back, in 5 minutes
together: every view present and in the manifest, which names commit
ad3818d, the ports agreeing across the abstract, netlists, models and
constraints, every compared port of the five models within 4 ps of flat
timing and the reset pins within 0.5 ps, against a tolerance of 20 ps, and
the LEF's 186 signal pins on release 1.2's sides and layers and in its order
along each side, with the order comparison's failing cases refused::

    readback: worst differences, model minus flat (ns)
      func ss_100C_1v60      axil_rdata[25]     hold       3.168     3.171   +0.003
    readback: PASS
    pin_order: PASS, 186 signal pins on the same sides and layers and in the same order
      along each side as the table (west 37, east 38, north 111, south 0)
    pin-order-case: PASS, every bad copy was refused for its own reason

Released grades
---------------

Every released grade was rebuilt from clean clones of commit 829be20, the
last that changed scripts they share, with an empty HOME: ``make
signoff-1.0``, ``make signoff-1.1`` and ``make signoff`` at release 1.0's,
1.1's and 1.2's final DEF MD5 sums (f133a3c5fbb9a4c88e1dc1cca8cc8a39,
6ce3040960a49d48f88a74db3ff754a7, d6f0cd06c0437715f09769d7b6f76d3b), ``make
signoff-100`` at release 2.0's (f24e127da9014be6ab9496fe472f54e7 before and
1a1bb591400403478baf4304176dc97c after its ECO), ``make signoff-compact`` at
release 3.0's (706a63fa9f823fd77b46ec668c765c4f) and ``make signoff-lp`` at
release 4.0's (96464226717e03ab2fbfa3a51699ce9c), each with SIGNOFF PASS and
its record equal, 16 of 16. The sign-offs of ``make signoff`` and ``make
signoff-100`` were first stopped by the machine's memory, with four
sign-offs running side by side, and were run again in the same clones.
From 829be20 to ad3818d only the derivative's own settings and targets and
the documents changed (``git diff --stat 829be20 ad3818d``), so those builds
were not run again from the release commit.

Continuous integration
----------------------

``make ci`` with the derivative took 15 minutes 22 seconds from a clean clone
of commit ece3a9c with an empty HOME (README). From a clean clone of commit 4839ca6, after the release
commit with documents alone changed, ``.ci/run`` with an empty HOME passed
``make ci`` in 14 minutes 41 seconds (881 s, 20 parts four at a time), while
nothing else ran on the machine.
