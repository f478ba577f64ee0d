Area-reduced derivative, outline trials 01 to 05
=================================================

The derivative was synthesized from design.json at 11.111 ns and placed and
routed globally on the plan's first outline, 6,064 sites by 532 rows, with
``make GRADE=compact synth place grt``. Each trial changed one setting, named
below, and ran from the working tree between commits a7587f6 and 4e4e086. The
settings of trial 05 are those committed in f5a6e7b (outline, outer channels,
channel mouths) and 4e4e086 (density 0.50). The trials had release 1.1's 390
spares in 30 clusters, release 1.2's pins in their order, scan and the clock
tree, and were judged at placement and global route.

Outline
=======

The outline report of the floorplan (``2_1_outline.rpt``), the same in every
trial::

    standard cells                            38003
    flip-flops, at scan area                   7630
    standard-cell area, scan netlist       435423.9 um2
    macro area                            1994830.0 um2
    core                                    2789.44 x 1447.04 um (6064 sites, 532 rows)
    core width over height                    1.928
    utilization on the snapped core           60.21 %
    die                                     2809.68 x 1468.80 um

The die is 4,126,858 um^2, under the 4,130,000 um^2 ceiling. The floorplan
check passed with the derivative's targets (55 checks), and failed on
utilization, aspect and settings with the released grades' 48 % at 1.6:1
(``make GRADE=compact check-floorplan-outline-case``).

Global route
============

The routing stage fails on any overflow in the router's final congestion
report. Its adjustments hold back 45 % of met1, 35 % of met2 and 5 % of met3
and met4 for pin access.

.. list-table:: Global route overflow by layer (tracks, total of H and V)
   :header-rows: 1

   * - Run
     - Change
     - met1
     - met2
     - met3
     - met4
     - Where
   * - compact_trial_01
     - 60 um outer channels, density 0.60
     - 0
     - 2
     - 2
     - 0
     - fft stages west of F3, tightest gcells 97 % at (497, 828) um
   * - compact_trial_02
     - density 0.55
     - 0
     - 1
     - 2
     - 0
     - mouth of the AO0 to AO1 channel, at (2049 to 2077, 490 to 510) um
   * - compact_trial_03
     - channel mouths soft-blocked 20 um into the band
     - 1
     - 0
     - 0
     - 0
     - under AE1's west corner, at (2077, 959) um
   * - compact_trial_04
     - outer channels 45 um
     - 0
     - 0
     - 1
     - 0
     - band middle, at (193, 731) um
   * - compact_trial_05
     - density 0.50
     - 0
     - 0
     - 0
     - 0
     - none; tightest gcells 91 % at (2070, 442) um

Every overflow lay on edges that exceeded the adjusted capacity with free
tracks left (GRT-9010). The nets named in trial 02's congestion report were
the odd bank's address buses (``u_accum.u_odd.add_address``), and in trial
03's the even bank's, where they turn from the band into the macros' write
edges. At 0.60 and 0.55 the placer packed the densest logic to the target,
about 0.60 in 27.6 um tiles, and the overflow moved from trial to trial. At
0.50, the 90 MHz grade's target, the route was clean. Trial 05's usage was
23.7 % on met1, 33.7 % on met2, 27.2 % on met3 and 11.9 % on met4.

The congestion map (runs/compact_trial_05_congestion.png, ``make GRADE=compact
congestion-map``) comes from a global route of trial 05's placement in the
open tool with the stage's layers and adjustments. It shows the macros as
full, and the warmest cells of the band in the multiplier arrays of the west
third and at the west end of the accumulate logic.

Tile densities
==============

``make GRADE=compact band-density`` sums the cells of the band, between the
macro halos, in eighths of the core's width. Taps count as cells, and padded
density counts one site on each side of every cell.

.. list-table:: Band tile densities after placement (cell area over tile area, %)
   :header-rows: 1

   * - Column
     - 90 MHz grade, release 1.0 placement
     - Trial 01 (0.60)
     - Trial 05 (0.50)
     - Trial 05, padded
   * - 0 (west third)
     - 9.6
     - 33.7
     - 30.8
     - 40.6
   * - 1 (west third)
     - 31.5
     - 35.9
     - 33.5
     - 45.3
   * - 2 (west third)
     - 26.4
     - 36.0
     - 31.1
     - 42.8
   * - 3
     - 27.6
     - 36.5
     - 31.6
     - 42.4
   * - 4
     - 28.6
     - 41.9
     - 35.1
     - 45.4
   * - 5
     - 17.5
     - 33.3
     - 32.6
     - 42.2
   * - 6
     - 15.1
     - 32.9
     - 29.9
     - 39.0
   * - 7
     - 7.5
     - 18.6
     - 24.6
     - 32.4
   * - West third
     - 22.5
     - 35.2
     - 31.8
     - 42.9

