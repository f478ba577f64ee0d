100 MHz grade, sign-off run 01
==============================

The final layout of the 100 MHz grade, run 04's (routed layout of run 03 with
the crossing hold ECO, commit 6cce56d), was signed off with
``signoff run signoff/spadebill_100.toml -j 8 --record`` in 45 minutes. The
project's own checks had passed on the same layout and netlist: the skew
report at ss and ff, the pin comparison with release 1.2, the scan check
against the chain file with its failing cases, the scan shift simulation and
the reset check.

Verdict: SIGNOFF PASS, 30 checks passed, and frozen, rebuilt, levels and
record had nothing to judge. The run wrote 14 figures of the grade into
runs/signoff.csv under ``spadebill_100``.

::

    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          25 of 25 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spadebill_100: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Main figures, 100 MHz grade against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff_06)
     - 100 MHz grade
   * - clk_core period (ns)
     - 11.111
     - 10.0
   * - Worst setup, ss (ns)
     - +0.888
     - +0.809
   * - Worst hold, ff (ns)
     - +0.076
     - +0.046
   * - Sustained throughput (MS/s)
     - 90.001
     - 100.000
   * - Workload power at tt (mW)
     - 157.5
     - 171.6
   * - IR drop, VDD (mV)
     - 7.39
     - 8.47
   * - Cells, sign-off's count without buffers and ties
     - 40,370
     - 39,287
   * - Standard-cell area (um2)
     - 479,088
     - 496,456
   * - LVS instances
     - 414,982
     - 421,865

The worst setup path runs from ``u_cfg_regs.scale[0]`` on clk_cfg into the
coarse FFT's first delay line, a crossing timed at one clk_core period. The
worst hold path is in shift mode at ff, from ``smp_q`` into the filter bank,
as in the 90 MHz grade. The timing figures on sign-off's parasitics (``make
timing-figures-100``) put the clk_core and clk_cfg crossings at +0.809 and
+2.596 ns of setup at ss and +0.198 and +0.283 ns of hold at ff, so clk_cfg
may lag clk_core by 0.283 ns and lead it by 0.198 ns at the pins.

Before the ECO, run 03's layout had passed 29 checks of a sign-off run that
was stopped before drc, faults and goals, to sign off the ECO's layout in its
place.

The hand-off views of this layout (``make handoff-100``) passed the read-back
(``make handoff-check-100``): every port of the five models within 5 ps of
flat timing and the reset pins within 0.5 ps, and the abstract's 188 pins,
supply straps and size equal to release 1.2's.

Not run on this layout: the sign-off configurations of the 90 MHz releases,
which have their own builds.
