Low-power revision, trial layout 01
===================================

The revision's RTL at commit 322002e (``rtl/lp``, design_lp.json) was taken
through synthesis, placement on release 1.2's outline, a clock tree with the
word gates as leaves, routing and sign-off's power check, with ``make GRADE=lp
synth place``, ``cts``, ``grt``, ``gds`` and ``skew-report`` on 4 threads.
The layout settings are in flow/config_lp.mk. The layout of run lp_route_01
(final DEF MD5 91c99a0b4e2e18f124e4987749d5fd94) is the trial layout.

Synthesis and placement
-----------------------

Synthesis gave 37,015 cells (release 1.2: 38,083), 7,692 flip-flops and
376,953 um2 of standard cells, 47.78 % utilization at the floorplan on
release 1.2's core. Placement put every pin where release 1.2's table has it
(``make GRADE=lp pin-compare``: 188 pins, die and every shape equal), placed
390 spares in 30 clusters and fixed them. place-checks, check-floorplan (54
checks), scan-check-placed (8 chains of 961 to 962 flip-flops) and the early
sign-off passed, and so did the failing cases place-checks-spares-case,
check-floorplan-case, pin-compare-case and path-classes-case.

Each gated word (gate and registers) is one cluster of the global placer. The
box round a gated net, in half perimeter, and placed setup at ss:

.. list-table::
   :header-rows: 1

   * - Placement
     - Gated nets, median
     - Gated nets, largest
     - clk_core WNS at ss
   * - without clusters
     - 263.9 um
     - 1,541.3 um
     - +0.250 ns
   * - one cluster a word (kept)
     - 61.6 um
     - 104.2 um
     - +0.430 ns

``make GRADE=lp path-classes`` at ss on the placed DEF (placement estimates,
ideal clocks): every class is positive. The worst is the fft16 twiddle
multiplier at +0.434 ns. The revision's own classes::

    pfb_line_reads          2.292  u_pfb.sample_valid$_DFF_PP0_/Q -> u_pfb.g_line[0].read_word[3]$_DFF_PP0_/D
    pfb_read_products       0.628  u_pfb.g_line[0].read_word[0]$_DFF_PP0_/Q -> u_pfb.product_q[1][21]$_DFF_P_/D
    ring_reads              3.542  u_fft64.u_delay5.pointer[1]$_DFFE_PP0P_/Q -> u_fft64.u_delay5.read_data[17]$_DFF_P_/D
    word_writes             1.020  u_cfg_regs.scale[1]$_SDFFE_PP1P_/Q -> u_fft16.u_delay2.g_word[2].word[28]$_DFF_P_/D
    word_gate_enables       5.621  u_pfb.sample_valid$_DFF_PP0_/Q -> u_pfb.g_line[0].g_word[15].u_cg_word.u_cell/GATE
    register_gate_enables   5.426  u_reset_sync_cfg.in_reset$_DFF_P_/Q -> u_doppler.u_cg_load_spectrum.u_cell/GATE

Clock tree
----------

There are 122 word gates: 104 delay-line words, 7 read registers and 11
rarely written register groups, each of at most 64 registers and no macro
pin. Three trees were built on the same placement. Arrivals are the tree
builder's placement estimates at ss, against the mean of the registers that
no gate clocks.

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels below the centre
     - Registers outside gates
     - Words from them
     - Kept
   * - gates taken for sinks, with a leaf buffer below each
     - 9
     - 3.147 ns mean, latest 3.551 ns
     - about +0.13 ns late
     - no
   * - gates marked as leaves, then raised a level where that fits
     - 8
     - 3.089 ns mean
     - -0.095 to +0.082 ns
     - yes
   * - gates held off the tree and hung on it afterwards
     - 6
     - 2.576 ns before the hang, 3.549 ns after
     - -1.519 to +1.403 ns
     - no

A gate alone cannot drive a 32-bit word: its 57 fF of clock pins take about
0.18 ns at tt to rise behind the largest gate, over sign-off's 150 ps. Each
word is therefore driven by a clock buffer among its registers, and the gate
drives only that buffer, so the gate and its buffer together take the place
of two buffers of the tree. Left to the builder, many gates got a buffer of
their own above them; the hook after the tree moved 53 gates up in place of
such buffers and removed 46 buffers. Held off the tree entirely, the gates
would have needed about 0.6 ns of room each, and hung on the upper nets they
slowed those nets and everything below them by up to a nanosecond. With two
leaf buffers behind any gate, the builder took no gate for a leaf and built
eleven levels, so the second buffer of a 64-register group is put in after
the tree.

