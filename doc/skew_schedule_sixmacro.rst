===================================================
Spadebill-SPEC skew schedule, six-macro derivative
===================================================

This is the clk_core skew schedule of ``spadebill_sixmacro`` as built in run sixmacro_signoff_03, at commit 8fd8d15. Each group's planned offset, and the reason for it, is given in the specification (Six-macro derivative, Clock tree of the six-macro derivative). The realized offsets are read from the skew schedule report of the final layout at ss and at ff (``make GRADE=sixmacro recover-skew-report``), and this file is generated from that report by scripts/skew_schedule_table.py (``make skew-schedule-sixmacro RUN=sixmacro_signoff_03 COMMIT=8fd8d15``), so edit the generator or the schedule rather than this file.

Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was 3.216 ns at ss and 1.185 ns at ff. An arrival is taken midway between the early and late arrival at each clock pin. The parasitics were extracted with the kit's rule files, rules.openrcx.sky130A.max.calibre at ss and rules.openrcx.sky130A.min.calibre at ff.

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
     - -0.028
     - 0.028
     - 0.000
     - -0.004
     - 0.004
     - 0.15
     - yes
   * - F2w
     - 1
     - 0.000
     - -0.003
     - 0.003
     - 0.000
     - 0.004
     - 0.004
     - 0.15
     - yes
   * - F1r
     - 34
     - 0.000
     - -0.008 (-0.014 to -0.005)
     - 0.014
     - 0.000
     - 0.020 (0.006 to 0.024)
     - 0.024
     - 0.15
     - yes
   * - F2r
     - 34
     - 0.000
     - 0.024 (-0.004 to 0.031)
     - 0.031
     - 0.000
     - 0.028 (0.009 to 0.030)
     - 0.030
     - 0.15
     - yes
   * - AE0w
     - 1
     - 0.000
     - -0.011
     - 0.011
     - 0.000
     - 0.009
     - 0.009
     - 0.15
     - yes
   * - AO0w
     - 1
     - 0.000
     - -0.017
     - 0.017
     - 0.000
     - -0.021
     - 0.021
     - 0.15
     - yes
   * - AE1w
     - 1
     - 0.000
     - -0.010
     - 0.010
     - 0.000
     - -0.014
     - 0.014
     - 0.15
     - yes
   * - AO1w
     - 1
     - 0.000
     - -0.005
     - 0.005
     - 0.000
     - -0.008
     - 0.008
     - 0.15
     - yes
   * - AE0r
     - 34
     - 0.000
     - -0.039 (-0.053 to 0.021)
     - 0.053
     - 0.000
     - -0.061 (-0.067 to -0.033)
     - 0.067
     - 0.15
     - yes
   * - AO0r
     - 34
     - 0.000
     - -0.024 (-0.029 to 0.040)
     - 0.040
     - 0.000
     - -0.084 (-0.086 to -0.068)
     - 0.086
     - 0.15
     - yes
   * - AE1r
     - 34
     - 0.000
     - 0.036 (0.021 to 0.041)
     - 0.041
     - 0.000
     - -0.038 (-0.052 to -0.036)
     - 0.052
     - 0.15
     - yes
   * - AO1r
     - 34
     - 0.000
     - -0.114 (-0.123 to -0.001)
     - 0.123
     - 0.000
     - -0.101 (-0.105 to -0.056)
     - 0.105
     - 0.15
     - yes
   * - loop even
     - 208
     - 0.000
     - 0.033 (-0.038 to 0.087)
     - 0.087
     - 0.000
     - 0.015 (0.004 to 0.030)
     - 0.030
     - 0.15
     - yes
   * - loop odd
     - 208
     - 0.000
     - -0.020 (-0.045 to 0.084)
     - 0.084
     - 0.000
     - 0.009 (-0.003 to 0.028)
     - 0.028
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
     - 0.013 (-0.098 to 0.121)
     - 0.219
     - -0.002 (-0.038 to 0.037)
     - 0.075
   * - gated words
     - 2,560
     - 0.023 (-0.122 to 0.131)
     - 0.253
     - 0.012 (-0.032 to 0.042)
     - 0.074
   * - read registers
     - 176
     - 0.005 (-0.125 to 0.100)
     - 0.225
     - 0.009 (-0.034 to 0.043)
     - 0.076
   * - other gated registers
     - 424
     - -0.068 (-0.214 to 0.065)
     - 0.279
     - -0.042 (-0.105 to 0.011)
     - 0.116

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
     - 3.347
     - 1.228
     - 3.5
     - yes
   * - clk_core insertion delay, mean of registers (ns)
     - 3.216
     - 1.185
     -
     -
   * - clk_cfg mean arrival from the reference (ns)
     - -0.067
     - -0.061
     -
     -
   * - skew among the 13,162 flip-flops outside the groups (ns)
     - 0.345
     - 0.130
     - 0.6
     - yes
   * - hold buffers of standard-cell area (%)
     - 0.17
     - 0.17
     - under 8
     - yes

The hold buffers are the 206 instances that hold repair named hold*, 1,203.7 um2 of 696,641.9 um2 of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's verdict was PASS at ss and PASS at ff.

