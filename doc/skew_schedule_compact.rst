======================================================
Spadebill-SPEC skew schedule, area-reduced derivative
======================================================

This is the clk_core skew schedule of ``spadebill_compact`` as built in run compact_route_23, at commit f72d686. Each group's planned offset, and the reason for it, is given in the specification (Area-reduced derivative, Clock tree of the derivative). The realized offsets are read from the skew schedule report of the final layout at ss and at ff (``make skew-report-compact``), and this file is generated from that report by scripts/skew_schedule_table.py (``make skew-schedule-compact RUN=compact_route_23 COMMIT=f72d686``), so edit the generator or the schedule rather than this file.

Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was 3.038 ns at ss and 1.164 ns at ff. An arrival is taken midway between the early and late arrival at each clock pin. The parasitics were extracted with the kit's rule files, rules.openrcx.sky130A.max.calibre at ss and rules.openrcx.sky130A.min.calibre at ff.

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
     - -0.129
     - 0.129
     - 0.000
     - -0.067
     - 0.067
     - 0.15
     - yes
   * - F2w
     - 1
     - 0.000
     - 0.006
     - 0.006
     - 0.000
     - -0.005
     - 0.005
     - 0.15
     - yes
   * - F3w
     - 1
     - 0.000
     - -0.047
     - 0.047
     - 0.000
     - -0.005
     - 0.005
     - 0.15
     - yes
   * - F4w
     - 1
     - 0.000
     - 0.004
     - 0.004
     - 0.000
     - -0.017
     - 0.017
     - 0.15
     - yes
   * - F1r
     - 34
     - 0.000
     - -0.021 (-0.113 to 0.023)
     - 0.113
     - 0.000
     - -0.009 (-0.035 to 0.005)
     - 0.035
     - 0.15
     - yes
   * - F2r
     - 34
     - 0.000
     - 0.063 (-0.020 to 0.088)
     - 0.088
     - 0.000
     - 0.005 (-0.017 to 0.032)
     - 0.032
     - 0.15
     - yes
   * - F3r
     - 34
     - 0.000
     - 0.104 (-0.074 to 0.118)
     - 0.118
     - 0.000
     - 0.041 (-0.016 to 0.048)
     - 0.048
     - 0.15
     - yes
   * - F4r
     - 34
     - 0.000
     - 0.033 (-0.001 to 0.064)
     - 0.064
     - 0.000
     - 0.012 (0.008 to 0.032)
     - 0.032
     - 0.15
     - yes
   * - AE0w
     - 1
     - 0.000
     - 0.104
     - 0.104
     - 0.000
     - -0.074
     - 0.074
     - 0.15
     - yes
   * - AO0w
     - 1
     - 0.000
     - 0.029
     - 0.029
     - 0.000
     - -0.019
     - 0.019
     - 0.15
     - yes
   * - AE1w
     - 1
     - 0.000
     - -0.002
     - 0.002
     - 0.000
     - -0.041
     - 0.041
     - 0.15
     - yes
   * - AO1w
     - 1
     - 0.000
     - -0.013
     - 0.013
     - 0.000
     - -0.041
     - 0.041
     - 0.15
     - yes
   * - AE0r
     - 34
     - 0.000
     - 0.024 (0.007 to 0.092)
     - 0.092
     - 0.000
     - -0.096 (-0.103 to -0.066)
     - 0.103
     - 0.15
     - yes
   * - AO0r
     - 34
     - 0.000
     - 0.008 (-0.000 to 0.057)
     - 0.057
     - 0.000
     - -0.098 (-0.101 to -0.086)
     - 0.101
     - 0.15
     - yes
   * - AE1r
     - 34
     - 0.000
     - 0.038 (0.031 to 0.042)
     - 0.042
     - 0.000
     - -0.081 (-0.086 to -0.078)
     - 0.086
     - 0.15
     - yes
   * - AO1r
     - 34
     - 0.000
     - -0.062 (-0.072 to 0.049)
     - 0.072
     - 0.000
     - -0.113 (-0.118 to -0.069)
     - 0.118
     - 0.15
     - yes
   * - loop even
     - 208
     - 0.000
     - 0.015 (-0.046 to 0.040)
     - 0.046
     - 0.000
     - 0.011 (-0.010 to 0.020)
     - 0.020
     - 0.15
     - yes
   * - loop odd
     - 208
     - 0.000
     - 0.018 (-0.038 to 0.029)
     - 0.038
     - 0.000
     - 0.012 (-0.008 to 0.017)
     - 0.017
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
     - 3.201
     - 1.228
     - 3.5
     - yes
   * - clk_core insertion delay, mean of registers (ns)
     - 3.040
     - 1.163
     -
     -
   * - clk_cfg mean arrival from the reference (ns)
     - 0.003
     - -0.049
     -
     -
   * - skew among the 6,877 flip-flops outside the groups (ns)
     - 0.285
     - 0.162
     - 0.6
     - yes
   * - hold buffers of standard-cell area (%)
     - 0.42
     - 0.42
     - under 8
     - yes

The hold buffers are the 295 instances that hold repair named hold*, 2,004.4 um2 of 475,180.7 um2 of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's verdict was PASS at ss and PASS at ff.

