# Release 1.2 change list: the lost-count flip-flops on the scan chains

# Each flip-flop gets a multiplexer in front of D, selected by scan_en, and
# so becomes a mux-D scan register where it stands. The clk_core flip-flops
# of u_dump take the ten spare gates of cluster c27, the clk_rd flip-flops of
# u_rd_fifo four gates of cluster c28. Three second stages need none, since
# their D is already the Q of the flip-flop ahead of them in the chain.

# Scan enable at each cluster, from the scan flip-flops beside it
set scan_enable_c27 [pin_net {u_dump.fifo_data[11]$_DFF_P_} SCE]
set scan_enable_c28 [pin_net {u_rd_fifo.storage[29][20]$_DFFE_PP_} SCE]

# Inverted scan enable and logic 1 at c27
take_spare spare_c27_inv_1
set scan_enable_n_c27 [new_net scan_fix_c27_se_n]
connect spare_c27_inv_1 A $scan_enable_c27
connect spare_c27_inv_1 Y $scan_enable_n_c27
take_spare spare_c27_tie
set logic_one_c27 [new_net spare_c27_hi]
connect spare_c27_tie HI $logic_one_c27

# Chain 0, behind u_accum.u_control.header_overrun:
# judge_count[0], judge_count[1], judging, then u_doppler.even_address[0]
set header_overrun {u_accum.u_control.header_overrun$_DFFE_PP_}
set judge_count_0 {u_dump.judge_count[0]$_DFFE_PP0P_}
set judge_count_1 {u_dump.judge_count[1]$_DFFE_PP0P_}
set judging {u_dump.judging$_DFFE_PP0P_}

# judge_count[0]: three NAND gates, the a21oi with B1 at 0 as the last
take_spare spare_c27_nand2_1
take_spare spare_c27_nand2_2
take_spare spare_c27_a21oi_1
set data [pin_net $judge_count_0 D]
set data_term [new_net scan_fix_judge_count_0_d_term]
set scan_term [new_net scan_fix_judge_count_0_scan_term]
set mux_out [new_net scan_fix_judge_count_0_d]
connect spare_c27_nand2_1 A $data
connect spare_c27_nand2_1 B $scan_enable_n_c27
connect spare_c27_nand2_1 Y $data_term
connect spare_c27_nand2_2 A [pin_net $header_overrun Q]
connect spare_c27_nand2_2 B $scan_enable_c27
connect spare_c27_nand2_2 Y $scan_term
connect spare_c27_a21oi_1 A1 $data_term
connect spare_c27_a21oi_1 A2 $scan_term
connect spare_c27_a21oi_1 Y $mux_out
connect $judge_count_0 D $mux_out

# judge_count[1]: AND-OR-invert of D with scan_en_n and scan data with
# scan_en, and an inverter. Its D comes from an o32ai_1 with a capacitance
# limit of 25.6 fF at ss, so it takes the gate of c27 nearest to it.
take_spare spare_c27_a22oi_1
take_spare spare_c27_inv_2
set data [pin_net $judge_count_1 D]
set mux_n [new_net scan_fix_judge_count_1_d_n]
set mux_out [new_net scan_fix_judge_count_1_d]
connect spare_c27_a22oi_1 A1 $data
connect spare_c27_a22oi_1 A2 $scan_enable_n_c27
connect spare_c27_a22oi_1 B1 [pin_net $judge_count_0 Q]
connect spare_c27_a22oi_1 B2 $scan_enable_c27
connect spare_c27_a22oi_1 Y $mux_n
connect spare_c27_inv_2 A $mux_n
connect spare_c27_inv_2 Y $mux_out
connect $judge_count_1 D $mux_out

# judging: spare mux2. Its D comes from an o21ai_0, which cannot drive the
# wire to c27 on top of its two other loads within its capacitance limit at
# ss, so those loads move to the multiplexer's output, which equals D with
# scan_en low.
take_spare spare_c27_mux2_1
set data [pin_net $judging D]
set mux_out [new_net scan_fix_judging_d]
connect spare_c27_mux2_1 A0 $data
connect spare_c27_mux2_1 A1 [pin_net $judge_count_1 Q]
connect spare_c27_mux2_1 S $scan_enable_c27
connect spare_c27_mux2_1 X $mux_out
connect $judging D $mux_out
foreach load [$data getITerms] {
    if {[$load isInputSignal] && [[$load getInst] getName] ne "spare_c27_mux2_1"} {
        connect [[$load getInst] getName] [[$load getMTerm] getName] $mux_out
    }
}

