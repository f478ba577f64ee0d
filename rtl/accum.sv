// Double-buffered accumulator

module accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic        update_first,
  input  logic        update_tag,
  input  logic        update_drop,
  input  logic [31:0] update_power,
  input  logic [31:0] update_high,
  input  logic        even_high,
  input  logic [8:0]  even_address,
  input  logic [8:0]  odd_address,
  input  logic        even_keep,
  input  logic        odd_keep,
  input  logic        source,
  input  logic [15:0] spectra_count,
  input  logic        cfg_in_reset,
  input  logic        dump_read,
  input  logic [9:0]  dump_word,
  input  logic        dump_finish,
  output logic        dump_request,
  output logic [31:0] dump_header,
  output logic [31:0] dump_read_data,
  output logic [31:0] overrun_count,
  output logic [31:0] sequence_count,
  output logic        active_buffer,
  output logic        overrun_toggle
);

  logic        entry_buffer;
  logic [31:0] update_low;
  logic [31:0] even_weight;
  logic [31:0] odd_weight;

  logic [1:0]  idle;
  logic        dump_pending;
  logic        dump_buffer;
  logic [1:0]  saturated_event;
  logic [1:0]  even_busy;
  logic [1:0]  odd_busy;

  logic        sweep_active;
  logic [8:0]  sweep_address;
  logic        sweep_done;

  logic        clear_valid;
  logic [9:0]  clear_word;
  logic        fetch_odd;
  logic        data_odd;

  logic        even_issue_valid;
  logic        even_issue_buffer;
  logic [8:0]  even_issue_address;
  logic        even_write_valid;
  logic        even_write_buffer;
  logic [8:0]  even_write_address;
  logic [31:0] even_write_sum;
  logic        even_write_saturated;

  logic        odd_issue_valid;
  logic        odd_issue_buffer;
  logic [8:0]  odd_issue_address;
  logic        odd_write_valid;
  logic        odd_write_buffer;
  logic [8:0]  odd_write_address;
  logic [31:0] odd_write_sum;
  logic        odd_write_saturated;

  // Macro ports, indexed by buffer
  logic [1:0]  even_read_enable;
  logic [8:0]  even_read_address [2];
  logic [31:0] even_read_data [2];
  logic [1:0]  even_write_enable;
  logic [8:0]  even_write_port_address [2];
  logic [31:0] even_write_data [2];
  logic [1:0]  even_accumulate_read;
  logic [1:0]  even_accumulate_write;
  logic [1:0]  even_dump_read;
  logic [1:0]  even_clear;

  logic [1:0]  odd_read_enable;
  logic [8:0]  odd_read_address [2];
  logic [31:0] odd_read_data [2];
  logic [1:0]  odd_write_enable;
  logic [8:0]  odd_write_port_address [2];
  logic [31:0] odd_write_data [2];
  logic [1:0]  odd_accumulate_read;
  logic [1:0]  odd_accumulate_write;
  logic [1:0]  odd_dump_read;
  logic [1:0]  odd_clear;

  logic        clk_ae0_write;
  logic        clk_ae0_read;
  logic        clk_ao0_write;
  logic        clk_ao0_read;
  logic        clk_ae1_write;
  logic        clk_ae1_read;
  logic        clk_ao1_write;
  logic        clk_ao1_read;

  // Integration boundaries, buffer states and header
  integration_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_in_reset   (core_in_reset),
    .update_valid    (update_valid),
    .update_first    (update_first),
    .update_tag      (update_tag),
    .update_drop     (update_drop),
    .source          (source),
    .spectra_count   (spectra_count),
    .cfg_in_reset    (cfg_in_reset),
    .sweep_done      (sweep_done),
    .busy            (even_busy | odd_busy),
    .saturated_event (saturated_event),
    .dump_finish     (dump_finish),
    .entry_buffer    (entry_buffer),
    .idle            (idle),
    .dump_pending    (dump_pending),
    .dump_buffer     (dump_buffer),
    .dump_request    (dump_request),
    .dump_header     (dump_header),
    .active_buffer   (active_buffer),
    .sequence_count  (sequence_count),
    .overrun_count   (overrun_count),
    .overrun_toggle  (overrun_toggle)
  );

  // Split the power and route each weight to its bank
  assign update_low  = update_power - update_high;
  assign even_weight = even_high ? update_high : update_low;
  assign odd_weight  = even_high ? update_low : update_high;

  accum_bank u_even (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_valid     (update_valid & even_keep),
    .entry_buffer    (entry_buffer),
    .entry_address   (even_address),
    .entry_weight    (even_weight),
    .read_data0      (even_read_data[0]),
    .read_data1      (even_read_data[1]),
    .issue_valid     (even_issue_valid),
    .issue_buffer    (even_issue_buffer),
    .issue_address   (even_issue_address),
    .write_valid     (even_write_valid),
    .write_buffer    (even_write_buffer),
    .write_address   (even_write_address),
    .write_sum       (even_write_sum),
    .write_saturated (even_write_saturated),
    .busy            (even_busy)
  );

  accum_bank u_odd (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_valid     (update_valid & odd_keep),
    .entry_buffer    (entry_buffer),
    .entry_address   (odd_address),
    .entry_weight    (odd_weight),
    .read_data0      (odd_read_data[0]),
    .read_data1      (odd_read_data[1]),
    .issue_valid     (odd_issue_valid),
    .issue_buffer    (odd_issue_buffer),
    .issue_address   (odd_issue_address),
    .write_valid     (odd_write_valid),
    .write_buffer    (odd_write_buffer),
    .write_address   (odd_write_address),
    .write_sum       (odd_write_sum),
    .write_saturated (odd_write_saturated),
    .busy            (odd_busy)
  );

  // Saturation events by buffer
  assign saturated_event[0] = (even_write_saturated & ~even_write_buffer) | (odd_write_saturated & ~odd_write_buffer);
  assign saturated_event[1] = (even_write_saturated & even_write_buffer) | (odd_write_saturated & odd_write_buffer);

  // Clear both buffers after a core reset, one address of every macro a cycle
  assign sweep_done = sweep_active & (sweep_address == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= 9'd0;
    end else if (sweep_active) begin
      sweep_active  <= ~sweep_done;
      sweep_address <= sweep_address + 9'd1;
    end
  end

  // Write zero one cycle behind each dump read, and steer its read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= dump_read;
    end
  end

  always_ff @(posedge clk) begin
    clear_word <= dump_word;
    fetch_odd  <= dump_word[0];
    data_odd   <= fetch_odd;
  end

  assign dump_read_data = data_odd ? odd_read_data[dump_buffer] : even_read_data[dump_buffer];

  // Port multiplexers. Accumulation and the dump never share a buffer, and the
  // sweep runs alone, so write data are the sum or zero.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      even_accumulate_read[buffer]  = even_issue_valid & (even_issue_buffer == buffer[0]);
      even_accumulate_write[buffer] = even_write_valid & (even_write_buffer == buffer[0]);
      even_dump_read[buffer]        = dump_read & (dump_buffer == buffer[0]) & ~dump_word[0];
      even_clear[buffer]            = clear_valid & (dump_buffer == buffer[0]) & ~clear_word[0];

      even_read_enable[buffer]  = even_accumulate_read[buffer] | even_dump_read[buffer];
      even_read_address[buffer] = even_dump_read[buffer] ? dump_word[9:1] : even_issue_address;

      even_write_enable[buffer] = even_accumulate_write[buffer] | even_clear[buffer] | sweep_active;
      if (sweep_active) begin
        even_write_port_address[buffer] = sweep_address;
      end else if (even_clear[buffer]) begin
        even_write_port_address[buffer] = clear_word[9:1];
      end else begin
        even_write_port_address[buffer] = even_write_address;
      end
      even_write_data[buffer] = even_write_sum & {32{even_accumulate_write[buffer]}};

      odd_accumulate_read[buffer]  = odd_issue_valid & (odd_issue_buffer == buffer[0]);
      odd_accumulate_write[buffer] = odd_write_valid & (odd_write_buffer == buffer[0]);
      odd_dump_read[buffer]        = dump_read & (dump_buffer == buffer[0]) & dump_word[0];
      odd_clear[buffer]            = clear_valid & (dump_buffer == buffer[0]) & clear_word[0];

      odd_read_enable[buffer]  = odd_accumulate_read[buffer] | odd_dump_read[buffer];
      odd_read_address[buffer] = odd_dump_read[buffer] ? dump_word[9:1] : odd_issue_address;

      odd_write_enable[buffer] = odd_accumulate_write[buffer] | odd_clear[buffer] | sweep_active;
      if (sweep_active) begin
        odd_write_port_address[buffer] = sweep_address;
      end else if (odd_clear[buffer]) begin
        odd_write_port_address[buffer] = clear_word[9:1];
      end else begin
        odd_write_port_address[buffer] = odd_write_address;
      end
      odd_write_data[buffer] = odd_write_sum & {32{odd_accumulate_write[buffer]}};
    end
  end

  // Clock gates: the four gates of a buffer stop while it is idle
  clock_gate u_cg_ae0_write (.clk(clk), .enable(~idle[0]), .scan_en(scan_en), .gated_clk(clk_ae0_write));
  clock_gate u_cg_ae0_read  (.clk(clk), .enable(~idle[0]), .scan_en(scan_en), .gated_clk(clk_ae0_read));
  clock_gate u_cg_ao0_write (.clk(clk), .enable(~idle[0]), .scan_en(scan_en), .gated_clk(clk_ao0_write));
  clock_gate u_cg_ao0_read  (.clk(clk), .enable(~idle[0]), .scan_en(scan_en), .gated_clk(clk_ao0_read));
  clock_gate u_cg_ae1_write (.clk(clk), .enable(~idle[1]), .scan_en(scan_en), .gated_clk(clk_ae1_write));
  clock_gate u_cg_ae1_read  (.clk(clk), .enable(~idle[1]), .scan_en(scan_en), .gated_clk(clk_ae1_read));
  clock_gate u_cg_ao1_write (.clk(clk), .enable(~idle[1]), .scan_en(scan_en), .gated_clk(clk_ao1_write));
  clock_gate u_cg_ao1_read  (.clk(clk), .enable(~idle[1]), .scan_en(scan_en), .gated_clk(clk_ao1_read));

  // Buffer 0, even and odd words
  sram_512x32 u_ae0 (
    .clk_write     (clk_ae0_write),
    .clk_read      (clk_ae0_read),
    .write_enable  (even_write_enable[0]),
    .write_address (even_write_port_address[0]),
    .write_data    (even_write_data[0]),
    .read_enable   (even_read_enable[0]),
    .read_address  (even_read_address[0]),
    .read_data     (even_read_data[0])
  );

  sram_512x32 u_ao0 (
    .clk_write     (clk_ao0_write),
    .clk_read      (clk_ao0_read),
    .write_enable  (odd_write_enable[0]),
    .write_address (odd_write_port_address[0]),
    .write_data    (odd_write_data[0]),
    .read_enable   (odd_read_enable[0]),
    .read_address  (odd_read_address[0]),
    .read_data     (odd_read_data[0])
  );

  // Buffer 1, even and odd words
  sram_512x32 u_ae1 (
    .clk_write     (clk_ae1_write),
    .clk_read      (clk_ae1_read),
    .write_enable  (even_write_enable[1]),
    .write_address (even_write_port_address[1]),
    .write_data    (even_write_data[1]),
    .read_enable   (even_read_enable[1]),
    .read_address  (even_read_address[1]),
    .read_data     (even_read_data[1])
  );

  sram_512x32 u_ao1 (
    .clk_write     (clk_ao1_write),
    .clk_read      (clk_ao1_read),
    .write_enable  (odd_write_enable[1]),
    .write_address (odd_write_port_address[1]),
    .write_data    (odd_write_data[1]),
    .read_enable   (odd_read_enable[1]),
    .read_address  (odd_read_address[1]),
    .read_data     (odd_read_data[1])
  );

  // Checks
  // A read and a write meet on one word only between two updates of the
  // accumulator, whose forwarding replaces the read data
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_check
    assert property (@(posedge clk) disable iff (core_in_reset !== 1'b0)
      !(even_read_enable[buffer] && even_write_enable[buffer] && even_read_address[buffer] == even_write_port_address[buffer])
      || (even_accumulate_read[buffer] && even_accumulate_write[buffer]));
    assert property (@(posedge clk) disable iff (core_in_reset !== 1'b0)
      !(odd_read_enable[buffer] && odd_write_enable[buffer] && odd_read_address[buffer] == odd_write_port_address[buffer])
      || (odd_accumulate_read[buffer] && odd_accumulate_write[buffer]));
    assert property (@(posedge clk) disable iff (core_in_reset !== 1'b0)
      !(even_accumulate_write[buffer] || odd_accumulate_write[buffer]) || !idle[buffer]);
  end

  // The dump reads only a buffer whose accumulation has been written
  assert property (@(posedge clk) disable iff (core_in_reset !== 1'b0)
    !(dump_read || clear_valid) || (dump_pending && !even_busy[dump_buffer] && !odd_busy[dump_buffer] && dump_buffer != active_buffer));

  // The sweep ends before the first update
  assert property (@(posedge clk) disable iff (core_in_reset !== 1'b0)
    !(update_valid && sweep_active));

endmodule
