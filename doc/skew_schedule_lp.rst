=================================================
Spadebill-SPEC skew schedule, low-power revision
=================================================

This is the clk_core skew schedule of ``spadebill_lp`` as built in run lp_mend_03, at commit b31a76b. Each group's planned offset, and the reason for it, is given in the specification (Low-power revision, Clock tree of the revision). The realized offsets are read from the skew schedule report of the final layout at ss and at ff (``make GRADE=lp lp-mend-skew-report``), and this file is generated from that report by scripts/skew_schedule_table.py (``make skew-schedule-lp RUN=lp_mend_03 COMMIT=b31a76b``), so edit the generator or the schedule rather than this file.

Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was 3.195 ns at ss and 1.187 ns at ff. An arrival is taken midway between the early and late arrival at each clock pin. The parasitics were extracted with the kit's rule files, rules.openrcx.sky130A.max.calibre at ss and rules.openrcx.sky130A.min.calibre at ff.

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
     - -0.010
     - 0.010
     - 0.000
     - 0.022
     - 0.022
     - 0.15
     - yes
   * - F2w
     - 1
     - 0.000
     - -0.046
     - 0.046
     - 0.000
     - -0.007
     - 0.007
     - 0.15
     - yes
   * - F3w
     - 1
     - 0.000
     - -0.014
     - 0.014
     - 0.000
     - -0.015
     - 0.015
     - 0.15
     - yes
   * - F4w
     - 1
     - 0.000
     - 0.002
     - 0.002
     - 0.000
     - 0.015
     - 0.015
     - 0.15
     - yes
   * - F1r
     - 34
     - 0.000
     - 0.014 (-0.019 to 0.052)
     - 0.052
     - 0.000
     - 0.020 (0.002 to 0.035)
     - 0.035
     - 0.15
     - yes
   * - F2r
     - 34
     - 0.000
     - -0.002 (-0.038 to 0.091)
     - 0.091
     - 0.000
     - 0.008 (-0.005 to 0.063)
     - 0.063
     - 0.15
     - yes
   * - F3r
     - 34
     - 0.000
     - -0.001 (-0.031 to 0.033)
     - 0.033
     - 0.000
     - 0.003 (-0.008 to 0.018)
     - 0.018
     - 0.15
     - yes
   * - F4r
     - 34
     - 0.000
     - 0.025 (-0.053 to 0.087)
     - 0.087
     - 0.000
     - 0.013 (-0.027 to 0.045)
     - 0.045
     - 0.15
     - yes
   * - AE0w
     - 1
     - 0.000
     - -0.003
     - 0.003
     - 0.000
     - -0.009
     - 0.009
     - 0.15
     - yes
   * - AO0w
     - 1
     - 0.000
     - -0.005
     - 0.005
     - 0.000
     - -0.010
     - 0.010
     - 0.15
     - yes
   * - AE1w
     - 1
     - 0.000
     - 0.052
     - 0.052
     - 0.000
     - 0.027
     - 0.027
     - 0.15
     - yes
   * - AO1w
     - 1
     - 0.000
     - -0.004
     - 0.004
     - 0.000
     - -0.009
     - 0.009
     - 0.15
     - yes
   * - AE0r
     - 34
     - 0.000
     - -0.048 (-0.064 to 0.020)
     - 0.064
     - 0.000
     - -0.111 (-0.118 to -0.080)
     - 0.118
     - 0.15
     - yes
   * - AO0r
     - 34
     - 0.000
     - -0.049 (-0.060 to 0.028)
     - 0.060
     - 0.000
     - -0.098 (-0.103 to -0.064)
     - 0.103
     - 0.15
     - yes
   * - AE1r
     - 34
     - 0.000
     - -0.098 (-0.110 to 0.022)
     - 0.110
     - 0.000
     - -0.107 (-0.113 to -0.060)
     - 0.113
     - 0.15
     - yes
   * - AO1r
     - 34
     - 0.000
     - -0.090 (-0.103 to 0.024)
     - 0.103
     - 0.000
     - -0.088 (-0.094 to -0.043)
     - 0.094
     - 0.15
     - yes
   * - loop even
     - 208
     - 0.000
     - -0.028 (-0.070 to 0.104)
     - 0.104
     - 0.000
     - -0.011 (-0.027 to 0.035)
     - 0.035
     - 0.15
     - yes
   * - loop odd
     - 208
     - 0.000
     - 0.006 (-0.058 to 0.032)
     - 0.058
     - 0.000
     - 0.001 (-0.028 to 0.017)
     - 0.028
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
     - -0.011 (-0.128 to 0.149)
     - 0.276
     - -0.002 (-0.041 to 0.060)
     - 0.101
   * - read registers
     - 176
     - -0.034 (-0.082 to 0.032)
     - 0.113
     - -0.009 (-0.024 to 0.011)
     - 0.036
   * - other gated registers
     - 444
     - -0.009 (-0.110 to 0.090)
     - 0.199
     - -0.030 (-0.113 to 0.035)
     - 0.147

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
     - 3.391
     - 1.262
     - 3.5
     - yes
   * - clk_core insertion delay, mean of registers (ns)
     - 3.194
     - 1.185
     -
     -
   * - clk_cfg mean arrival from the reference (ns)
     - -0.023
     - -0.068
     -
     -
   * - skew among the 6,939 flip-flops outside the groups (ns)
     - 0.323
     - 0.163
     - 0.6
     - yes
   * - hold buffers of standard-cell area (%)
     - 0.41
     - 0.41
     - under 8
     - yes

The hold buffers are the 304 instances that hold repair named hold*, 1,919.3 um2 of 467,150.5 um2 of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's verdict was PASS at ss and PASS at ff.