The band of the 90 MHz grade is 802 um high between the halos, the
derivative's 471 um in trial 01 and 506 um from trial 04 on. The west third
did not reach the 62 % that the multipliers of ``pfb`` and ``fft16`` would
give in their 90 MHz column, because the placer spread the west units into
the empty first column: 95 % of the ``pfb`` registers lay west of 348 um
(733 um in the 90 MHz grade) and of the ``fft16`` registers west of 1,058 um
(1,076 um). The ``fft64`` registers moved east instead (95th percentile at
1,934 um, against 1,679 um).

Placed path classes
===================

``make GRADE=compact path-classes`` times the placed design at ss with the
functional constraints and placement parasitics, clocks ideal. The
derivative's constraints add the 0.17 ns alignment window to the clk_cfg and
clk_core crossings, so its ``cfg_to_core`` figure is 0.17 ns lower than the
same path without the window.

.. list-table:: Worst setup slack by class at ss after placement (ns)
   :header-rows: 1

   * - Class
     - 90 MHz grade, release 1.0 placement
     - Trial 05
   * - fft16_twiddle
     - +0.496
     - +0.130
   * - fft64_twiddle1
     - +0.545
     - +0.656
   * - fft64_twiddle2
     - +0.552
     - +0.553
   * - pfb_multipliers
     - +0.568
     - +0.672
   * - squarers
     - +0.546
     - +0.491
   * - doppler_multiplier
     - +0.824
     - +0.747
   * - accumulate_loop_AE0
     - +1.521
     - +1.865
   * - accumulate_loop_AO0
     - +1.151
     - +1.220
   * - accumulate_loop_AE1
     - +1.584
     - +2.035
   * - accumulate_loop_AO1
     - +1.409
     - +1.804
   * - accumulate_registers
     - +1.568
     - +1.479
   * - delay_line_loop_F1
     - +0.490
     - +0.500
   * - delay_line_loop_F2
     - +1.210
     - +1.384
   * - delay_line_loop_F3
     - +0.881
     - +0.211
   * - delay_line_loop_F4
     - +1.138
     - +1.201
   * - fft64_butterflies
     - +0.574
     - +0.105
   * - macro_reads
     - +3.843
     - +3.832
   * - macro_read_ports
     - +5.525
     - +5.283
   * - cfg_to_core
     - +0.796
     - +0.160
   * - core_to_cfg
     - +3.042
     - +2.930
   * - sample_inputs
     - +4.864
     - +5.072
   * - control_inputs
     - +6.753
     - +6.527
   * - readout_inputs
     - +5.239
     - +5.204
   * - reset_pins
     - +6.619
     - +7.424

Every class is positive after placement, so each lies within 5 % of the
period (0.556 ns) of closing. Against the 90 MHz grade, the F3 delay-line
loop lost 0.670 ns, the fft64 butterflies 0.469 ns and the fft16 twiddle
0.366 ns. Both F3 figures run from ``u_fft64.u_f3.read_data[0]``, a capture
register in F3's outer channel, through the butterfly of ``u_fft64.u_stage4``
and back to F3's din0. The ``fft64`` stages moved east with the spread of the
west units, and F3, 27 um lower than its row, has the narrowest outer channel
(40.8 um). After repair at global route, setup was +0.458 ns at ss and hold
+0.100 ns at ff over the whole block (``5_1_grt_summary.rpt``).

Pins and picture
================

The pins were set in release 1.2's order along each side::

    pre_global_place: 37 pins on the west side on met3, moved 19.04 um along it, within 525.30 to 949.62 um
    pre_global_place: 38 pins on the east side on met3, moved -45.56 um along it, within 625.26 to 849.66 um
    pre_global_place: 111 pins on the north side on met2, moved -57.96 um along it, within 1191.63 to 1325.03 um

``make GRADE=compact pin-order`` passed on trial 05's placed DEF with 186
signal pins (west 37, east 38, north 111). The placement picture is
runs/compact_trial_05_place.png, with the spare clusters marked.

Freeze and what was not judged
==============================

The outline, channels, channel mouths, density and padding of trial 05 were
frozen in the specification (Area-reduced derivative). Routing of trial 05's
layout then showed 3.568 ns of clk_core insertion delay at ss, over the
3.5 ns limit, which the clock tree settings of the next run address (run
compact_route_01). The hold-buffer room near the capture registers was judged
only by the global route's hold repair (0.47 % of the standard-cell area in
hold buffers), not by a detailed count per channel.
