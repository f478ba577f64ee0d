Six-macro derivative, trial layout
==================================

The derivative's RTL at commit 21465c6 (design_sixmacro.json) was taken
through synthesis, the outline derived by the requirements' rule, placement,
a clock tree, global and detailed routing and sign-off's power check, with
``make GRADE=sixmacro synth place``, ``cts``, ``grt``, ``gds``,
``skew-report`` and ``power-sixmacro`` on 4 threads. The runs are named
sixmacro_trial_01 to 07, one for each change of the layout settings
(flow/config_sixmacro.mk and the hooks that it names). Runs 02 to 05 ran on
settings that were committed with run 06 (commit 1799350), each as the
table below gives it; run 07 is commit 00871ab.

Synthesis and outline
---------------------

Synthesis (run sixmacro_trial_01) gave 49,111 cells against the estimate of
46,000, 13,849 flip-flops and 543,071 um2 of standard cells. Counted with
each flip-flop at its scan twin, as the floorplan counts it, the standard
cells take 629,729 um2, against the plan's 645,000 um2 and the bound of
717,000 um2 for the die ceiling. With the six macros (1,613,404.9 um2) at
48 % and 1.6:1 the core is 2,734.24 x 1,708.16 um (5,944 sites by 628 rows,
1.601:1, 48.03 %), and with the 90 MHz grade's margins of 10.12 and 10.88 um
the die is 2,754.48 x 1,729.92 um, 4,765,030 um2, under the 4,950,000 um2
ceiling. The tap count stays at 4, as the locked testbench runs it.

The macro rows laid out from their ends leave a slot of 425.1 um in the
south row between F1 and AO0 and one of 538.4 um in the north row between F2
and the control channel. The placer put F3's words in the north slot and
F4's in the south slot, by wire length alone.

Placement and global route
--------------------------

Each run changed what the global route of the run before showed. The
placement estimate is the congestion of ``make GRADE=sixmacro place``, the
global route that of the routing stage after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route overflow
     - Where
   * - 01
     - rows from their ends, slots open
     - 207
     - control channel at the north edge: about 600 of F3's cells spread
       into the channel, beside the AXI4-Lite pins and AE0's read data
   * - 02
     - control channel soft-blocked from AE0's halo to the north edge
     - 10 (7 on met1)
     - scattered single tracks, two at the mouths between the banks
   * - 02, again
     - met1 share for pin access 0.40 to 0.35
     - 3 (met2)
     - among the stage 6 words in the east band
   * - 03
     - placement density 0.45, channel mouths kept free 20 um into the band
     - 225
     - channel between AE0 and AE1: 733 cells of the register block and the
       AXI4-Lite inputs drawn into the outer channel above AE0 and AE1
   * - 04
     - density back to 0.50, the banks' outer channels soft-blocked
     - 2
     - among F4's words in the south slot
   * - 05
     - memory word registers legalized two sites apart
     - 2
     - among fft16's words and in the east band
   * - 06
     - every word register two sites apart
     - 1, then 0
     - one met2 edge among the stage 5 words, cleared with the met2 share at
       0.25 instead of 0.30

Runs 01 to 05 built the clock tree with the data paths, which the released
grades stopped doing: the trial tree of run 05 (routed on purpose from a
global route with two overflowing edges, to see the tree and the power) put
the mean register at 4.134 ns and the latest at 4.522 ns at ss, with 144 mm
of tree wire against the low-power revision's 96 mm. From run 07 on the tree
is built without them, as in releases 2.0 to 4.0.

Trial layout sixmacro_trial_07
------------------------------

Run 07 is run 06's placement with the tree built without the data paths.
Global route had no overflow (tightest gcell 97 % of what detailed routing
can fill), and detailed routing ended with 0 violations. The flow's final
report gave setup +0.704 ns at ss, hold +0.090 ns at ff, 1,438 clock tree
cells and 324 hold buffers (0.27 % of standard-cell area), 50.59 %
utilization. This layout was not taken through power recovery.

