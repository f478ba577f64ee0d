// Integration boundaries and buffer states

module integration_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        update_valid,
  input  logic        update_first,
  input  logic        update_tag,
  input  logic        update_drop,
  input  logic        source,
  input  logic [15:0] spectra_count,
  input  logic        cfg_in_reset,
  input  logic        sweep_done,
  input  logic [1:0]  busy,
  input  logic [1:0]  saturated_event,
  input  logic        dump_finish,
  output logic        entry_buffer,
  output logic [1:0]  idle,
  output logic        dump_pending,
  output logic        dump_buffer,
  output logic        dump_request,
  output logic [31:0] dump_header,
  output logic        active_buffer,
  output logic [31:0] sequence_count,
  output logic [31:0] overrun_count,
  output logic        overrun_toggle
);

  logic        boundary;
  logic        other_buffer;
  logic        source_change;
  logic        count_due;
  logic        strobe_due;
  logic        candidate;
  logic        take;
  logic        skip;

  logic        started;
  logic        active_source;
  logic [15:0] active_count;
  logic [15:0] passed;
  logic [15:0] spectra;
  logic        drop_flag;
  logic        overrun_flag;
  logic [1:0]  saturated;

  logic [15:0] header_spectra;
  logic [11:0] header_sequence;
  logic        header_strobe;
  logic        header_overrun;
  logic        header_drop;

  // Candidate boundary before the first bin of a spectrum. The boundary before
  // spectrum 0 only copies the settings.
  assign boundary      = update_valid & update_first;
  assign other_buffer  = ~active_buffer;
  assign source_change = ~cfg_in_reset & (source != active_source);
  assign count_due     = ~active_source & (passed == active_count);
  assign strobe_due    = active_source & update_tag;
  assign candidate     = boundary & started & (source_change | count_due | strobe_due);
  assign take          = candidate & idle[other_buffer];
  assign skip          = candidate & ~idle[other_buffer];
  assign entry_buffer  = take ? other_buffer : active_buffer;

  // Active settings follow the registers until spectrum 0, then change only at candidates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      active_source <= 1'b0;
      active_count  <= 16'd16;
    end else begin
      if (boundary) begin
        started <= 1'b1;
      end
      if (!started && cfg_in_reset) begin
        active_source <= 1'b0;
        active_count  <= 16'd16;
      end else if ((!started || candidate) && !cfg_in_reset) begin
        active_source <= source;
        active_count  <= spectra_count;
      end
    end
  end

  // Count spectra since the last candidate and in the integration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed       <= 16'd0;
      spectra      <= 16'd0;
      drop_flag    <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      if (boundary) begin
        if (candidate) begin
          passed <= 16'd1;
        end else begin
          passed <= passed + 16'd1;
        end
      end
      if (take) begin
        spectra <= 16'd1;
      end else if (boundary && spectra != 16'hFFFF) begin
        spectra <= spectra + 16'd1;
      end
      if (take) begin
        drop_flag <= update_drop;
      end else if (update_valid) begin
        drop_flag <= drop_flag | update_drop;
      end
      if (take) begin
        overrun_flag <= 1'b0;
      end else if (skip) begin
        overrun_flag <= 1'b1;
      end
    end
  end

  // Header of the finished integration
  always_ff @(posedge clk) begin
    if (take) begin
      header_spectra  <= spectra;
      header_sequence <= sequence_count[11:0];
      header_strobe   <= active_source;
      header_overrun  <= overrun_flag;
      header_drop     <= drop_flag;
    end
  end

  // Saturation per buffer, cleared when the buffer starts an integration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (take && other_buffer == buffer[0]) begin
          saturated[buffer] <= 1'b0;
        end else if (saturated_event[buffer]) begin
          saturated[buffer] <= 1'b1;
        end
      end
    end
  end

  assign dump_header = {header_spectra, header_sequence, header_strobe, header_overrun, header_drop, saturated[dump_buffer]};

  // Buffer states: a buffer is idle once swept or dumped, and busy from the
  // boundary that gives it the next integration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle         <= 2'b00;
      dump_pending <= 1'b0;
      dump_buffer  <= 1'b0;
    end else begin
      if (sweep_done) begin
        idle[1] <= 1'b1;
      end
      if (take) begin
        idle[other_buffer] <= 1'b0;
        dump_pending       <= 1'b1;
        dump_buffer        <= active_buffer;
      end else if (dump_finish) begin
        idle[dump_buffer] <= 1'b1;
        dump_pending      <= 1'b0;
      end
    end
  end

  // Hand the buffer to the dump once its last update has been written
  assign dump_request = dump_pending & ~busy[dump_buffer];

  // Counters and status that the register domain samples
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      active_buffer  <= 1'b0;
      sequence_count <= 32'd0;
      overrun_count  <= 32'd0;
      overrun_toggle <= 1'b0;
    end else begin
      if (take) begin
        active_buffer  <= other_buffer;
        sequence_count <= sequence_count + 32'd1;
      end
      if (skip) begin
        overrun_count  <= overrun_count + 32'd1;
        overrun_toggle <= ~overrun_toggle;
      end
    end
  end

endmodule
