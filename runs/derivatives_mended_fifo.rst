Derivative, revision and six-macro derivative on the mended FIFO
=================================================================

The FIFO's mend (run record "Readout FIFO flushed on clock edges") changed
RTL that the area-reduced derivative, the low-power revision and the
six-macro derivative share with the speed grades, so each was placed and
routed again from its RTL on its own outline. The new netlists moved every
placement, and the scripts of global route, the clock tree and the trim
after routing, each tuned on one placement, met new cases on all three. This
record gives the runs in order, the cause found in each and the change that
followed it. Every run used 4 threads; runs of one grade are deterministic at
that count.

Global route
------------

The router stops its rounds once every gcell edge left over the adjusted
capacity still has free tracks, and the flow fails on any such edge. The
first route of each grade ended so:

.. list-table::
   :header-rows: 1

   * - Run
     - Edges over the adjusted capacity
     - Change (commit 89360ae)
   * - compact_route_13
     - one met1 edge at (2077, 980) um, beside the even bank's address nets
     - share of met1 kept for pin access 0.45 to 0.40
   * - lp_route_05
     - one met1 and two met3 edges
     - met1 0.40 to 0.35, met3 0.05 to none
   * - sixmacro_route_01
     - two met1 and one met3 edge
     - met1 0.35 to 0.30, met3 0.05 to none

Each then routed globally without overflow. The shares are set in each
grade's settings (GRT_LOWER_ADJUSTMENTS, which now takes met3 and met4 too);
the grades that set none keep the hook's shares.

Clock tree and trim
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What the skew report or the stage showed
     - Cause
     - Change
   * - compact_route_14
     - the trim stopped: F1's read registers hang on inverters
     - the tree builder, given buffers and inverters, ended those branches on inv_4
     - a leaf that is an inverter is sized among inverters (commit 8298316)
   * - compact_route_15
     - F1 to F4's macro clock pins 0.11 to 0.38 ns late at ss
     - the pins' branches sit under inverters, and a late job under an inverter could not move up
     - (route 16 onwards)
   * - lp_route_06
     - setup -0.231 ns at ss on fft64's second twiddle multiplier, its launch clock 0.4 ns after its capture clock
     - the trim moved four read leaves onto one net in one round, each then came out 0.2 to 0.5 ns later, and they went on up the tree
     - moves only above 0.10 ns late, one a round onto any net (commit 9bd0125)
   * - sixmacro_route_02
     - skew 1.3 ns among unscheduled flip-flops, insertion 3.607 ns
     - a scan lockup latch on the Doppler rate gate's net (64 flip-flops) made it a large gate, fed from the trunk and never balanced
     - gates sorted by their flip-flops alone (commit acd1d1b)
   * - sixmacro_route_03
     - skew 1.48 ns, insertion 3.556 ns
     - the same latch kept the gate out of the word gates, so it was fed as a read gate
     - the word gates counted the same way (commit 3a691f5)
   * - compact_route_16 to 18
     - moving late jobs up the tree took the accumulator groups 0.2 to 0.4 ns off in turn
     - a move skips a whole stage, up to 0.5 ns, and nothing brought an overshoot back
     - moves guarded by the stage's delay, the guard reading either sense of the clock edge (commits 3a691f5, 0e86ca7); later dropped for the derivative
   * - compact_route_19
     - F1's write clock 0.27 ns early at the slowest buffer
     - the SRAM pins were hung 0.25 ns early so that sizing could slow them
     - early jobs take a delay cell (commit 72d536a)
   * - compact_route_20
     - the accumulator read groups 0.19 to 0.35 ns off
     - their read pins were hung early too, and the delays then took them late
     - only F1 to F4's pins hung early (commit 3e21a92)
   * - lp_route_08
     - AE0r and AE1r about 0.2 ns early at ss and ff at every size; insertion 3.774 ns
     - no delay for an early hang job
     - early jobs take a delay cell in the revision (commit 1fa0cd4)
   * - compact_route_21
     - AO0r's read pin 0.586 ns and AE1r's 0.513 ns late, AE0w 0.321 ns, F4r 0.183 ns, AO1r 0.157 ns at ss
     - ten jobs 0.07 to 0.13 ns early took a clkbuf_1 delay in the first round, each of which added 0.6 ns; one more went in the last round, with no round after it to size the job back
     - a delay only for a job more than 0.12 ns early, never in the last round, taken out again when the job is then more than 0.10 ns late; six rounds (commit f72d686)
   * - compact_route_22
     - F4r 0.183 ns late at ss, every other group within 0.13 ns
     - F4's four read leaves hang on a buf_4 whose output slew is 0.5 ns at ss, and no size of the leaves brought them earlier
     - the buffer that drives one macro's read leaves alone is trimmed as a job (commit f72d686)

Results
-------

