100 MHz grade, trial run 01: synthesis, placement and a first route at 10 ns
=============================================================================

The 100 MHz grade was synthesized and placed at clk_core 10.0 ns with
``make GRADE=100 synth place place-checks`` at commit 01fd6b9, on the 90 MHz
grade's floorplan, macro placement and power grid, with the flow settings of
the 90 MHz grade. This trial had neither the spare clusters nor release 1.2's
pin positions.

Synthesis at 10 ns gave 39,538 cells (7,630 flip-flops, 394,353 um2 of
standard cells), against 38,310 for release 1.0's netlist at 11.111 ns.
Synthesis estimated the 10 ns clock met with 0.13 ns to spare.

Placed timing
=============

After placement, with ideal clocks and placement parasitics, setup at ss had a
worst slack of +0.230 ns on clk_core (``3_place_summary.rpt``), +2.540 on
clk_cfg, +4.820 on clk_rd and +5.610 on scan_clk, with no failing endpoint.
Utilization was 49.39 %. The congestion estimate had no overflow (14.56 % of
met1 to met4 used). The placed checks passed. The goal of the placed stage, a
worst slack no worse than -0.5 ns, was met without any change to the RTL or
to the placement settings.

The path classes below come from ``make GRADE=100 path-classes`` on the
placed DEF, timed at ss with the functional constraints (scan multiplexers,
clock gates, 5 % derates and 0.33 ns setup uncertainty included, clocks still
ideal).

.. list-table:: Worst setup path by class, placed, ss (ns)
   :header-rows: 1
   :widths: 18 8 37 37

   * - Class
     - Slack
     - Startpoint
     - Endpoint
   * - fft16_twiddle
     - 0.505
     - ``u_fft16.u_twiddle.coefficient_re[3]$_DFF_P_/Q``
     - ``u_fft16.u_twiddle.product_ir[23]$_DFF_P_/D``
   * - fft64_twiddle1
     - 0.328
     - ``u_fft64.u_twiddle1.coefficient_im[14]$_DFF_P_/Q``
     - ``u_fft64.u_twiddle1.product_ii[31]$_DFF_P_/D``
   * - fft64_twiddle2
     - 0.668
     - ``u_fft64.u_twiddle2.operand_re[15]$_DFF_P_/Q``
     - ``u_fft64.u_twiddle2.product_rr[30]$_DFF_P_/D``
   * - pfb_multipliers
     - 0.233
     - ``u_pfb.history_i[47][2]$_DFFE_PP0P_/Q``
     - ``u_pfb.product_i[3][22]$_DFF_P_/D``
   * - squarers
     - 0.686
     - ``u_power.input_re[15]$_DFF_P_/Q``
     - ``u_power.re_high_product[22]$_DFF_P_/D``
   * - doppler_multiplier
     - 0.677
     - ``u_doppler.bin_number[8]$_DFF_P_/Q``
     - ``u_doppler.slope_high_product[35]$_DFF_P_/D``
   * - accumulate_loop_AE0
     - 1.559
     - ``u_accum.u_ae0.read_data[21]$_DFFE_PP_/Q``
     - ``u_accum.u_ae0.u_macro/din0[7]``
   * - accumulate_loop_AO0
     - 1.167
     - ``u_accum.u_ao1.read_data[0]$_DFFE_PP_/Q``
     - ``u_accum.u_ao0.u_macro/din0[3]``
   * - accumulate_loop_AE1
     - 1.570
     - ``u_accum.u_ae0.read_data[21]$_DFFE_PP_/Q``
     - ``u_accum.u_ae1.u_macro/din0[19]``
   * - accumulate_loop_AO1
     - 1.205
     - ``u_accum.u_ao1.read_data[0]$_DFFE_PP_/Q``
     - ``u_accum.u_ao1.u_macro/din0[22]``
   * - accumulate_registers
     - 1.399
     - ``u_doppler.update_high[0]$_DFF_P_/Q``
     - ``u_accum.u_odd.issue_weight[14]$_DFF_P_/D``
   * - delay_line_loop_F1
     - 0.534
     - ``u_cfg_regs.scale[4]$_SDFFE_PP1P_/Q``
     - ``u_fft64.u_f1.u_macro/din0[3]``
   * - delay_line_loop_F2
     - 0.950
     - ``u_fft64.u_stage2.stage_im[1]$_DFF_P_/Q``
     - ``u_fft64.u_f2.u_macro/din0[7]``
   * - delay_line_loop_F3
     - 0.583
     - ``u_cfg_regs.scale[6]$_SDFFE_PP1P_/Q``
     - ``u_fft64.u_f3.u_macro/din0[16]``
   * - delay_line_loop_F4
     - 0.854
     - ``u_fft64.u_stage4.stage_im[1]$_DFF_P_/Q``
     - ``u_fft64.u_f4.u_macro/din0[24]``
   * - fft64_butterflies
     - 0.553
     - ``u_fft64.u_f3.read_data[0]$_DFFE_PP_/Q``
     - ``u_fft64.u_stage4.stage_im[13]$_DFF_P_/D``
   * - macro_reads
     - 3.286
     - ``u_fft64.u_f1.u_macro/dout1[2]``
     - ``u_fft64.u_f1.read_data[2]$_DFFE_PP_/D``
   * - macro_read_ports
     - 4.213
     - ``u_dump.issue_valid$_DFF_PP0_/Q``
     - ``u_accum.u_ae1.u_macro/addr1[2]``
   * - cfg_to_core
     - 0.534
     - ``u_cfg_regs.scale[4]$_SDFFE_PP1P_/Q``
     - ``u_fft64.u_f1.u_macro/din0[3]``
   * - core_to_cfg
     - 2.540
     - ``scan_lockup_0_0/Q``
     - ``u_reset_sync_cfg.stage1$_DFF_PN0_/SCD``
   * - sample_inputs
     - 3.263
     - ``smp_i[1]``
     - ``u_pfb.sample_i[1]$_DFF_P_/D``
   * - control_inputs
     - 4.846
     - ``axil_wvalid``
     - ``u_cfg_regs.scale[2]$_SDFFE_PP1P_/D``
   * - readout_inputs
     - 4.822
     - ``rd_ready``
     - ``u_rd_fifo.rd_last$_DFFE_PP0P_/D``
   * - reset_pins
     - 5.616
     - ``rst_core_n``
     - ``u_rd_fifo.u_reset_sync_rd.stage2$_DFF_PN0_/RESET_B``