``make GRADE=sixmacro path-classes CLASSES_STAGE=final`` on its DEF with the
parasitics that the skew report extracted at ss: every class is positive,
the worst the Doppler multiplier at +0.893 ns. The classes that the
derivative adds::

    buffer0_accumulate_loop  1.160  u_accum.u_ao0.read_data[1]$_DFFE_PP_/Q -> u_accum.u_ao0.u_macro/din0[13]
    memory_reads             1.491  u_fft64.u_f3.read_word_address[4]$_DFF_P_/Q -> u_fft64.u_f3.read_data[11]$_DFF_P_/D
    memory_word_writes       1.975  u_cfg_regs.scale[7]$_SDFFE_PP1P_/Q -> u_fft64.u_f4.g_word[54].word[12]$_DFF_P_/D
    memory_write_gates       4.732  u_fft64.u_stage3.stage_valid$_DFF_PP0_/Q -> u_fft64.u_f3.g_word[33].u_cg_word.u_cell/GATE
    memory_read_addresses    9.142  u_fft64.u_f3.read_word_address[2]$_DFF_P_/Q -> u_fft64.u_f3.read_word_address[3]$_DFF_P_/SCD

Clock tree against the trial bar
--------------------------------

The skew report on the routed DEF with extracted parasitics
(``make GRADE=sixmacro skew-report``), against release 4.0's trial
(lp_route_01) and sign-off (lp_signoff_02):

.. list-table::
   :header-rows: 1

   * - Figure
     - sixmacro_trial_07 ss
     - sixmacro_trial_07 ff
     - release 4.0 at sign-off, ss
   * - insertion delay, latest register (trial bar 3.45 ns, limit 3.5 ns)
     - 3.720 ns
     - 1.388 ns
     - 3.391 ns
   * - mean register arrival
     - 3.351 ns
     - 1.258 ns
     - 3.188 ns
   * - skew, unscheduled flip-flops (limit 0.6 ns)
     - 0.666 ns
     - 0.227 ns
     - 0.323 ns
   * - memory words (6,144), from the reference
     - -0.146 to +0.133 ns
     - -0.051 to +0.048 ns
     -
   * - words of the delay lines (2,560)
     - -0.166 to +0.058 ns
     - -0.046 to +0.032 ns
     - -0.123 to +0.088 ns (trial)
   * - groups off their plan by more than 0.15 ns
     - F1r (earliest -0.297 ns)
     - AO1r (-0.159 ns)
     - none

The tree misses the trial bar. The memory words are not the cause: their
latest arrival, +0.133 ns from the reference, is earlier than the latest
registers', which are plain registers. The two latest (3.720 ns) are
``u_fft64.f2_read_address[0:1]`` behind a leaf of two registers
(clkbuf_leaf_451, buf_2, beside F2 in the north slot); the bulk of the late
registers arrive at about 3.57 to 3.58 ns, ``u_fft64.stage3_index`` at
(1,022, 1,205) um, the fft16 twiddle multiplier's registers at about (720 to
826, 500 to 555) um by the mouth of the south slot, and stage 4 of the fine
FFT at (1,088, 835) um. Their clock passes the mux (0.378 ns), the trunk
buffer (0.410 ns), the centre buffer (0.317 ns) and nine levels below it, of
which the last three are a buf_8 leaf driving a buf_4 that drives a buf_4
leaf (0.407, 0.354 and 0.277 ns). The tree as a whole is 0.16 ns later than
release 4.0's (mean register), and the builder's own estimate below the
centre buffer was 2.224 to 2.413 ns against release 4.0's 2.097 to
2.236 ns. The levers that the specification names, the upper levels and the
place of the latest leaves, have not been tried yet, so the RTL and the
outline are not frozen.

Power on the trial layout
-------------------------

