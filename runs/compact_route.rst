Area-reduced derivative, routes 01 to 12
========================================

Trial 05's placement (run record "Area-reduced derivative, outline trials
01 to 05") was taken through the clock tree, routing, fill and GDS with
``make GRADE=compact gds skew-report``, and each route was judged by the
project's skew report at ss and ff. Three causes came up in turn, and each
was fixed in the flow before the next run. Route 04's layout is the one that
run compact_signoff_01 signs off, and route 12's the one that run
compact_signoff_02 signs off (run record "Area-reduced derivative, sign-off
run 02").

.. list-table:: Clock tree of each route
   :header-rows: 1

   * - Run
     - Change
     - Insertion, latest register, ss
     - Skew, unscheduled, ss
     - Skew report
   * - compact_route_01
     - the 90 MHz grade's tree settings
     - 3.568 ns
     - 0.238 ns
     - fails at ss: insertion over 3.5 ns
   * - compact_cts_02
     - tree built without the data paths, gates balanced, spares fixed (tree and global route only)
     - 3.901 ns (placement parasitics)
     - 0.295 ns
     - fails at ss: insertion, and four groups
   * - compact_route_03
     - clock multiplexers beside their pins
     - 3.221 ns
     - 0.207 ns
     - passes at ss; fails at ff: AE1r's earliest register 0.158 ns early
   * - compact_route_04
     - read branches trimmed at ss and ff
     - 3.258 ns
     - 0.207 ns
     - passes at ss and ff

Insertion delay
===============

Route 01 built the tree as the 90 MHz grade does, and its mean register
arrival at ss was 3.481 ns against 2.963 ns in the 90 MHz grade, although the
derivative's trunk from the north pin to the band is shorter. The builder had
made eight levels below the centre buffer (seven in the 90 MHz grade). Built
without the data paths, as in the 100 MHz grade, the tree had six levels, and
yet the mean arrival after the tree was still 3.476 ns (run compact_cts_02).
The clock path of a PFB register showed why::

    compact_cts_02    clk_core (in)               0.093 pF  0.296 ns
                      u_clock_mux_core.u_cell/X             0.498 ns   0.795
    release 1.0       clk_core (in)               0.013 pF  0.052 ns
                      u_clock_mux_core.u_cell/X             0.355 ns   0.407

The placer had put the clock multiplexers of clk_core and clk_cfg at
(1227.7, 962.9) um, at the foot of the control channel, 505 um below their
pins, where in the 90 MHz grade they sat 46 um below them. The clk_core pin
then drove 93 fF of wire. Since route 03 the detailed placement hook places
both multiplexers 15 um below their pins and legalizes, and the mean arrival
after the tree fell to 3.142 ns (placement parasitics) and 3.166 ns routed.

Read branches at ff
===================

Route 03 passed the skew report at ss, with every group within 0.14 ns of its
plan, but at ff the four gated read groups came out 0.10 to 0.12 ns early, and
AE1r's earliest register lay 0.158 ns from its plan, over the 0.15 ns limit.
The trim after detailed routing sizes the buffers that feed these branches
on the routed design, but at ss alone, where they were within 0.05 ns. Their
long wires weigh more at ff. From route 04 on the derivative measures each
branch at both corners, in a session of each, and takes the size whose worse
offset is smallest. Four rounds of trimming left:

.. list-table:: Read groups, earliest and latest member from plan (ns)
   :header-rows: 1

   * - Group
     - Route 03, ss
     - Route 03, ff
     - Route 04, ss
     - Route 04, ff
   * - AE0r
     - -0.012 to +0.039
     - -0.124 to -0.099
     - +0.012 to +0.098
     - -0.113 to -0.077
   * - AO0r
     - -0.028 to +0.026
     - -0.118 to -0.091
     - +0.053 to +0.092
     - -0.062 to -0.040
   * - AE1r
     - -0.106 to -0.003
     - -0.158 to -0.110
     - -0.020 to +0.083
     - -0.123 to -0.075
   * - AO1r
     - -0.003 to +0.019
     - -0.112 to -0.100
     - +0.009 to +0.040
     - -0.105 to -0.093

The member furthest from its plan in route 04 is F3r's earliest register at
ss, 0.138 ns early, 12 ps inside the limit; the trim does not act on F3r,
which hangs on the register tree. This thin margin is listed.

Route 04
========

Detailed routing ended with no violation. The flow's final report::

    setup WNS at slow                         0.687 ns
    hold WNS at fast                          0.088 ns
    clock tree cells                           1062
    hold buffers (hold*)                        267
    hold buffers of standard-cell area         0.44 %
    utilization, taps and macros in           62.08 %

The skew report gave 3.258 ns of insertion delay to the latest register at ss
(mean 3.166 ns) and 1.235 ns at ff, 0.207 ns of skew among the 6,873
unscheduled flip-flops at ss and 0.109 ns at ff, every group within its limit,
and 0.44 % of the standard-cell area in hold buffers. The final DEF has MD5
sum 0c165a704447aff9f8f20d81334719f8.

On the final layout the pin order comparison passed (186 signal pins, west
37, east 38, north 111), the scan check passed with 8 chains of 948 to 958
flip-flops, 7,630 on chains, 36 lockup latches and 60 unused spares, and
refused each of its bad netlists, the scan shift simulation and the reset
check of the final netlist passed, and all 390 spares stood at their listed
places. Route 04 took 15 minutes from the global route to the GDS and the skew report, on 4 threads.

Sign-off run compact_signoff_01
===============================

``signoff run signoff/spadebill_compact.toml --record -j 6`` on route 04's
layout, at commit 0e64c86, ended with SIGNOFF FAIL: 29 checks passed, the
electrical check failed, and frozen, rebuilt, levels and record had nothing
to judge. The record was not kept. Every other check passed, among them
slack (setup +0.830 ns at ss, hold +0.075 ns in shift mode at ff), lvs (0
opens and 0 shorts over 279,850 instances), drc (236 rules, 0 markers),
antenna, routing, the goals (die 4,126,858 um^2, 90.0009 MS/s) and ir::

    fail slew/func/ss_100C_1v60: 2 pins over; worst u_accum.u_ao0.u_macro/clk0 2.639 ns (at most 1.5),
         u_accum.u_cg_ao0_write.u_cell/GCLK 1.966 ns (at most 1.496)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_accum.u_cg_ao0_write.u_cell/GCLK 130 fF (at most 98.89)
    fail slew/func/tt_025C_1v80: 1 pins over; worst u_accum.u_ao0.u_macro/clk0 1.662 ns (at most 1.5)
    drop/VDD  0.45383 % (at most 3), 8.17 mV at clkbuf_5_19__f_clock_centre_net (1453.6, 601.12)
    drop/VSS  0.44028 % (at most 3), 7.92 mV at clkbuf_5_21__f_clock_centre_net (1559.4, 538.56)

The same misses appear in shift mode. The workload drew 156.5 mW at tt, of
which the SRAMs 80.4 mW and the clock 17.0 mW (157.5 mW in the 90 MHz grade,
run signoff_03), and the static drop was 8.17 mV on VDD and 7.92 mV on VSS
(7.39 and 7.33 mV in the 90 MHz grade), with 106 feed points a net against
130. All are estimates, since the SRAMs have typical Liberty only.

AO0's write clock gate stood at (2024.5, 318.2) um, in the channel between
AO0 and AO1, while AO0's clk0 pin is at the macro's west end, (1333.6,
434.7) um, so the gate drove about 700 um of wire to it. The placer put it
there, and the flow's repair does not buffer a gated clock net. The project's
skew report did not see it, because the pin's arrival was on plan (AO0w
-0.013 ns at ss); it judges arrivals, not slew.

