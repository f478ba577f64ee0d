Low-power revision, power recovery 05 and sign-off 02
=====================================================

Sign-off 01 failed electrical on the recovered layout: 44 pins over the
1.5 ns slew limit at ss and 5 over their capacitance limit, worst
rebuffer2556/X at 1.72 ns and 93.7 fF (run record "Low-power revision,
sign-off 01"). The power recovery stage had judged each batch of shrunk
cells on the routed parasitics, and then routed the nets at the resized
cells again. Read on those parasitics with rebuffer2556 at buf_1, its net
(457 um to ``_60323_/A1``) loaded it with 80 fF and its slew was 1.46 ns,
just inside the limit, so the batch was taken. The new route of that net
came out longer, at 93.7 fF.

Cause and fix
-------------

The batches left no room for the rerouted wires. The stage now judges each
batch at a slew limit of 1.2 ns (``RECOVER_SLEW_LIMIT_NS``), set in its own
session under the constraints' 1.5 ns, and after the reroute it fails if any
slew, capacitance or fanout miss at the constraints' own limits appeared
(commit 75ccf30). A cell's slew follows its load, so the tighter slew limit
also keeps the capacitance limit.

Run lp_recover_05 repeated the stage on lp_route_04 with that change. It
shrank 4,063 cells, against 5,613 in lp_recover_04, rerouted 9,896 nets and
reported no miss at 1.5 ns on the router's estimate::

    power_recovery: pass 1: 3530 cells shrunk, setup at ss 0.401 ns, hold at ff 0.066 ns
    power_recovery: pass 2: 375 cells shrunk, setup at ss 0.401 ns, hold at ff 0.066 ns
    power_recovery: pass 3: 221 cells shrunk, setup at ss 0.401 ns, hold at ff 0.066 ns
    power_recovery: slew violations at the constraints' limits: 0 before, 0 after
    power_recovery: capacitance violations at the constraints' limits: 0 before, 0 after

The skew report on the recovered DEF passed at ss and ff: insertion 3.391
and 1.262 ns, skew 0.323 and 0.163 ns, loops -0.067 to +0.029 ns at ss,
every scheduled member within 0.104 ns of plan at ss (AE1r) and 0.116 ns at
ff (AE0r), hold buffers 0.41%.

Sign-off 02
-----------

``signoff run signoff/spadebill_lp.toml -j 4 --record`` on that layout (final
DEF MD5 96464226717e03ab2fbfa3a51699ce9c) took 16 minutes::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        6 of 6 items passed
    PASS  goals        3 of 3 items passed
    figures: bench_sustained_msps=90.001 synth_cells=37015 ... power_mw=140.93 period_ns=11.111
        setup_slack_ns=0.36576 hold_slack_ns=0.056328
    SIGNOFF PASS spadebill_lp: 30 passed; not applicable: frozen, rebuilt, levels, record

The 14 figures were written to runs/signoff.csv as the revision's record.
``make GRADE=lp timing-figures`` on sign-off's parasitics and ``make GRADE=lp
crossing-window`` followed: clk_cfg may lag clk_core by 0.277 ns (hold from
``u_doppler.load_done_toggle`` to ``u_cfg_regs.load_done_seen`` at ff) and
lead it by 0.344 ns, both over the 0.17 ns window, with no ECO.

.. list-table:: Power recovery and sign-off, before and after
   :header-rows: 1

   * - Figure
     - lp_route_04
     - lp_recover_04 (sign-off 01)
     - lp_recover_05 (sign-off 02)
   * - cells shrunk
     - 0
     - 5,613
     - 4,063
   * - setup at ss, sign-off
     - +0.749 ns
     - +0.365 ns
     - +0.366 ns
   * - hold, sign-off
     - +0.061 ns
     - +0.049 ns
     - +0.056 ns
   * - slew and capacitance misses at ss
     - 0
     - 44 and 5
     - 0
   * - standard-cell area
     - 473,622 um2
     - 464,499 um2
     - 466,997 um2
   * - workload power at tt
     - 141.77 mW
     - 140.70 mW
     - 140.93 mW

The recovery now gives 0.84 mW, where the first form gave 1.07 mW with
misses. Worst setup at ss stays +0.366 ns, above the stage's floor of
+0.3 ns, and every hold at ff is positive.

Power by class
--------------

.. list-table:: Workload power at tt by class, mW
   :header-rows: 1

   * - Class
     - Release 1.2 (signoff_06)
     - Trial lp_route_01
     - Final (lp_signoff_02)
   * - Flip-flops
     - 36.79
     - 23.28
     - 23.20
   * - Clock gates and buffers
     - 18.11
     - 14.40
     - 14.30
   * - Combinational
     - 22.25
     - 23.84
     - 23.05
   * - Macros
     - 80.38
     - 80.38
     - 80.38
   * - Total
     - 157.53
     - 141.90
     - 140.93

The final layout comes to 140.93 mW, 4.07 mW under the goal of 145.0 mW
and 16.60 mW (10.5%) under release 1.2. The table by unit and class is the
Spadebill-SPEC power table of the low-power revision (``make
power-breakdown-lp-doc LP_POWER_DIR=build/signoff/spadebill_lp``), and
release 1.2's is in the specification's section "Low-power revision".

.. include:: ../doc/power_lp.rst

Static IR drop at ss with the specification's 6 mW a macro came to 6.83 mV
(0.38%) on VDD, at AO0, and 6.73 mV (0.37%) on VSS, against 7.39 and
7.33 mV for release 1.2. Both power and IR drop are estimates: the SRAMs
have a typical view only, and the activity comes from a simulation without
cell delays.

.. image:: ../doc/layout_lp.png
   :alt: Routed layout of spadebill_lp, run lp_recover_05

Checks of the final netlist and hand-off
----------------------------------------

On the same layout, ``make scan-check-lp`` passed (8 chains of 961 to 962
flip-flops, 7,692 on chains, 60 unused spares, no exceptions) with its
failing cases, the scan shift simulation passed (2,934 bits checked on each
chain), and the four-state reset check passed (33,011 checks). ``make
handoff-lp`` and ``make handoff-check-lp`` passed: every timing model within
7 ps of flat timing at every port and within 0.5 ps at the reset pins,
against 20 ps, and the LEF's 188 pins and die size equal to release 1.2's,
with the comparison failing on each planted fault. The views were built
from a working tree at commit 75ccf30 with documents being written, so the
manifest marks the commit as modified. The release build makes them again.