Sign-off's power check on the routed layout with the workload activity
(``make GRADE=sixmacro power-sixmacro SIXMACRO_POWER_LAYOUT=base``) gave
129.00 mW, 6.00 mW under the 135.0 mW goal and 3.00 mW under the freeze
gate of 132.0 mW (run 05, on the tree built with the data paths: 129.42 mW).
Against release 4.0's trial layout (lp_route_01, 141.90 mW) the fine FFT
fell from 60.44 to 47.45 mW: its macros from 39.42 to 20.47 mW, while its
flip-flops rose from 6.67 to 7.61, its clock gates from 0.15 to 0.67, its
clock buffers from 3.06 to 3.94 and its combinational power from 11.15 to
14.75 mW. The clock trunk rose from 3.81 to 4.66 mW. The table by unit and
class, with the memories' words and read registers as groups, is the table
"Six-macro derivative, trial layout sixmacro_trial_07" (``make GRADE=sixmacro
power-breakdown-sixmacro SIXMACRO_POWER_LAYOUT=base POWER_DOC=...``). The
6,144 memory flip-flops draw 0.74 mW, because each word is clocked only on
its write step.

What stands
-----------

.. list-table::
   :header-rows: 1

   * - Freeze condition
     - Trial 07
     - Met
   * - standard cells at the floorplan under 717,000 um2 (S5)
     - 629,729 um2
     - yes
   * - global route at the memory slots without overflow (S1, S6)
     - 0
     - yes
   * - path classes at ss, buffer 0's loop, memory reads and write buses
     - +1.160, +1.491, +1.975 ns; worst class +0.893 ns
     - yes
   * - tree insertion at ss at most 3.45 ns, memory words no later (S2)
     - 3.720 ns; memory words +0.133 ns against +0.369 ns
     - no
   * - power at least 3 mW under 135.0 mW (S4)
     - 129.00 mW
     - yes

Sign-off of the trial layout
----------------------------

``signoff run signoff/spadebill_sixmacro.toml -D layout=base --out
build/grade_sixmacro/signoff-trial07`` on trial 07 (not after power recovery)
passed 30 checks and failed one, record, because no row of the derivative was
recorded yet (``runs/signoff.csv has no row for spadebill_sixmacro``). Its
figures: setup +0.773 ns, hold +0.075 ns, power 129 mW, IR drop within its
limit, DRC, LVS, antenna and routing clean, 49,111 synthesized cells, die
4,765,000 um2 (the figure as sign-off rounds it). The checks that the project
adds do not all pass on it: the skew report misses the insertion delay (3.720
ns), the skew (0.666 ns) and F1r's offset at ss, and the floorplan check
finds AO0's, AO1's, AE0's and AE1's read data captured 52.6 to 91.5 um from
their dout1 pins, over the 50 um of the specification. The soft blockage over
the banks' whole outer channels (run 04 on) left the legalizer too little room
beside the pins once the capture cells were freed after global placement. With
those channels open (run 08) or blocked only beyond 25 um of the halo, every
capture register is within 50 um again, and global routing then overflowed
one met3 edge beside the north pins, where the AXI4-Lite bus leaves the
control channel east over AE0's outer channel (three edges with 25 um open).

Runs 08 and 09: the outer channels
----------------------------------

Run 08 opened the banks' outer channels again on otherwise the same settings
(commit 5831c57). ``make GRADE=sixmacro check-floorplan`` passed all 45
checks, every capture register within 50 um of its pin. Global route
overflowed one met3 edge at (1,255.8, 1,697.4) um, beside the last AXI4-Lite
pins, which end 8 um short of AE0's halo. Run 09 soft-blocked the outer
channel only above AE0's west end, 120 um east of its halo and short of its
first dout1 pin: the floorplan check passed and global route overflowed 66
edges, so that block was dropped. With the channels blocked only beyond
25 um of the halo (a variant of run 08), 3 edges overflowed.

