Area-reduced derivative, sign-off run 02
========================================

The final layout of the derivative, run compact_route_12's (commit 44dbdc1,
final DEF MD5 706a63fa9f823fd77b46ec668c765c4f), was signed off with
``make signoff-compact SIGNOFF_ARGS=--record``, which ran the project's own
checks on the same layout and netlist first: the floorplan and placement
checks, the pin order against release 1.2's table on the placed and the
final DEF, the skew report at ss and ff, the scan check with its failing
cases, the scan shift simulation of the final netlist and the reset check.
Sign-off itself took 16 minutes at four cores; the timing figures and the
crossing window followed.

Verdict: SIGNOFF PASS, 30 checks passed, and frozen, rebuilt, levels and
record had nothing to judge. The run wrote 14 figures of the derivative into
runs/signoff.csv under ``spadebill_compact``. Excerpt of its summary:

::

    PASS  equiv        6 of 6 items passed, 125 s
    PASS  bench        17 of 17 items passed, 284 s
    PASS  routing      6 of 6 items passed, 438 s
    PASS  lvs          11 of 11 items passed, 522 s
    PASS  electrical   19 of 19 items passed, 552 s
    PASS  slack        45 of 45 items passed, 553 s
    PASS  clocks       16 of 16 items passed, 646 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  drc          3 of 3 items passed, 872 s
    PASS  mutants      2 of 2 items passed, 932 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_sustained_msps=90.001 synth_cells=38003 die_area_um2=4.1269e+06 core_area_um2=4.0364e+06
      cell_area_um2=4.6846e+05 wire_length_um=2.1735e+06 power_mw=155.28 period_ns=11.111
      setup_slack_ns=0.30046 hold_slack_ns=0.078042 timed_endpoints=32794 exceptions=12
      excepted_endpoints=160 max_delays_ns=11.111
    SIGNOFF PASS spadebill_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Main figures, derivative against release 1.2 (run signoff_06)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Derivative
   * - Die area
     - 5,162,759 um^2
     - 4,126,858 um^2 (79.9%)
   * - Worst setup, ss
     - +0.888 ns
     - +0.300 ns, ``u_doppler.slope[0]`` to ``slope[31]``
   * - Worst hold, ff
     - +0.076 ns
     - +0.078 ns, shift mode
   * - Workload power at tt
     - 157.5 mW
     - 155.3 mW (SRAMs 80.4, clock 17.0)
   * - Static IR drop, VDD and VSS
     - 7.39 and 7.33 mV
     - 8.06 and 7.83 mV (0.45% and 0.44%), 106 feed points a net
   * - Clock slew at tt, worst register pin
     -
     - 122.7 ps against 150 ps
   * - Wire length
     - 2.199 m
     - 2.173 m
   * - Sustained throughput
     - 90.001 MS/s
     - 90.001 MS/s

Own checks on the same layout (from the run's log):

::

    pin_order: PASS, 186 signal pins on the same sides and layers and in the same order along each side as the table (west 37, east 38, north 111, south 0)
    scan_check: PASS, 8 chains of 948 to 958 flip-flops, 7630 on chains, 60 unused spares, 0 exceptions off the chains
    scan-check-case: PASS, every bad input was refused
    scan_shift_sim: PASS
    RESET XPROP PASS
    crossing_window: clk_cfg may lag clk_core by 0.275 ns and lead it by 0.380 ns
    crossing_window: PASS, every crossing leaves at least 0.170 ns

The skew report of the layout (run compact_route_12) passed at ss and ff:
insertion to the latest register 3.301 and 1.236 ns, skew among the
unscheduled flip-flops 0.319 and 0.136 ns, every scheduled member within
0.128 ns of its plan at ss (AE0r) and 0.140 ns at ff (AE1r), hold buffers
0.44% of the standard-cell area. The skew schedule, spare cell and pin
documents of the derivative and its layout picture were generated from this
layout.
