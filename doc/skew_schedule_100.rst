============================================
Spadebill-SPEC skew schedule, 100 MHz grade
============================================

This is the clk_core skew schedule of ``spadebill_100`` as built in run g100_signoff_01, at commit 6cce56d. Each group's planned offset, and the reason for it, is given in the specification (100 MHz speed grade, Skew schedule of the grade). The realized offsets are read from the skew schedule report of the final layout at ss and at ff (``make skew-report-100``), and this file is generated from that report by scripts/skew_schedule_table.py (``make skew-schedule-100 RUN=g100_signoff_01 COMMIT=6cce56d``), so edit the generator or the schedule rather than this file.

Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was 3.354 ns at ss and 1.259 ns at ff. An arrival is taken midway between the early and late arrival at each clock pin. The parasitics were extracted with the kit's rule files, rules.openrcx.sky130A.max.calibre at ss and rules.openrcx.sky130A.min.calibre at ff.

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
     - 0.024
     - 0.024
     - 0.000
     - 0.012
     - 0.012
     - 0.15
     - yes
   * - F2w
     - 1
     - 0.000
     - -0.006
     - 0.006
     - 0.000
     - 0.005
     - 0.005
     - 0.15
     - yes
   * - F3w
     - 1
     - 0.000
     - -0.005
     - 0.005
     - 0.000
     - -0.001
     - 0.001
     - 0.15
     - yes
   * - F4w
     - 1
     - 0.000
     - -0.046
     - 0.046
     - 0.000
     - -0.017
     - 0.017
     - 0.15
     - yes
   * - F1r
     - 34
     - 0.000
     - 0.011 (-0.029 to 0.036)
     - 0.036
     - 0.000
     - 0.007 (-0.009 to 0.020)
     - 0.020
     - 0.15
     - yes
   * - F2r
     - 34
     - 0.000
     - -0.005 (-0.013 to 0.094)
     - 0.094
     - 0.000
     - 0.003 (0.001 to 0.030)
     - 0.030
     - 0.15
     - yes
   * - F3r
     - 34
     - 0.000
     - 0.020 (-0.015 to 0.064)
     - 0.064
     - 0.000
     - 0.015 (-0.007 to 0.045)
     - 0.045
     - 0.15
     - yes
   * - F4r
     - 34
     - 0.000
     - 0.111 (0.066 to 0.122)
     - 0.122
     - 0.000
     - 0.035 (0.016 to 0.039)
     - 0.039
     - 0.15
     - yes
   * - AE0w
     - 1
     - 0.000
     - -0.002
     - 0.002
     - 0.000
     - -0.038
     - 0.038
     - 0.15
     - yes
   * - AO0w
     - 1
     - 0.000
     - 0.031
     - 0.031
     - 0.000
     - -0.012
     - 0.012
     - 0.15
     - yes
   * - AE1w
     - 1
     - 0.000
     - -0.032
     - 0.032
     - 0.000
     - -0.059
     - 0.059
     - 0.15
     - yes
   * - AO1w
     - 1
     - 0.000
     - -0.010
     - 0.010
     - 0.000
     - -0.049
     - 0.049
     - 0.15
     - yes
   * - AE0r
     - 34
     - 0.000
     - -0.010 (-0.016 to 0.056)
     - 0.056
     - 0.000
     - -0.081 (-0.083 to -0.064)
     - 0.083
     - 0.15
     - yes
   * - AO0r
     - 34
     - 0.000
     - -0.119 (-0.133 to 0.002)
     - 0.133
     - 0.000
     - -0.130 (-0.136 to -0.077)
     - 0.136
     - 0.15
     - yes
   * - AE1r
     - 34
     - 0.000
     - -0.034 (-0.108 to -0.024)
     - 0.108
     - 0.000
     - -0.094 (-0.129 to -0.090)
     - 0.129
     - 0.15
     - yes
   * - AO1r
     - 34
     - 0.000
     - -0.020 (-0.037 to -0.013)
     - 0.037
     - 0.000
     - -0.081 (-0.097 to -0.077)
     - 0.097
     - 0.15
     - yes
   * - loop even
     - 208
     - 0.000
     - 0.025 (-0.014 to 0.041)
     - 0.041
     - 0.000
     - 0.006 (-0.010 to 0.015)
     - 0.015
     - 0.15
     - yes
   * - loop odd
     - 208
     - 0.000
     - 0.027 (0.014 to 0.041)
     - 0.041
     - 0.000
     - 0.007 (0.000 to 0.012)
     - 0.012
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
     - 3.476
     - 1.315
     - 3.5
     - yes
   * - clk_core insertion delay, mean of registers (ns)
     - 3.356
     - 1.258
     -
     -
   * - clk_cfg mean arrival from the reference (ns)
     - 0.109
     - -0.004
     -
     -
   * - skew among the 6,873 flip-flops outside the groups (ns)
     - 0.264
     - 0.125
     - 0.6
     - yes
   * - hold buffers of standard-cell area (%)
     - 0.19
     - 0.19
     - under 8
     - yes

The hold buffers are the 211 instances that hold repair named hold*, 960.9 um2 of 496,383.6 um2 of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's verdict was PASS at ss and PASS at ff.

