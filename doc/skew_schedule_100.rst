============================================
Spadebill-SPEC skew schedule, 100 MHz grade
============================================

This is the clk_core skew schedule of ``spadebill_100`` as built in run g100_signoff_02, at commit 89360ae. Each group's planned offset, and the reason for it, is given in the specification (100 MHz speed grade, Skew schedule of the grade). The realized offsets are read from the skew schedule report of the final layout at ss and at ff (``make skew-report-100``), and this file is generated from that report by scripts/skew_schedule_table.py (``make skew-schedule-100 RUN=g100_signoff_02 COMMIT=89360ae``), so edit the generator or the schedule rather than this file.

Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was 2.812 ns at ss and 1.088 ns at ff. An arrival is taken midway between the early and late arrival at each clock pin. The parasitics were extracted with the kit's rule files, rules.openrcx.sky130A.max.calibre at ss and rules.openrcx.sky130A.min.calibre at ff.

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
     - -0.003
     - 0.003
     - 0.000
     - -0.003
     - 0.003
     - 0.15
     - yes
   * - F2w
     - 1
     - 0.000
     - -0.018
     - 0.018
     - 0.000
     - -0.006
     - 0.006
     - 0.15
     - yes
   * - F3w
     - 1
     - 0.000
     - -0.027
     - 0.027
     - 0.000
     - -0.006
     - 0.006
     - 0.15
     - yes
   * - F4w
     - 1
     - 0.000
     - 0.002
     - 0.002
     - 0.000
     - 0.004
     - 0.004
     - 0.15
     - yes
   * - F1r
     - 34
     - 0.000
     - 0.001 (-0.031 to 0.022)
     - 0.031
     - 0.000
     - -0.004 (-0.009 to 0.000)
     - 0.009
     - 0.15
     - yes
   * - F2r
     - 34
     - 0.000
     - -0.023 (-0.026 to -0.007)
     - 0.026
     - 0.000
     - -0.005 (-0.006 to -0.004)
     - 0.006
     - 0.15
     - yes
   * - F3r
     - 34
     - 0.000
     - -0.024 (-0.034 to -0.014)
     - 0.034
     - 0.000
     - -0.004 (-0.007 to -0.001)
     - 0.007
     - 0.15
     - yes
   * - F4r
     - 34
     - 0.000
     - -0.021 (-0.027 to 0.041)
     - 0.041
     - 0.000
     - -0.004 (-0.007 to 0.023)
     - 0.023
     - 0.15
     - yes
   * - AE0w
     - 1
     - 0.000
     - 0.018
     - 0.018
     - 0.000
     - -0.024
     - 0.024
     - 0.15
     - yes
   * - AO0w
     - 1
     - 0.000
     - 0.035
     - 0.035
     - 0.000
     - -0.011
     - 0.011
     - 0.15
     - yes
   * - AE1w
     - 1
     - 0.000
     - -0.063
     - 0.063
     - 0.000
     - -0.049
     - 0.049
     - 0.15
     - yes
   * - AO1w
     - 1
     - 0.000
     - -0.011
     - 0.011
     - 0.000
     - -0.037
     - 0.037
     - 0.15
     - yes
   * - AE0r
     - 34
     - 0.000
     - 0.085 (0.065 to 0.103)
     - 0.103
     - 0.000
     - -0.073 (-0.084 to -0.065)
     - 0.084
     - 0.15
     - yes
   * - AO0r
     - 34
     - 0.000
     - 0.075 (0.062 to 0.090)
     - 0.090
     - 0.000
     - -0.077 (-0.082 to -0.070)
     - 0.082
     - 0.15
     - yes
   * - AE1r
     - 34
     - 0.000
     - 0.033 (0.025 to 0.067)
     - 0.067
     - 0.000
     - -0.082 (-0.086 to -0.070)
     - 0.086
     - 0.15
     - yes
   * - AO1r
     - 34
     - 0.000
     - 0.062 (-0.020 to 0.067)
     - 0.067
     - 0.000
     - -0.076 (-0.114 to -0.073)
     - 0.114
     - 0.15
     - yes
   * - loop even
     - 208
     - 0.000
     - -0.026 (-0.061 to 0.001)
     - 0.061
     - 0.000
     - -0.004 (-0.019 to 0.006)
     - 0.019
     - 0.15
     - yes
   * - loop odd
     - 208
     - 0.000
     - -0.007 (-0.062 to 0.004)
     - 0.062
     - 0.000
     - 0.003 (-0.019 to 0.007)
     - 0.019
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
     - 2.967
     - 1.122
     - 3.5
     - yes
   * - clk_core insertion delay, mean of registers (ns)
     - 2.811
     - 1.086
     -
     -
   * - clk_cfg mean arrival from the reference (ns)
     - 0.017
     - -0.066
     -
     -
   * - skew among the 6,877 flip-flops outside the groups (ns)
     - 0.217
     - 0.120
     - 0.6
     - yes
   * - hold buffers of standard-cell area (%)
     - 0.23
     - 0.23
     - under 8
     - yes

The hold buffers are the 268 instances that hold repair named hold*, 1,117.3 um2 of 486,556.6 um2 of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's verdict was PASS at ss and PASS at ff.

