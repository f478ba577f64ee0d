Routing run 06
==============

The padded placement (one site round every cell, which cured the one-track
overflow over the pfb and fft16 multipliers) took the stock tree to 4.34 ns of
clk_core insertion at ss, with several groups off their plan. This run, on the
layout of commit 20667bd, builds clk_core from a trunk and trims the hang groups
on the view that the skew report and sign-off read.

Diagnosis
---------

* Left to itself, the tree builder ran its trunk about 3 mm from the north pin
  and branched two ways a level: 13 to 15 levels. A buffer at the mux now drives
  one wire down the control channel to a buffer at the centre of the sinks, and
  the builder grows the tree below that buffer alone.
* Each accumulator macro's read clock pin was hung on a register leaf about
  400 um away and came 0.2 to 0.3 ns after its capture registers. It now gets a
  leaf of its own beside the pin.
* The trim after detailed route measured the groups on the database with the
  layout tool's extraction. The same layout, written as DEF, read back and
  extracted by the open tool (as the skew report and sign-off read it), put the
  long gated branches up to 0.19 ns elsewhere, and a wide non-default rule on
  the trunk was lost in the DEF, which raised its resistance 1.6 times. The trim
  now measures each round on the DEF in a session of the open tool, and the
  trunk carries no non-default rule.
* In shift mode scan_clk reached the three clock muxes at different times, and
  the first sign-off run found the clk_cfg port registers 1.5 ns after the mean.
  After the tree, the early tree gets delay cells ahead of its mux (two on
  clk_rd), so that the port registers of all three trees meet one mean at ss
  (3.87, 3.87 and 3.81 ns by the flow's estimate).

Figures
-------

=========================================  ==============  ================
Figure (final DEF, extracted)               route_05 (ss)   route_06 (ss/ff)
=========================================  ==============  ================
clk_core insertion, latest register (ns)    3.418           3.038 / 1.154
unscheduled skew (ns)                       0.237           0.173 / 0.091
worst group from plan (ns)                  0.135 AO0r      within 0.15 all
hold buffers of standard-cell area          0.43 %          0.09 %
setup WNS at ss, flow (ns)                  +0.123          +0.818
hold WNS at ff, flow (ns)                   +0.055          +0.079
=========================================  ==============  ================

Global route had no overflow and detailed route no violations. The trim took
three rounds. The skew report passed at both corners.
