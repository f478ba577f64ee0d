=============================
Spadebill-SPEC skew schedule
=============================

This is the clk_core skew schedule of ``spadebill`` as built in run signoff_06, at commit 138338e. Each group's planned offset, and the reason for it, is given in the specification (Clock tree and skew schedule). The realized offsets are read from the skew schedule report of the final layout at ss and at ff (``make skew-report``), and this file is generated from that report by scripts/skew_schedule_table.py (``make skew-schedule RUN=signoff_06 COMMIT=138338e``), so edit the generator or the schedule rather than this file.

Offsets are in ns from the mean clk_core arrival of the flip-flops outside the groups, which was 2.960 ns at ss and 1.123 ns at ff. An arrival is taken midway between the early and late arrival at each clock pin. The parasitics were extracted with the kit's rule files, rules.openrcx.sky130A.max.calibre at ss and rules.openrcx.sky130A.min.calibre at ff.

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
     - 0.036
     - 0.036
     - 0.000
     - 0.005
     - 0.005
     - 0.15
     - yes
   * - F2w
     - 1
     - 0.000
     - -0.027
     - 0.027
     - 0.000
     - 0.006
     - 0.006
     - 0.15
     - yes
   * - F3w
     - 1
     - 0.000
     - 0.020
     - 0.020
     - 0.000
     - -0.013
     - 0.013
     - 0.15
     - yes
   * - F4w
     - 1
     - 0.000
     - 0.031
     - 0.031
     - 0.000
     - 0.008
     - 0.008
     - 0.15
     - yes
   * - F1r
     - 34
     - 0.000
     - 0.072 (0.063 to 0.078)
     - 0.078
     - 0.000
     - 0.017 (0.006 to 0.023)
     - 0.023
     - 0.15
     - yes
   * - F2r
     - 34
     - 0.000
     - 0.009 (-0.018 to 0.032)
     - 0.032
     - 0.000
     - 0.012 (-0.007 to 0.014)
     - 0.014
     - 0.15
     - yes
   * - F3r
     - 34
     - 0.000
     - 0.068 (0.036 to 0.071)
     - 0.071
     - 0.000
     - 0.013 (0.010 to 0.039)
     - 0.039
     - 0.15
     - yes
   * - F4r
     - 34
     - 0.000
     - 0.050 (0.048 to 0.053)
     - 0.053
     - 0.000
     - 0.017 (0.011 to 0.018)
     - 0.018
     - 0.15
     - yes
   * - AE0w
     - 1
     - 0.000
     - 0.001
     - 0.001
     - 0.000
     - -0.094
     - 0.094
     - 0.15
     - yes
   * - AO0w
     - 1
     - 0.000
     - 0.064
     - 0.064
     - 0.000
     - -0.035
     - 0.035
     - 0.15
     - yes
   * - AE1w
     - 1
     - 0.000
     - 0.008
     - 0.008
     - 0.000
     - -0.063
     - 0.063
     - 0.15
     - yes
   * - AO1w
     - 1
     - 0.000
     - -0.024
     - 0.024
     - 0.000
     - -0.076
     - 0.076
     - 0.15
     - yes
   * - AE0r
     - 34
     - 0.000
     - -0.052 (-0.062 to -0.026)
     - 0.062
     - 0.000
     - -0.105 (-0.109 to -0.095)
     - 0.109
     - 0.15
     - yes
   * - AO0r
     - 34
     - 0.000
     - -0.015 (-0.045 to -0.003)
     - 0.045
     - 0.000
     - -0.092 (-0.108 to -0.086)
     - 0.108
     - 0.15
     - yes
   * - AE1r
     - 34
     - 0.000
     - -0.060 (-0.068 to -0.032)
     - 0.068
     - 0.000
     - -0.105 (-0.109 to -0.095)
     - 0.109
     - 0.15
     - yes
   * - AO1r
     - 34
     - 0.000
     - -0.008 (-0.017 to -0.004)
     - 0.017
     - 0.000
     - -0.082 (-0.085 to -0.080)
     - 0.085
     - 0.15
     - yes
   * - loop even
     - 208
     - 0.000
     - 0.055 (0.004 to 0.089)
     - 0.089
     - 0.000
     - 0.024 (-0.008 to 0.043)
     - 0.043
     - 0.15
     - yes
   * - loop odd
     - 208
     - 0.000
     - 0.038 (-0.012 to 0.092)
     - 0.092
     - 0.000
     - 0.011 (0.003 to 0.045)
     - 0.045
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
     - 3.054
     - 1.170
     - 3.5
     - yes
   * - clk_core insertion delay, mean of registers (ns)
     - 2.963
     - 1.123
     -
     -
   * - clk_cfg mean arrival from the reference (ns)
     - 0.084
     - -0.022
     -
     -
   * - skew among the 6,873 flip-flops outside the groups (ns)
     - 0.167
     - 0.107
     - 0.6
     - yes
   * - hold buffers of standard-cell area (%)
     - 0.09
     - 0.09
     - under 8
     - yes

The hold buffers are the 82 instances that hold repair named hold*, 439.2 um2 of 478,970.6 um2 of standard cells, in which fill, decap, tap and antenna cells are not counted. The skew report's verdict was PASS at ss and PASS at ff.

