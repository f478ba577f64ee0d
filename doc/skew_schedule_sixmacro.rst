===================================================
Spadebill-SPEC skew schedule, six-macro derivative
===================================================

This is the clk_core skew schedule of ``spadebill_sixmacro`` as built in run sixmacro_recover_02, at commit 2d20fac. Each group's planned offset, and the reason for it, is given in the specification (Six-macro derivative, Clock tree of the six-macro derivative). The realized offsets are read from the skew schedule report of the final layout at ss and at ff (``make GRADE=sixmacro recover-skew-report``), and this file is generated from that report by scripts/skew_schedule_table.py (``make skew-schedule-sixmacro RUN=sixmacro_recover_02 COMMIT=2d20fac``), so edit the generator or the schedule rather than this file.

Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was 3.224 ns at ss and 1.188 ns at ff. An arrival is taken midway between the early and late arrival at each clock pin. The parasitics were extracted with the kit's rule files, rules.openrcx.sky130A.max.calibre at ss and rules.openrcx.sky130A.min.calibre at ff.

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
     - 0.022
     - 0.022
     - 0.000
     - 0.030
     - 0.030
     - 0.15
     - yes
   * - F2w
     - 1
     - 0.000
     - -0.103
     - 0.103
     - 0.000
     - -0.026
     - 0.026
     - 0.15
     - yes
   * - F1r
     - 34
     - 0.000
     - 0.022 (-0.015 to 0.041)
     - 0.041
     - 0.000
     - 0.029 (-0.010 to 0.032)
     - 0.032
     - 0.15
     - yes
   * - F2r
     - 34
     - 0.000
     - 0.002 (-0.022 to 0.006)
     - 0.022
     - 0.000
     - 0.023 (0.016 to 0.026)
     - 0.026
     - 0.15
     - yes
   * - AE0w
     - 1
     - 0.000
     - -0.015
     - 0.015
     - 0.000
     - -0.041
     - 0.041
     - 0.15
     - yes
   * - AO0w
     - 1
     - 0.000
     - -0.027
     - 0.027
     - 0.000
     - -0.031
     - 0.031
     - 0.15
     - yes
   * - AE1w
     - 1
     - 0.000
     - -0.065
     - 0.065
     - 0.000
     - -0.032
     - 0.032
     - 0.15
     - yes
   * - AO1w
     - 1
     - 0.000
     - -0.049
     - 0.049
     - 0.000
     - -0.029
     - 0.029
     - 0.15
     - yes
   * - AE0r
     - 34
     - 0.000
     - -0.012 (-0.023 to 0.002)
     - 0.023
     - 0.000
     - -0.039 (-0.044 to -0.034)
     - 0.044
     - 0.15
     - yes
   * - AO0r
     - 34
     - 0.000
     - 0.009 (-0.004 to 0.029)
     - 0.029
     - 0.000
     - -0.053 (-0.061 to -0.044)
     - 0.061
     - 0.15
     - yes
   * - AE1r
     - 34
     - 0.000
     - 0.022 (0.015 to 0.028)
     - 0.028
     - 0.000
     - -0.049 (-0.052 to -0.047)
     - 0.052
     - 0.15
     - yes
   * - AO1r
     - 34
     - 0.000
     - -0.088 (-0.093 to 0.029)
     - 0.093
     - 0.000
     - -0.084 (-0.087 to -0.037)
     - 0.087
     - 0.15
     - yes
   * - loop even
     - 208
     - 0.000
     - -0.003 (-0.036 to 0.042)
     - 0.042
     - 0.000
     - -0.003 (-0.015 to 0.009)
     - 0.015
     - 0.15
     - yes
   * - loop odd
     - 208
     - 0.000
     - -0.020 (-0.040 to 0.035)
     - 0.040
     - 0.000
     - -0.007 (-0.014 to 0.006)
     - 0.014
     - 0.15
     - yes

Gated registers
===============

The registers behind the derivative's small clock gates are given as four classes: the words of the flip-flop memories F3 and F4, the words of the circular delay lines, their read registers, and the other registers behind a gate of 64 registers or fewer that clocks no macro, among them the memories' read address and read registers. They have no planned offset. They are counted among the flip-flops outside the groups, so the skew limit below holds them with the rest. Offsets are from the same reference as the groups, the mean with the earliest and latest member in parentheses, and the spread is the latest less the earliest.

.. list-table:: Offsets of the gated registers (ns)
   :header-rows: 1
   :widths: 18 8 22 8 22 8

   * - Class
     - Members
     - Realized at ss
     - Spread at ss
     - Realized at ff
     - Spread at ff
   * - memory words
     - 6,144
     - 0.030 (-0.079 to 0.146)
     - 0.225
     - 0.001 (-0.029 to 0.046)
     - 0.075
   * - gated words
     - 2,560
     - -0.026 (-0.147 to 0.105)
     - 0.252
     - -0.005 (-0.040 to 0.039)
     - 0.079
   * - read registers
     - 176
     - -0.038 (-0.120 to 0.033)
     - 0.154
     - -0.007 (-0.038 to 0.023)
     - 0.061
   * - other gated registers
     - 488
     - 0.034 (-0.168 to 0.140)
     - 0.308
     - 0.003 (-0.087 to 0.049)
     - 0.136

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
     - 3.408
     - 1.268
     - 3.5
     - yes
   * - clk_core insertion delay, mean of registers (ns)
     - 3.223
     - 1.187
     -
     -
   * - clk_cfg mean arrival from the reference (ns)
     - 0.005
     - -0.025
     -
     -
   * - skew among the 13,158 flip-flops outside the groups (ns)
     - 0.352
     - 0.143
     - 0.6
     - yes
   * - hold buffers of standard-cell area (%)
     - 0.18
     - 0.18
     - under 8
     - yes

The hold buffers are the 189 instances that hold repair named hold*, 1,244.9 um2 of 692,304.0 um2 of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's verdict was PASS at ss and PASS at ff.