.. list-table::
   :header-rows: 1

   * - Grade
     - Final layout
     - Skew report
     - Sign-off
   * - Six-macro derivative
     - sixmacro_route_04 and power recovery sixmacro_recover_03 (flow 8fd8d15), final DEF 4dcb2505...
     - PASS at ss and ff: insertion 3.347 ns, skew 0.345 ns, every member within 0.123 ns
     - sixmacro_signoff_03: SIGNOFF PASS, 30 checks, recorded
   * - Area-reduced derivative
     - compact_route_23 (flow f72d686), final DEF 3586280e...
     - PASS at ss and ff: insertion 3.201 ns, skew 0.285 ns, every member within 0.129 ns at ss (F1w)
     - compact_signoff_04: SIGNOFF PASS, 30 checks, recorded; setup +0.668 ns, hold +0.091 ns, 156.17 mW. The sign-off of route 21, compact_signoff_03, had passed too, on a layout whose skew report failed
   * - Low-power revision
     - lp_route_09 and power recovery lp_recover_06 (flow 1fa0cd4)
     - FAIL at ss on the insertion delay alone: latest register 3.784 ns, over 3.5 ns; mean 3.397 ns, skew 0.593 ns; every group within 0.112 ns; PASS at ff
     - lp_signoff_03: SIGNOFF PASS, 30 checks, recorded; the revision stays open on the insertion delay
   * - Low-power revision, as an ECO on release 4.0
     - lp_mend_03 (flow b31a76b), final DEF 8b42d3e3..., rebuilt identically from a clean clone (lp_rebuild_01)
     - PASS at ss and ff: insertion 3.391 ns, skew 0.323 ns, every member within 0.118 ns
     - lp_signoff_05: SIGNOFF PASS, 31 checks, recorded; the layout used

The final layouts of the derivative and the six-macro derivative were each
built again from a clean clone of commit 120489a with an empty build folder
(runs compact_rebuild_01 and sixmacro_rebuild_01), and their final DEFs came
out identical, MD5 3586280e... and 4dcb2505....

The revision's tree is the builder's on placement estimates. It balanced
the branches with chains of buf_2, and routed, those chains came out late:
a buf_2 at the fifth level drives five branches in 0.60 ns, and four buf_2 in
a row lead to 48 registers near F2. 1,135 registers arrive after 3.5 ns,
the latest u_fft16's twiddle registers (3.785 ns). The skew among the
unscheduled flip-flops, 0.593 ns, is within its limit, and the mean is
0.2 ns above that of release 4.0's tree.

A step of power recovery that sized the tree's own buffers ahead of the
latest register, one change at a time, was tried on the routed layout
(runs lp_recover_07 to lp_recover_13) and dropped:

* Sizing and taking out buffers stopped at 3.560 ns on the stage's
  parasitics, not the 3.46 ns aimed at, and a larger buffer above F1's and
  F2's read leaves moved F1r 0.10 ns later and F2r 0.23 ns earlier
  (lp_recover_08: skew report FAIL on F1r, F2r and 3.572 ns). Sizing alone,
  with neither the hold nor the groups held, came to 3.522 ns in a session
  of the same parasitics.
* Taking out the buffer after the trunk brought the whole tree 0.13 ns
  earlier and left the gated groups behind (lp_recover_07, stopped).
* Moving a branch one stage up the tree gains 0.3 ns for its registers, but
  the hold at ff, 0.043 ns before the step, fell under its floor of 0.03 ns
  for most branches, and a moved pin has no extracted parasitics in that
  session, so the later steps were timed on wrong wires (lp_recover_13:
  3.852 ns and hold -0.049 ns after 48 steps).

The tree was then built again from the same placement without the two
smallest cells, buf_2 and clkinv_2, in the builder's list (run lp_route_10,
flow 579ba1d with that list for the revision alone). The builder's estimate
of the mean came to 3.003 ns against 3.224 ns, and routed, the mean register
came to 3.205 ns against 3.397 ns, but the layout was not kept:

.. list-table::
   :header-rows: 1

   * - At ss
     - lp_route_09
     - lp_route_10
   * - Latest register
     - 3.784 ns
     - 3.580 ns (u_fft64's fifth delay line pointers, behind a buffer that drives one other buffer)
   * - Registers after 3.5 ns
     - 1,135
     - 144
   * - Skew among unscheduled flip-flops
     - 0.593 ns
     - 0.624 ns, over 0.6 ns
   * - Worst group member
     - 0.112 ns (F4r)
     - 0.203 ns (F3r: two read leaves 0.15 and 0.21 ns late at every size in the sixth round)
   * - Power recovery
     - passed
     - stopped: after the rerouting one net, driven by a repair buffer with antenna diodes, came to 1.56 ns of slew at ss, over the constraints' 1.5 ns

The list change was taken back, so the flow builds lp_route_09's tree.
A new layout of the revision would need, besides a tree without the small
cells, F3's read branch trimmed as the derivative's F4 branch is, the late
single-load buffers judged on routed wires, and power recovery kept off the
repair buffers' nets. The revision's layout was instead made as a functional
ECO of the mend on release 4.0's layout, which keeps release 4.0's tree
(run record "Low-power revision: the readout FIFO's mend as an ECO on
release 4.0"); lp_recover_06 is not used.