The timing figures on this layout (``make GRADE=compact timing-figures
crossing-window``, on sign-off's parasitics, window left out) left every
clk_core and clk_cfg crossing at least 0.281 ns: clk_core to clk_cfg hold at
ff +0.281 ns (``u_doppler.load_done_toggle`` to ``u_cfg_regs.load_done_seen``),
clk_cfg to clk_core hold at ff +0.376 ns, setup at ss +1.000 and +2.977 ns,
so clk_cfg may lag clk_core by 0.281 ns and lead it by 0.376 ns. The
constraints' window did this, with no ECO. The hand-off views of this layout
passed ``make handoff-check-compact``: every model within 3 ps of flat timing,
the reset pins within 0.5 ps, and the abstract's 186 signal pins on release
1.2's sides in its order.

Routes 05 and 06
================

The detailed placement hook then moved the write clock gates. In run
compact_route_05 each of the four gates went into the band beside its clk0
pin, and global routing overflowed by two tracks (met1 and met3) at AE1's
west corner, at (2077 to 2091, 952 to 987) um, where the even bank's address
buses enter: AE1's gate had landed in that corner. In run compact_route_06
only a gate more than 150 um from its pin moves (AO0's, 807 um away, now at
(1353.8, 492.3) um), and global routing overflowed by one met3 track at
(2077, 966) um, the same corner, on the even bank's address and issue nets.
Trial 03 overflowed at this corner too, and routes 01 to 04 did not, so the
corner is marginal by about one track and moves with small changes of the
placement. Neither route went on to detailed routing.

Routes 07 to 09
===============

The build was begun again on a new machine from commit 65889f1. Run
compact_route_07 repeated route 06 from synthesis on: the same placement,
and global routing again one met3 track over at (2077, 966) um, on the same
even bank nets. The layout tools repeat a run at a fixed thread count, so the
corner's overflow is a property of that placement and tree, not noise of a
run.

The router's congestion report named the nets at that gcell edge: the even
bank's ``add_address`` and ``issue_address`` registers and the multiplexers
that drive AE1's port 0 address pins, which sit on AE1's west edge at y =
1,139 to 1,183 um, inside the channel. The placer packs that logic against
the south edge of the channel's mouth blockage, under AE1's west corner, and
its wires turn there into the channel. In run compact_route_08 each mouth's
blockage reached 20 um further east, under the corner of the macro whose
port 0 pins face the channel, to thin that logic out. The placer then put AE0's
write gate 329 um from its pin as well, so two gates moved, and global
routing overflowed by three tracks: met3 at (2070, 973) and (2070, 987) um,
now inside the mouth, on AE1's address nets, and met2 at (2070, 469) um under
AO1's west corner. The logic went further east, and its wires crossed the
corner all the same. The wider blockage was dropped. Run 08's first try had
stopped in the spare placement: cluster c30, beside the east core edge, found
no row running through its whole region. A fallback to partial rows let it
place for the try above, and was dropped with the blockage, since without the
blockage c30 fits as before.

Run compact_route_09 went back to route 04's placement settings, with no
gate moved, and put a clock buffer (clkbuf_8) beside AO0's write gate after the
tree was built, to drive the 806 um to the macro's clk0 pin. The gate's hang
on the tree, which follows, took the buffer's delay into the gate's own: the
gate now hangs on a clkdlybuf4s15_2, at a planned arrival of 3.144 ns for a
mean of 3.132 ns. Global routing had no overflow, and the stage's timing was
+0.209 ns of setup at ss and +0.100 ns of hold at ff on routing estimates.

Route 09 went on to detailed routing, fill and GDS with no DRC violation.
The project's skew report passed at ff and failed at ss on one group: F3r's
earliest register lay 0.177 ns before its plan, against the 0.15 ns limit
(group mean -0.132 ns). In route 04 it had been 0.138 ns, a thin pass listed
as a weakness. F3r is F3's clk1 pin, which the trim sizes, and F3's 33 read
registers, which hang on five of the tree's own leaf buffers; the trim did not
see them.

Run compact_route_10 took route 09's global route and trimmed those leaf
buffers too (``TRIM_READ_LEAVES``, the derivative only): each leaf buffer that
clocks read registers of F1 to F4, 20 in all, is sized with the hang buffers
at ss and ff, judged by the mean of the group's registers on it. Five were
resized, F3's four leaves from buf_12 or buf_4 to clkbuf_4, clkdlybuf4s18_2
and clkdlybuf4s15_2, and one of F4's from buf_4 to buf_8. The skew report
then passed at both corners:

.. list-table:: Skew report of run compact_route_10
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - Insertion, latest register (limit 3.5 ns)
     - 3.301 ns
     - 1.236 ns
   * - Skew, 6,873 unscheduled flip-flops (limit 0.6 ns)
     - 0.294 ns
     - 0.137 ns
   * - F3r, earliest and latest member
     - -0.038 and +0.024 ns
     - -0.016 and +0.005 ns
   * - Group furthest from its plan
     - AE0r, +0.128 ns
     - AE1r, -0.140 ns
   * - AO0w, the buffered write pin
     - +0.048 ns
     - -0.084 ns

Detailed routing left no DRC violation, and hold buffers are 0.44% of the
standard-cell area. A sign-off run of only the slack and electrical checks on
this layout (``--only slack,electrical``) passed both: AO0's clk0 now within
the slew limit and every capacitance within Liberty's, and the worst setup
+0.300 ns at ss, on ``u_doppler.slope[0]`` to ``u_doppler.slope[31]``, the
slope accumulator's carry chain, against +0.830 ns on route 04's layout,
whose placement is the same; the tree and the repairs after it differ.

Routes 11 and 12
================

The whole sign-off of route 10's layout (final DEF MD5
6c5957cbb911f8b156e3ac8fcaf04e16) failed one check: clocks, on the clock
slew at tt, 213 ps against 150 ps at the twelve registers of F3's leaf
buffer ``clkbuf_leaf_320``, which the trim had taken from buf_12 to
clkbuf_4. The same pins read 0.341 ns at ss and 0.155 ns at ff, 1.6 times
their tt slew at ss; the other trimmed leaves, each on six or seven
registers, read 0.123 ns at tt and 0.194 ns at ss. The other 29 checks
passed. Its record was not kept.