move_link $header_overrun {u_doppler.even_address[0]$_DFF_P_} [pin_net $judging Q]
chain_insert 0 $header_overrun [list $judge_count_0 $judge_count_1 $judging]

# Chain 1, behind u_dump.dump_word[5]: the frame-taken synchronizer and
# taken_seen, then u_dump.dump_word[9]
set dump_word_5 {u_dump.dump_word[5]$_DFFE_PP_}
set sync_stage1 {u_dump.u_sync_frame_taken.stage1$_DFF_PP0_}
set sync_q {u_dump.u_sync_frame_taken.q$_DFF_PP0_}
set taken_seen {u_dump.taken_seen$_DFF_PP0_}

# Synchronizer first stage: three NOR gates, the o21ai with B1 at 1 as the
# last. With scan_en low the output follows D alone, so no other signal
# reaches the first stage in functional mode.
take_spare spare_c27_nor2_1
take_spare spare_c27_nor2_2
take_spare spare_c27_o21ai_1
set data [pin_net $sync_stage1 D]
set data_term [new_net scan_fix_sync_stage1_d_term]
set scan_term [new_net scan_fix_sync_stage1_scan_term]
set mux_out [new_net scan_fix_sync_stage1_d]
connect spare_c27_nor2_1 A $data
connect spare_c27_nor2_1 B $scan_enable_c27
connect spare_c27_nor2_1 Y $data_term
connect spare_c27_nor2_2 A [pin_net $dump_word_5 Q]
connect spare_c27_nor2_2 B $scan_enable_n_c27
connect spare_c27_nor2_2 Y $scan_term
connect spare_c27_o21ai_1 A1 $data_term
connect spare_c27_o21ai_1 A2 $scan_term
connect spare_c27_o21ai_1 B1 $logic_one_c27
connect spare_c27_o21ai_1 Y $mux_out
connect $sync_stage1 D $mux_out

# The second stage and taken_seen shift through D: their D is the Q of the
# flip-flop ahead of them
move_link $dump_word_5 {u_dump.dump_word[9]$_DFFE_PP_} [pin_net $taken_seen Q]
chain_insert 1 $dump_word_5 [list $sync_stage1 $sync_q $taken_seen]

# Chain 3, behind the readout reset synchronizer u_rd_fifo.u_reset_sync_rd:
# the clk_core reset synchronizer of u_rd_fifo and frame_taken_toggle, then
# u_rd_fifo.rd_bin[3]
set reset_sync_rd {u_rd_fifo.u_reset_sync_rd.stage2$_DFF_PN0_}
set reset_stage1 {u_rd_fifo.u_reset_sync_rd_core.stage1$_DFF_PN0_}
set reset_stage2 {u_rd_fifo.u_reset_sync_rd_core.stage2$_DFF_PN0_}
set toggle {u_rd_fifo.frame_taken_toggle$_DFFE_PP0P_}

# Reset synchronizer first stage: spare mux2 between its tie-high D and the
# scan data
take_spare spare_c28_mux2_1
set data [pin_net $reset_stage1 D]
set mux_out [new_net scan_fix_reset_stage1_d]
connect spare_c28_mux2_1 A0 $data
connect spare_c28_mux2_1 A1 [pin_net $reset_sync_rd Q]
connect spare_c28_mux2_1 S $scan_enable_c28
connect spare_c28_mux2_1 X $mux_out
connect $reset_stage1 D $mux_out

# frame_taken_toggle: AND-OR-invert and an inverter, with its own inverted
# scan enable
take_spare spare_c28_inv_1
take_spare spare_c28_a22oi_1
take_spare spare_c28_inv_2
set scan_enable_n_c28 [new_net scan_fix_c28_se_n]
connect spare_c28_inv_1 A $scan_enable_c28
connect spare_c28_inv_1 Y $scan_enable_n_c28
set data [pin_net $toggle D]
set mux_n [new_net scan_fix_toggle_d_n]
set mux_out [new_net scan_fix_toggle_d]
connect spare_c28_a22oi_1 A1 $data
connect spare_c28_a22oi_1 A2 $scan_enable_n_c28
connect spare_c28_a22oi_1 B1 [pin_net $reset_stage2 Q]
connect spare_c28_a22oi_1 B2 $scan_enable_c28
connect spare_c28_a22oi_1 Y $mux_n
connect spare_c28_inv_2 A $mux_n
connect spare_c28_inv_2 Y $mux_out
connect $toggle D $mux_out

move_link $reset_sync_rd {u_rd_fifo.rd_bin[3]$_DFFE_PP0P_} [pin_net $toggle Q]
chain_insert 3 $reset_sync_rd [list $reset_stage1 $reset_stage2 $toggle]