The PFB multipliers and the FFT64 twiddle multiplier bind (+0.23 and
+0.33 ns). The clk_cfg to clk_core crossing class (+0.534 ns) is the path from
``u_cfg_regs.scale[4]`` into F1's write data. Half-period macro reads had
+3.29 ns.

First route
===========

The trial went on through ``make GRADE=100 gds skew-report`` to see the clock
tree and routing at 10 ns. It reached GDS with no overflow and no DRC
violation. The flow's own reports gave setup +0.309 ns at ss and hold +0.079
ns at ff after routing, with 480 hold buffers (0.56 % of standard-cell area).

The skew report failed at ss with 13 misses. clk_core's insertion delay to
the latest register was 3.694 ns against the limit of 3.5 ns, and the skew
among unscheduled flip-flops was 1.149 ns against 0.6 ns. The 1,134 registers
behind the dump clock gate arrived at 2.67 ns and the rest of the tree at
3.7 to 3.9 ns. Every group of the schedule was within 0.15 ns at ff but for
AE0r.

The tree builder had taken the main tree (clock_centre_net) to nine levels
and 2.53 to 2.58 ns of latency, against seven levels and 1.96 to 2.00 ns in
release 1.2. Three CTS runs on the same placement separated the causes:

.. list-table:: Clock tree of the trial placement (CTS stage, ss)
   :header-rows: 1

   * - Tree builder setting
     - Main tree latency (ns)
     - Levels
     - Insertion, placement estimate (ns)
     - Setup after tree (ns)
   * - as in the 90 MHz grade
     - 2.53 to 2.58
     - 9
     - 4.087
     - +0.446
   * - no waiting for a later tree
     - 2.53 to 2.58
     - 9
     - not run
     - +0.446
   * - no look at the data paths
     - 2.16 to 2.23
     - 6
     - 3.720
     - +0.638

With the data paths, the builder delays the tree at 10 ns, which it did not
at 11.111 ns. The grade now builds the tree without them (see the tools'
README). Whether the dump branch and the schedule groups then land within
their limits is judged in the next run.

Pins
====

The pin placer, left to itself, moved 56 east-edge pins of the readout port
by up to 170 um from release 1.2's positions (``make pin-compare``). The grade
now takes every signal pin from release 1.2's pin table after pin placement,
so the cells are placed against the released pins.

Not checked in this trial: sign-off, antennas by sign-off, the scan check and
the scan shift simulation.
