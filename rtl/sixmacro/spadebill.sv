// Spadebill zoom spectrometer core

module spadebill #(
  parameter int PFB_TAPS = 4
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_rd,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_rd_n,

  // sample port and strobe
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        integ_strobe,

  // AXI4-Lite slave
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,

  // readout stream
  output logic [31:0] rd_data,
  output logic        rd_last,
  output logic        rd_abort,
  output logic        rd_valid,
  input  logic        rd_ready,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic        core_clk;
  logic        cfg_clk;
  logic        readout_clk;
  logic        core_rst_n;
  logic        core_in_reset;
  logic        cfg_rst_n;
  logic        cfg_in_reset;
  logic        readout_rst_n;
  logic        readout_rd_in_reset;

  // Front end
  logic        pfb_valid;
  logic [15:0] pfb_re;
  logic [15:0] pfb_im;
  logic [1:0]  frame_tag;
  logic        coarse_valid;
  logic [15:0] coarse_re;
  logic [15:0] coarse_im;
  logic        fine_valid;
  logic [15:0] fine_re;
  logic [15:0] fine_im;
  logic [9:0]  fine_index;

  // Back end
  logic        power_valid;
  logic [31:0] power;
  logic [9:0]  power_index;
  logic        update_valid;
  logic        update_first;
  logic        update_tag;
  logic        update_drop;
  logic [31:0] update_power;
  logic [31:0] update_high;
  logic        even_high;
  logic [8:0]  even_address;
  logic [8:0]  odd_address;
  logic        even_keep;
  logic        odd_keep;
  logic        dump_request;
  logic [31:0] dump_header;
  logic [31:0] dump_read_data;
  logic        dump_read;
  logic [9:0]  dump_word;
  logic        dump_finish;
  logic        dump_clk;

  // Readout FIFO
  logic        fifo_write;
  logic [31:0] fifo_data;
  logic        fifo_last;
  logic [5:0]  fifo_free;
  logic        fifo_flush;
  logic        fifo_drained;
  logic        frame_taken_toggle;
  logic        readout_in_reset;

  // Settings, counters and events
  logic        source;
  logic [15:0] spectra_count;
  logic [9:0]  scale;
  logic [31:0] shadow_offset;
  logic [31:0] shadow_slope;
  logic [31:0] shadow_offset_rate;
  logic [31:0] shadow_slope_rate;
  logic        load_toggle;
  logic        load_done_toggle;
  logic [31:0] load_spectrum;
  logic [31:0] spectrum_count;
  logic [31:0] drop_count;
  logic [31:0] sequence_count;
  logic [31:0] overrun_count;
  logic [31:0] lost_count;
  logic        active_buffer;
  logic        dump_running;
  logic        overrun_toggle;
  logic        frame_toggle;
  logic        lost_toggle;
  logic        unused_scan_in;

  // Select the scan clock in test mode
  clock_mux u_clock_mux_core (
    .functional_clk (clk_core),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (core_clk)
  );

  clock_mux u_clock_mux_cfg (
    .functional_clk (clk_cfg),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (cfg_clk)
  );

  clock_mux u_clock_mux_rd (
    .functional_clk (clk_rd),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (readout_clk)
  );

  // Synchronize the reset of each domain
  reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_n_raw (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .in_reset  (core_in_reset)
  );

  reset_sync u_reset_sync_cfg (
    .clk       (cfg_clk),
    .rst_n_raw (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n),
    .in_reset  (cfg_in_reset)
  );

  reset_sync u_reset_sync_rd (
    .clk       (readout_clk),
    .rst_n_raw (rst_rd_n),
    .test_mode (test_mode),
    .rst_n     (readout_rst_n),
    .in_reset  (readout_rd_in_reset)
  );

  // Front end
  pfb_lp #(
    .TAPS (PFB_TAPS)
  ) u_pfb (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .integ_strobe (integ_strobe),
    .out_valid    (pfb_valid),
    .out_re       (pfb_re),
    .out_im       (pfb_im),
    .frame_tag    (frame_tag)
  );

  fft16_lp u_fft16 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pfb_valid),
    .in_re     (pfb_re),
    .in_im     (pfb_im),
    .scale     (scale[3:0]),
    .out_valid (coarse_valid),
    .out_re    (coarse_re),
    .out_im    (coarse_im)
  );

  fft64_sixmacro u_fft64 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (coarse_valid),
    .in_re     (coarse_re),
    .in_im     (coarse_im),
    .scale     (scale[9:4]),
    .out_valid (fine_valid),
    .out_re    (fine_re),
    .out_im    (fine_im),
    .out_index (fine_index)
  );

  // Back end
  power_detect u_power (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (fine_valid),
    .in_re     (fine_re),
    .in_im     (fine_im),
    .in_index  (fine_index),
    .out_valid (power_valid),
    .out_power (power),
    .out_index (power_index)
  );

  doppler_lp u_doppler (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .core_in_reset      (core_in_reset),
    .in_valid           (power_valid),
    .in_power           (power),
    .in_index           (power_index),
    .frame_tag          (frame_tag),
    .shadow_offset      (shadow_offset),
    .shadow_slope       (shadow_slope),
    .shadow_offset_rate (shadow_offset_rate),
    .shadow_slope_rate  (shadow_slope_rate),
    .load_toggle        (load_toggle),
    .cfg_in_reset       (cfg_in_reset),
    .load_done_toggle   (load_done_toggle),
    .load_spectrum      (load_spectrum),
    .spectrum_count     (spectrum_count),
    .drop_count         (drop_count),
    .update_valid       (update_valid),
    .update_first       (update_first),
    .update_tag         (update_tag),
    .update_drop        (update_drop),
    .update_power       (update_power),
    .update_high        (update_high),
    .even_high          (even_high),
    .even_address       (even_address),
    .odd_address        (odd_address),
    .even_keep          (even_keep),
    .odd_keep           (odd_keep)
  );

  accum u_accum (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .core_in_reset  (core_in_reset),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_first   (update_first),
    .update_tag     (update_tag),
    .update_drop    (update_drop),
    .update_power   (update_power),
    .update_high    (update_high),
    .even_high      (even_high),
    .even_address   (even_address),
    .odd_address    (odd_address),
    .even_keep      (even_keep),
    .odd_keep       (odd_keep),
    .source         (source),
    .spectra_count  (spectra_count),
    .cfg_in_reset   (cfg_in_reset),
    .dump_read      (dump_read),
    .dump_word      (dump_word),
    .dump_finish    (dump_finish),
    .dump_request   (dump_request),
    .dump_header    (dump_header),
    .dump_read_data (dump_read_data),
    .overrun_count  (overrun_count),
    .sequence_count (sequence_count),
    .active_buffer  (active_buffer),
    .overrun_toggle (overrun_toggle)
  );

  dump u_dump (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .core_in_reset  (core_in_reset),
    .scan_en        (scan_en),
    .dump_request   (dump_request),
    .dump_header    (dump_header),
    .dump_read_data (dump_read_data),
    .dump_read      (dump_read),
    .dump_word      (dump_word),
    .dump_finish    (dump_finish),
    .dump_clk       (dump_clk),
    .dump_running   (dump_running),
    .frame_toggle   (frame_toggle),
    .lost_toggle    (lost_toggle),
    .lost_count     (lost_count),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_last      (fifo_last),
    .fifo_free      (fifo_free),
    .fifo_flush     (fifo_flush),
    .fifo_drained   (fifo_drained),
    .frame_taken_toggle (frame_taken_toggle)
  );

  // Readout
  rd_fifo u_rd_fifo (
    .wr_clk           (dump_clk),
    .wr_clk_free      (core_clk),
    .rst_core_n_raw   (rst_core_n),
    .rst_rd_n_raw     (rst_rd_n),
    .wr_core_rst_n    (core_rst_n),
    .test_mode        (test_mode),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data),
    .fifo_last        (fifo_last),
    .fifo_free        (fifo_free),
    .fifo_flush       (fifo_flush),
    .fifo_drained     (fifo_drained),
    .readout_in_reset (readout_in_reset),
    .frame_taken_toggle (frame_taken_toggle),
    .rd_clk           (readout_clk),
    .rd_rst_n         (readout_rst_n),
    .rd_in_reset      (readout_rd_in_reset),
    .rd_data          (rd_data),
    .rd_last          (rd_last),
    .rd_abort         (rd_abort),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready)
  );

  // Registers
  cfg_regs_lp u_cfg_regs (
    .clk                (cfg_clk),
    .rst_n              (cfg_rst_n),
    .scan_en            (scan_en),
    .cfg_in_reset       (cfg_in_reset),
    .axil_awaddr        (axil_awaddr),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_bresp         (axil_bresp),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_araddr        (axil_araddr),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .irq                (irq),
    .source             (source),
    .spectra_count      (spectra_count),
    .scale              (scale),
    .shadow_offset      (shadow_offset),
    .shadow_slope       (shadow_slope),
    .shadow_offset_rate (shadow_offset_rate),
    .shadow_slope_rate  (shadow_slope_rate),
    .load_toggle        (load_toggle),
    .core_in_reset      (core_in_reset),
    .readout_in_reset   (readout_in_reset),
    .load_done_toggle   (load_done_toggle),
    .load_spectrum      (load_spectrum),
    .spectrum_count     (spectrum_count),
    .sequence_count     (sequence_count),
    .overrun_count      (overrun_count),
    .drop_count         (drop_count),
    .lost_count         (lost_count),
    .active_buffer      (active_buffer),
    .dump_running       (dump_running),
    .frame_toggle       (frame_toggle),
    .overrun_toggle     (overrun_toggle),
    .lost_toggle        (lost_toggle)
  );

  // Scan chains are stitched after placement
  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

endmodule
