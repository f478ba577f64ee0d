100 MHz grade, runs 02 and 03: release 1.2's pins, the spare clusters and a balanced tree
=========================================================================================

These runs rebuilt the 100 MHz grade with the changes that trial run 01 called
for, from ``make GRADE=100 place`` on, at clk_core 10.0 ns:

* Every signal pin is set from release 1.2's pin table ahead of global
  placement, so that the cells are placed against the released pins.
  ``make pin-compare`` passed on the placed and on the final DEF: 188 pins,
  316 shapes and the die area equal to release 1.2's.
* The spare clusters of release 1.1 are added after detailed placement, 390
  cells in 30 clusters, with only the spares legalized and none on a scan
  chain.
* The tree builder works without a look at the data paths.
* In run 03, the dump gate's branch of 1,134 registers is delayed to the mean
  clk_core arrival after the tree by one buffer in front of the gate.

Run 02 had the spares and the new tree setting, but its pins were still those
of the pin placer, because pins set in the pin step's closing hook were lost
when the step had already written its database. It reached GDS with setup
+0.774 ns at ss and hold +0.069 ns at ff (the flow's reports). Its skew report
gave insertion 3.390 ns and skew 0.550 ns at ss, and four group misses
(AO0r 0.173, loop_even 0.167, loop_odd 0.173 ns at ss, AE1r 0.154 ns at ff),
because the dump gate's registers arrived about 0.4 ns before the rest and
pulled the reference mean down. Run 03 has all four changes.

Placement (run 03)
==================

Setup at ss after placement, ideal clocks: clk_core +0.210 ns, clk_cfg +2.280,
clk_rd +5.010, scan_clk +6.350 ns, no failing endpoint. Utilization 49.46 %,
no overflow in the congestion estimate (14.65 %). The placed checks, the spare
case, the floorplan check (54 checks), the pin comparison and the scan check
against the chain file passed (8 chains of 953 to 954 flip-flops, 7,630 on
chains, 60 unused spare flip-flops).

.. list-table:: Worst setup path by class, placed, ss (ns)
   :header-rows: 1
   :widths: 20 10 10 60

   * - Class
     - Trial 01
     - Run 03
     - Endpoint in run 03
   * - fft16_twiddle
     - 0.505
     - 0.525
     - ``u_fft16.u_twiddle.product_ii[27]$_DFF_P_/D``
   * - fft64_twiddle1
     - 0.328
     - 0.561
     - ``u_fft64.u_twiddle1.operand_im[11]$_DFF_P_/D``
   * - fft64_twiddle2
     - 0.668
     - 0.570
     - ``u_fft64.u_twiddle2.operand_im[7]$_DFF_P_/D``
   * - pfb_multipliers
     - 0.233
     - 0.433
     - ``u_pfb.product_i[1][22]$_DFF_P_/D``
   * - squarers
     - 0.686
     - 0.681
     - ``u_power.im_high_product[22]$_DFF_P_/D``
   * - doppler_multiplier
     - 0.677
     - 0.713
     - ``u_doppler.slope_high_product[35]$_DFF_P_/D``
   * - accumulate_loop_AE0
     - 1.559
     - 1.251
     - ``u_accum.u_ae0.u_macro/din0[15]``
   * - accumulate_loop_AO0
     - 1.167
     - 1.527
     - ``u_accum.u_ao0.u_macro/din0[4]``
   * - accumulate_loop_AE1
     - 1.570
     - 1.237
     - ``u_accum.u_ae1.u_macro/din0[15]``
   * - accumulate_loop_AO1
     - 1.205
     - 1.569
     - ``u_accum.u_ao1.u_macro/din0[27]``
   * - accumulate_registers
     - 1.399
     - 1.417
     - ``u_accum.u_even.issue_weight[31]$_DFF_P_/D``
   * - delay_line_loop_F1
     - 0.534
     - 1.204
     - ``u_fft64.u_f1.u_macro/din0[19]``
   * - delay_line_loop_F2
     - 0.950
     - 0.612
     - ``u_fft64.u_f2.u_macro/din0[7]``
   * - delay_line_loop_F3
     - 0.583
     - 0.735
     - ``u_fft64.u_f3.u_macro/din0[1]``
   * - delay_line_loop_F4
     - 0.854
     - 0.901
     - ``u_fft64.u_f4.u_macro/din0[16]``
   * - fft64_butterflies
     - 0.553
     - 0.526
     - ``u_fft64.u_stage4.stage_re[0]$_DFF_P_/D``
   * - macro_reads
     - 3.286
     - 3.280
     - ``u_fft64.u_f1.read_data[2]$_DFFE_PP_/D``
   * - macro_read_ports
     - 4.213
     - 4.354
     - ``u_accum.u_ae0.u_macro/addr1[1]``
   * - cfg_to_core
     - 0.534
     - 0.561
     - ``u_fft64.u_twiddle1.operand_im[11]$_DFF_P_/D``
   * - core_to_cfg
     - 2.540
     - 2.286
     - ``u_cfg_regs.scale[9]$_SDFFE_PP1P_/SCD``
   * - sample_inputs
     - 3.263
     - 3.680
     - ``u_pfb.sample_i[1]$_DFF_P_/D``
   * - control_inputs
     - 4.846
     - 4.667
     - ``u_cfg_regs.scale[3]$_SDFFE_PP1P_/D``
   * - readout_inputs
     - 4.822
     - 5.010
     - ``u_rd_fifo.rd_last$_DFFE_PP0P_/D``
   * - reset_pins
     - 5.616
     - 6.354
     - ``u_rd_fifo.u_reset_sync_wr.stage2$_DFF_PN0_/RESET_B``

Every class is positive before the clock tree. The worst is the PFB multiplier
class at +0.433 ns, then the FFT16 twiddle multiplier and the FFT64
butterflies. The clk_cfg crossings into clk_core have +0.561 ns. No change to
the RTL was needed.

Clock tree, routing and skew (run 03)
=====================================

.. list-table:: Flow reports by stage, run 03
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Hold buffers
     - Overflow, DRC
   * - Clock tree
     - +0.880
     - +0.100
     - 39 (0.04 %)
     -
   * - Global route
     - +0.806
     - +0.100
     - 208 (0.19 %)
     - 0 (17.48 % used)
   * - Final
     - +0.724
     - +0.072
     - 208 (0.19 %)
     - 0 violations

The skew report of the final layout, on parasitics extracted with the kit's
rules, passed at both corners::

    ss: clk_core insertion delay, latest register   3.476 ns (limit 3.50)
        skew among 6873 unscheduled flip-flops       0.264 ns (limit 0.60)
        hold buffers of standard-cell area           0.19 % (limit 8.0)
        Result: PASS
    ff: clk_core insertion delay, latest register   1.315 ns (limit 3.50)
        skew among 6873 unscheduled flip-flops       0.125 ns (limit 0.60)
        Result: PASS

Every group lies within 0.15 ns of its plan of zero. The insertion delay keeps
only 24 ps below its limit, which is listed as a thin margin.

On the final netlist the scan check passed with the same chains, the scan
shift simulation flushed every chain (SCAN SHIFT PASS), and the reset check
left no control output unknown after reset.

Not judged in these runs: sign-off, which follows in its own record.
