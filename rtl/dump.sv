// Dump of a finished buffer to the readout FIFO

module dump (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        scan_en,
  input  logic        dump_request,
  input  logic [31:0] dump_header,
  input  logic [31:0] dump_read_data,
  output logic        dump_read,
  output logic [9:0]  dump_word,
  output logic        dump_finish,
  output logic        dump_clk,
  output logic        dump_running,
  output logic        frame_toggle,
  output logic        lost_toggle,
  output logic [31:0] lost_count,
  output logic        fifo_write,
  output logic [31:0] fifo_data,
  output logic        fifo_last,
  input  logic [5:0]  fifo_free,
  input  logic        fifo_flush,
  input  logic        fifo_drained,
  input  logic        frame_taken_toggle
);

  logic       busy;
  logic       start;
  logic       outstanding;
  logic       discard;
  logic       accept;
  logic       lost;
  logic       reader_idle;

  logic       taken_sync;
  logic       taken_seen;
  logic       frame_taken;
  logic       judging;
  logic [2:0] judge_count;
  logic       judge_start;
  logic       judge_end;

  logic       issuing;
  logic       header_pending;
  logic [9:0] next_word;
  logic [2:0] in_flight;
  logic       can_issue;

  logic       issue_valid;
  logic       issue_header;
  logic       issue_last;
  logic       fetch_valid;
  logic       fetch_header;
  logic       fetch_last;
  logic       capture_valid;
  logic       capture_header;
  logic       capture_last;
  logic       output_valid;

  // Bring the frame-taken toggle from the read clock
  sync_cell #(
    .WIDTH (1)
  ) u_sync_frame_taken (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_taken_toggle),
    .q     (taken_sync)
  );

  assign frame_taken = taken_sync ^ taken_seen;

  // Start a dump once the buffer is ready and the previous frame has left the
  // FIFO, so that at most one frame is outstanding
  assign accept      = dump_request & ~busy & ~outstanding & ~fifo_flush;
  assign reader_idle = ~issuing & ~issue_valid & ~fetch_valid & ~capture_valid & ~output_valid;
  assign dump_finish = busy & ~start & reader_idle;

  // A frame still being written when the readout reset comes is lost at once.
  // One written whole is lost only if no take of its last word arrives through
  // the synchronizer within the judging window. The window covers a take on
  // the last clk_rd edge before the reset, which the read side judges one
  // clk_rd edge later, and the synchronizer after it.
  assign judge_start = outstanding & ~busy & fifo_flush & ~judging & ~frame_taken;
  assign judge_end   = judging & (judge_count == 3'd4);
  assign lost        = outstanding & ((busy & fifo_flush) | (judge_end & ~frame_taken));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      start       <= 1'b0;
      outstanding <= 1'b0;
      discard     <= 1'b0;
    end else begin
      start <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (dump_finish) begin
        busy <= 1'b0;
      end
      if (accept) begin
        outstanding <= 1'b1;
      end else if (lost || frame_taken) begin
        outstanding <= 1'b0;
      end else if (!busy && !judging && fifo_drained) begin
        outstanding <= 1'b0;
      end
      if (accept) begin
        discard <= 1'b0;
      end else if (lost) begin
        discard <= 1'b1;
      end
    end
  end

  // Judge a frame written whole against a readout reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_seen  <= 1'b0;
      judging     <= 1'b0;
      judge_count <= 3'd0;
    end else begin
      taken_seen <= taken_sync;
      if (judge_start) begin
        judging     <= 1'b1;
        judge_count <= 3'd0;
      end else if (judge_end || frame_taken) begin
        judging <= 1'b0;
      end else if (judging) begin
        judge_count <= judge_count + 3'd1;
      end
    end
  end

  // Status, events and the lost count for the register domain
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      dump_running <= 1'b0;
      frame_toggle <= 1'b0;
      lost_toggle  <= 1'b0;
      lost_count   <= 32'd0;
    end else begin
      dump_running <= (busy | accept) & ~dump_finish;
      if (dump_finish) begin
        frame_toggle <= ~frame_toggle;
      end
      if (lost) begin
        lost_toggle <= ~lost_toggle;
        lost_count  <= lost_count + 32'd1;
      end
    end
  end

  // Clock the reader and the FIFO write side only while a dump runs
  clock_gate u_cg_dump (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  // Issue the header, then words 0 to 1,023, while the FIFO has room for every
  // word in flight. The free count already holds the word written at its edge.
  assign in_flight = {2'd0, issue_valid} + {2'd0, fetch_valid} + {2'd0, capture_valid} + {2'd0, output_valid};
  assign can_issue = issuing & (discard | (fifo_free > {3'd0, in_flight}));

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing        <= 1'b0;
      header_pending <= 1'b0;
      next_word      <= 10'd0;
      issue_valid    <= 1'b0;
    end else if (start) begin
      issuing        <= 1'b1;
      header_pending <= 1'b1;
      next_word      <= 10'd0;
      issue_valid    <= 1'b0;
    end else begin
      issue_valid <= can_issue;
      if (can_issue) begin
        if (header_pending) begin
          header_pending <= 1'b0;
        end else begin
          next_word <= next_word + 10'd1;
          issuing   <= (next_word != 10'd1023);
        end
      end
    end
  end

  always_ff @(posedge dump_clk) begin
    if (can_issue) begin
      issue_header <= header_pending;
      issue_last   <= ~header_pending & (next_word == 10'd1023);
      dump_word    <= next_word;
    end
  end

  assign dump_read = issue_valid & ~issue_header;

  // Follow each word through the macro read and its capture, then to the FIFO.
  // The flush level stops the write at once, a cycle before the discard flag
  // does, because a short readout reset can release the write pointer then.
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      capture_valid <= 1'b0;
      output_valid  <= 1'b0;
      fifo_write    <= 1'b0;
    end else begin
      fetch_valid   <= issue_valid;
      capture_valid <= fetch_valid;
      output_valid  <= capture_valid;
      fifo_write    <= capture_valid & ~discard & ~fifo_flush;
    end
  end

  always_ff @(posedge dump_clk) begin
    fetch_header   <= issue_header;
    fetch_last     <= issue_last;
    capture_header <= fetch_header;
    capture_last   <= fetch_last;
    fifo_last      <= capture_last;
    fifo_data      <= capture_header ? dump_header : dump_read_data;
  end

  // Checks
  // The FIFO is written only while its write clock runs
  assert property (@(posedge clk) disable iff (core_in_reset !== 1'b0)
    !fifo_write || busy);

  // A take of a last word arrives only for the frame that is outstanding
  assert property (@(posedge clk) disable iff (core_in_reset !== 1'b0)
    !frame_taken || outstanding);

endmodule