Run 08 was routed on purpose from its global route with the one overflowing
edge, to see its tree: detailed routing ended with 0 violations, but the
flow's report gave hold -0.076 ns at ff before any ECO, and the skew report
gave an insertion delay of 5.021 ns at ss (mean 4.289 ns, skew 1.145 ns). The
tree builder's estimate below the centre buffer was 3.039 to 3.206 ns, against
2.224 to 2.413 ns on run 07's placement, with the same settings of the tree,
and the hook after the tree raised 312 of the 318 word gates a level (137 in
run 07). The same flow thus gives trees 1.3 ns apart on two placements that
differ only in the outer channels. The run record "Six-macro derivative,
clock tree against the trial bar" takes trial 07's tree apart level by level; the tree is the open
item that keeps the RTL and the outline from being frozen.

Runs 10 to 12: the tree in regions, and the freeze
--------------------------------------------------

Run 08's settings, whose placement passes the floorplan check, were kept,
and the clock tree was built in regions below the trunk (commit 829be20;
specification, Clock tree of the six-macro derivative). The placement
repeated run 08's bit for bit (placed database MD5
5e6ec5cd10c413635f4af68d1c207fbe). Runs 10 and 11 differ from run 12 only
in where the trim after routing may move a late job, and the record "Six-
macro derivative, clock tree against the trial bar" gives them. Run 12
(``make GRADE=sixmacro place check-floorplan path-classes cts grt gds
skew-report`` and ``make GRADE=sixmacro power-sixmacro
SIXMACRO_POWER_LAYOUT=base``, 4 threads) is the trial layout on which the
RTL and the outline are frozen:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run sixmacro_trial_12
     - Bar
   * - standard cells after synthesis (run sixmacro_trial_01)
     - 49,111 cells; 543,071 um2, 629,729 um2 at the floorplan
     - estimate 46,000 cells; about 645,000 um2, at most 717,000 um2
   * - outline
     - core 2,734.24 x 1,708.16 um (5,944 sites by 628 rows, 1.601:1) at
       48.03 %; die 2,754.48 x 1,729.92 um, 4,765,030 um2
     - 1.6:1 at 48 %; die at most 4,950,000 um2
   * - floorplan check
     - 45 checks, none failed; every read capture register within 32.5 um
       of its dout1 pin
     - 50 um
   * - path classes at ss on the placement
     - worst +0.289 ns (fft64_twiddle2); buffer0_accumulate_loop +1.043 ns,
       memory_reads +1.186 ns, memory_word_writes +1.990 ns
     - within about 5 % of the period (0.556 ns)
   * - global route
     - no overflow; the congestion map of the placement (``make
       GRADE=sixmacro congestion-map``) gives a mean gcell use of 72.6 % in
       the north slot and 74.7 % in the south slot, against 78.8 % over the
       die, with gcells at 100 % in each
     - none
   * - detailed route
     - no violation; setup +0.691 ns at ss, hold +0.111 ns at ff (the flow's
       report)
     -
   * - clock tree at ss
     - insertion 3.397 ns, mean 3.221 ns, skew 0.345 ns; the memory words'
       latest 3.365 ns
     - 3.45 ns, memory words no later than the rest, skew 0.6 ns
   * - clock tree at ff
     - insertion 1.264 ns, skew 0.141 ns; every group on its plan
     -
   * - workload power (sign-off's power check)
     - 130.29 mW; memory words 0.74 mW, their read addresses and read
       registers 0.64 mW
     - at least 3 mW under 135.0 mW

The table by unit and class is generated by ``make GRADE=sixmacro
power-breakdown-sixmacro SIXMACRO_POWER_LAYOUT=base`` (table "Six-macro
derivative, trial layout sixmacro_trial_12"). The
standard-cell area after routing is 698,698 um2 (50.57 % of the core with the
macros and taps). The outline is pinned in the derivative's layout settings
(``CORE_SIZE_UM = 2734.24 1708.16``), which give the same sites, rows and
die as the derivation from run 01's netlist.
