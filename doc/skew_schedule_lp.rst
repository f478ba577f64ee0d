=================================================
Spadebill-SPEC skew schedule, low-power revision
=================================================

This is the clk_core skew schedule of ``spadebill_lp`` as built in run lp_recover_06, at commit 1fa0cd4. Each group's planned offset, and the reason for it, is given in the specification (Low-power revision, Clock tree of the revision). The realized offsets are read from the skew schedule report of the final layout at ss and at ff (``make GRADE=lp recover-skew-report``), and this file is generated from that report by scripts/skew_schedule_table.py (``make skew-schedule-lp RUN=lp_recover_06 COMMIT=1fa0cd4``), so edit the generator or the schedule rather than this file.

Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was 3.395 ns at ss and 1.271 ns at ff. An arrival is taken midway between the early and late arrival at each clock pin. The parasitics were extracted with the kit's rule files, rules.openrcx.sky130A.max.calibre at ss and rules.openrcx.sky130A.min.calibre at ff.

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
     - 0.054
     - 0.054
     - 0.000
     - 0.063
     - 0.063
     - 0.15
     - yes
   * - F2w
     - 1
     - 0.000
     - 0.007
     - 0.007
     - 0.000
     - -0.005
     - 0.005
     - 0.15
     - yes
   * - F3w
     - 1
     - 0.000
     - 0.014
     - 0.014
     - 0.000
     - 0.013
     - 0.013
     - 0.15
     - yes
   * - F4w
     - 1
     - 0.000
     - -0.022
     - 0.022
     - 0.000
     - -0.009
     - 0.009
     - 0.15
     - yes
   * - F1r
     - 34
     - 0.000
     - 0.025 (-0.031 to 0.056)
     - 0.056
     - 0.000
     - 0.025 (0.004 to 0.035)
     - 0.035
     - 0.15
     - yes
   * - F2r
     - 34
     - 0.000
     - -0.050 (-0.083 to 0.056)
     - 0.083
     - 0.000
     - -0.024 (-0.038 to 0.021)
     - 0.038
     - 0.15
     - yes
   * - F3r
     - 34
     - 0.000
     - -0.021 (-0.038 to -0.005)
     - 0.038
     - 0.000
     - 0.011 (-0.005 to 0.018)
     - 0.018
     - 0.15
     - yes
   * - F4r
     - 34
     - 0.000
     - 0.106 (-0.026 to 0.112)
     - 0.112
     - 0.000
     - 0.029 (-0.015 to 0.032)
     - 0.032
     - 0.15
     - yes
   * - AE0w
     - 1
     - 0.000
     - -0.037
     - 0.037
     - 0.000
     - -0.018
     - 0.018
     - 0.15
     - yes
   * - AO0w
     - 1
     - 0.000
     - -0.020
     - 0.020
     - 0.000
     - 0.001
     - 0.001
     - 0.15
     - yes
   * - AE1w
     - 1
     - 0.000
     - -0.000
     - 0.000
     - 0.000
     - -0.009
     - 0.009
     - 0.15
     - yes
   * - AO1w
     - 1
     - 0.000
     - 0.028
     - 0.028
     - 0.000
     - 0.009
     - 0.009
     - 0.15
     - yes
   * - AE0r
     - 34
     - 0.000
     - -0.002 (-0.020 to 0.060)
     - 0.060
     - 0.000
     - -0.099 (-0.107 to -0.073)
     - 0.107
     - 0.15
     - yes
   * - AO0r
     - 34
     - 0.000
     - 0.055 (0.030 to 0.058)
     - 0.058
     - 0.000
     - -0.047 (-0.067 to -0.045)
     - 0.067
     - 0.15
     - yes
   * - AE1r
     - 34
     - 0.000
     - -0.059 (-0.069 to -0.032)
     - 0.069
     - 0.000
     - -0.107 (-0.111 to -0.097)
     - 0.111
     - 0.15
     - yes
   * - AO1r
     - 34
     - 0.000
     - -0.097 (-0.104 to 0.053)
     - 0.104
     - 0.000
     - -0.125 (-0.128 to -0.085)
     - 0.128
     - 0.15
     - yes
   * - loop even
     - 208
     - 0.000
     - 0.013 (-0.022 to 0.081)
     - 0.081
     - 0.000
     - 0.020 (0.006 to 0.044)
     - 0.044
     - 0.15
     - yes
   * - loop odd
     - 208
     - 0.000
     - 0.059 (-0.023 to 0.084)
     - 0.084
     - 0.000
     - 0.037 (0.007 to 0.045)
     - 0.045
     - 0.15
     - yes

Gated registers
===============

The registers behind the revision's small clock gates are given as three classes: the words of the circular delay lines, their read registers, and the other registers behind a gate of 64 registers or fewer that clocks no macro. They have no planned offset. They are counted among the flip-flops outside the groups, so the skew limit below holds them with the rest. Offsets are from the same reference as the groups, the mean with the earliest and latest member in parentheses, and the spread is the latest less the earliest.

.. list-table:: Offsets of the gated registers (ns)
   :header-rows: 1
   :widths: 18 8 22 8 22 8

   * - Class
     - Members
     - Realized at ss
     - Spread at ss
     - Realized at ff
     - Spread at ff
   * - gated words
     - 2,560
     - -0.058 (-0.205 to 0.190)
     - 0.394
     - -0.016 (-0.060 to 0.057)
     - 0.117
   * - read registers
     - 176
     - -0.028 (-0.123 to 0.162)
     - 0.285
     - -0.010 (-0.044 to 0.049)
     - 0.093
   * - other gated registers
     - 314
     - -0.050 (-0.166 to 0.007)
     - 0.173
     - -0.047 (-0.092 to 0.014)
     - 0.105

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
     - 3.784
     - 1.394
     - 3.5
     - no
   * - clk_core insertion delay, mean of registers (ns)
     - 3.397
     - 1.271
     -
     -
   * - clk_cfg mean arrival from the reference (ns)
     - -0.017
     - -0.077
     -
     -
   * - skew among the 6,939 flip-flops outside the groups (ns)
     - 0.593
     - 0.215
     - 0.6
     - yes
   * - hold buffers of standard-cell area (%)
     - 0.43
     - 0.43
     - under 8
     - yes

The hold buffers are the 326 instances that hold repair named hold*, 2,035.7 um2 of 468,515.6 um2 of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's verdict was FAIL at ss and PASS at ff.

* Miss at ss: clk_core insertion delay 3.784 ns is over 3.50 ns