Global route
------------

At the 90 MHz grade's layer adjustments (0.45 and 0.35 of met1 and met2 kept
for pin access) global route overflowed three gcell edges by one track each
(GRT-9010, free tracks left): two met2 edges among the stage-5 word clusters
under F4, at (1152, 1166) and (1332, 1173) um, where the words' outputs and
data inputs leave for the read multiplexers and the write bus, and one met1
edge among the Doppler rate registers at (1532, 1118) um. The congestion map
(runs/lp_route_01_congestion.png, drawn from the tree stage's DEF) shows the
word clusters as the warmest spots of the band. One site more of padding
round the clustered cells cut the overflow to one edge, but that placement
took the builder back to a tree like the first row above (mean register
arrival 3.473 ns), so the placement was kept and the adjustments of met1 and
met2 came down to 0.40 and 0.30. Global route then had no overflow, with the
tightest gcell at 98 %.

Route lp_route_01
-----------------

Detailed routing ended with 0 violations. The flow's final report gave setup
+0.653 ns at ss and hold +0.039 ns at ff, 1,054 clock tree cells and 302
hold buffers (0.41 % of standard-cell area), 49.72 % utilization.

The skew report on the final DEF with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - insertion delay, latest register (limit 3.5 ns)
     - 3.398 ns
     - 1.267 ns
   * - skew, unscheduled flip-flops (limit 0.6 ns)
     - 0.337 ns
     - 0.165 ns
   * - words (2,560), from the reference
     - -0.123 to +0.088 ns
     - -0.039 to +0.026 ns
   * - read registers (176)
     - -0.071 to +0.035 ns
     - -0.023 to +0.013 ns
   * - other gated registers (411)
     - -0.110 to +0.078 ns
     - -0.113 to +0.030 ns
   * - scheduled groups
     - loop_even +0.184 and loop_odd +0.180 ns late (limit 0.15)
     - all within 0.113 ns
   * - hold buffers of standard-cell area (limit 8 %)
     - 0.41 %
     - 0.41 %

The report fails at ss on the two accumulate loop groups, whose registers
hang on small leaves of the builder's tree (6 to 9 registers each) by the
east banks. Route lp_route_02 added those leaves to the trim after routing,
as the derivative trims F1 to F4's read leaves. The leaves, already sized up
to buf_8, could not bring the groups in, and loop_odd came out 0.406 ns from
its plan with the insertion delay at 3.592 ns, so that trim was dropped.

Sign-off
--------

``signoff run signoff/spadebill_lp.toml --only slack,clocks,electrical --out
build/grade_lp/signoff-timing -j 4`` on lp_route_01 passed all three checks:
setup +0.749 ns at ss, hold +0.064 ns (shift mode at ff; +0.096 ns in
functional mode at ff), the largest clock-pin slew at tt 122.5 ps.

``signoff run signoff/spadebill_lp.toml --only power --out
build/grade_lp/signoff-power -j 4`` ran the workload on the final netlist and
gave 141.9 mW at tt, 3.1 mW under the 145.0 mW goal, against release 1.2's
157.5 mW. The per-instance table is build/grade_lp/signoff-power/power/
instances.tsv. The macros' power rests on their typical Liberty alone and the
activity comes from a run without cell delays, so glitches are left out; the
figure is an estimate in those respects.

.. list-table:: Power at tt (mW)
   :header-rows: 1

   * - Class
     - Release 1.2 (run signoff_03)
     - lp_route_01
   * - sequential
     - 36.8
     - 23.3
   * - combinational
     - 22.3
     - 23.9
   * - clock
     - 18.0
     - 14.3
   * - macros
     - 80.4
     - 80.4
   * - leakage
     - 0.1
     - 0.1
   * - total
     - 157.5
     - 141.9

By unit (``make power-breakdown-lp``), fft64 draws 60.4 mW (39.4 of it in
F1 to F4), accum 47.0, fft16 11.1, pfb 8.1 and the clock trunk 3.8.

On the final netlist ``make scan-check-lp`` passed (8 chains of 961 to 962
flip-flops, 7,692 on chains, 60 unused spares, no exceptions) and refused
each of its bad netlists, and the scan shift simulation
(scripts/scan_shift_sim.sh) flushed 2,934 bits through each chain and passed.

Not run
-------

The rest of sign-off (bench, equivalence, drc, lvs, ir and the others) and
the four-state reset check of the final netlist were not run on this layout.
