======================================================
Spadebill-SPEC skew schedule, area-reduced derivative
======================================================

This is the clk_core skew schedule of ``spadebill_compact`` as built in run compact_signoff_02, at commit 44dbdc1. Each group's planned offset, and the reason for it, is given in the specification (Area-reduced derivative, Clock tree of the derivative). The realized offsets are read from the skew schedule report of the final layout at ss and at ff (``make skew-report-compact``), and this file is generated from that report by scripts/skew_schedule_table.py (``make skew-schedule-compact RUN=compact_signoff_02 COMMIT=44dbdc1``), so edit the generator or the schedule rather than this file.

Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was 3.173 ns at ss and 1.205 ns at ff. An arrival is taken midway between the early and late arrival at each clock pin. The parasitics were extracted with the kit's rule files, rules.openrcx.sky130A.max.calibre at ss and rules.openrcx.sky130A.min.calibre at ff.

Groups
======

The realized offset is the mean over the group's members, with the earliest and latest member in parentheses. The limit of 0.15 ns applies to every member, so the difference given is that of the member furthest from its plan.

.. list-table:: Planned and realized offsets (ns)
   :header-rows: 1
   :widths: 10 7 7 16 8 7 16 8 6 7

   * - Group
     - Members
     - Plan at ss
     - Realized at ss
     - Difference at ss
     - Plan at ff
     - Realized at ff
     - Difference at ff
     - Limit
     - Within
   * - F1w
     - 1
     - 0.000
     - 0.014
     - 0.014
     - 0.000
     - 0.017
     - 0.017
     - 0.15
     - yes
   * - F2w
     - 1
     - 0.000
     - 0.003
     - 0.003
     - 0.000
     - 0.001
     - 0.001
     - 0.15
     - yes
   * - F3w
     - 1
     - 0.000
     - -0.006
     - 0.006
     - 0.000
     - -0.012
     - 0.012
     - 0.15
     - yes
   * - F4w
     - 1
     - 0.000
     - 0.014
     - 0.014
     - 0.000
     - 0.008
     - 0.008
     - 0.15
     - yes
   * - F1r
     - 34
     - 0.000
     - -0.005 (-0.017 to 0.009)
     - 0.017
     - 0.000
     - -0.006 (-0.012 to -0.004)
     - 0.012
     - 0.15
     - yes
   * - F2r
     - 34
     - 0.000
     - 0.006 (0.000 to 0.029)
     - 0.029
     - 0.000
     - 0.007 (0.006 to 0.011)
     - 0.011
     - 0.15
     - yes
   * - F3r
     - 34
     - 0.000
     - -0.004 (-0.037 to 0.077)
     - 0.077
     - 0.000
     - -0.007 (-0.016 to 0.009)
     - 0.016
     - 0.15
     - yes
   * - F4r
     - 34
     - 0.000
     - -0.013 (-0.033 to 0.023)
     - 0.033
     - 0.000
     - -0.002 (-0.009 to 0.015)
     - 0.015
     - 0.15
     - yes
   * - AE0w
     - 1
     - 0.000
     - 0.058
     - 0.058
     - 0.000
     - -0.026
     - 0.026
     - 0.15
     - yes
   * - AO0w
     - 1
     - 0.000
     - 0.048
     - 0.048
     - 0.000
     - -0.084
     - 0.084
     - 0.15
     - yes
   * - AE1w
     - 1
     - 0.000
     - 0.014
     - 0.014
     - 0.000
     - -0.028
     - 0.028
     - 0.15
     - yes
   * - AO1w
     - 1
     - 0.000
     - 0.008
     - 0.008
     - 0.000
     - -0.019
     - 0.019
     - 0.15
     - yes
   * - AE0r
     - 34
     - 0.000
     - 0.108 (0.077 to 0.128)
     - 0.128
     - 0.000
     - -0.084 (-0.102 to -0.076)
     - 0.102
     - 0.15
     - yes
   * - AO0r
     - 34
     - 0.000
     - -0.001 (-0.012 to 0.057)
     - 0.057
     - 0.000
     - -0.104 (-0.109 to -0.079)
     - 0.109
     - 0.15
     - yes
   * - AE1r
     - 34
     - 0.000
     - 0.022 (-0.064 to 0.039)
     - 0.064
     - 0.000
     - -0.100 (-0.140 to -0.092)
     - 0.140
     - 0.15
     - yes
   * - AO1r
     - 34
     - 0.000
     - 0.040 (0.033 to 0.065)
     - 0.065
     - 0.000
     - -0.087 (-0.090 to -0.078)
     - 0.090
     - 0.15
     - yes
   * - loop even
     - 208
     - 0.000
     - 0.019 (-0.000 to 0.031)
     - 0.031
     - 0.000
     - 0.018 (0.009 to 0.023)
     - 0.023
     - 0.15
     - yes
   * - loop odd
     - 208
     - 0.000
     - 0.029 (0.013 to 0.054)
     - 0.054
     - 0.000
     - 0.022 (0.015 to 0.030)
     - 0.030
     - 0.15
     - yes

Tree and hold buffers
=====================

.. list-table:: Clock tree figures
   :header-rows: 1
   :widths: 40 10 10 10 8

   * - Figure
     - ss
     - ff
     - Limit
     - Within
   * - clk_core insertion delay, latest register (ns)
     - 3.301
     - 1.236
     - 3.5
     - yes
   * - clk_core insertion delay, mean of registers (ns)
     - 3.175
     - 1.204
     -
     -
   * - clk_cfg mean arrival from the reference (ns)
     - 0.019
     - -0.055
     -
     -
   * - skew among the 6,873 flip-flops outside the groups (ns)
     - 0.319
     - 0.136
     - 0.6
     - yes
   * - hold buffers of standard-cell area (%)
     - 0.44
     - 0.44
     - under 8
     - yes

The hold buffers are the 258 instances that hold repair named hold*, 2,067.0 um2 of 468,419.3 um2 of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's verdict was PASS at ss and PASS at ff.