Run compact_route_11 held each leaf buffer to sizes whose worst slew at ss at
its registers is at most 0.20 ns (about 0.125 ns at tt), measured in the
trim's own session at ss. Applied to the hang buffers too, the bound stopped
five of them, which each drive one distant gate or macro pin, where the slew
is the wire's and sign-off had passed them; and ``clkbuf_leaf_320`` stayed
0.13 to 0.145 ns early at buf_8, its slowest size within the bound. The run
was stopped at the skew report, which failed.

Run compact_route_12 applies the bound to the leaf buffers alone, and a leaf
still more than 0.05 ns early at its slowest size within the bound gets a
clkbuf_1 in front of its input, driving that input alone; the next round
sizes the leaf again. ``clkbuf_leaf_320`` took the delay in round 1 and
stayed at buf_8, 0.074 ns late in its last round; F3's other three leaves
went to clkdlybuf4s18_2, as before within the bound. The skew report passed
at ss and ff (F3r from -0.037 to +0.077 ns at ss, skew 0.319 ns at ss and
0.136 ns at ff), detailed routing left no violation, and a sign-off run of
the slack, electrical and clocks checks passed all three, with the worst
setup still +0.300 ns at ss. Its final DEF has MD5
706a63fa9f823fd77b46ec668c765c4f, and it is the layout that sign-off run
compact_signoff_02 judges.
