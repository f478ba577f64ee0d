// Readout FIFO

module rd_fifo (
  // write side, clk_core
  input  logic        wr_clk,
  input  logic        wr_clk_free,
  input  logic        rst_core_n_raw,
  input  logic        rst_rd_n_raw,
  input  logic        wr_core_rst_n,
  input  logic        test_mode,
  input  logic        fifo_write,
  input  logic [31:0] fifo_data,
  input  logic        fifo_last,
  output logic [5:0]  fifo_free,
  output logic        fifo_flush,
  output logic        fifo_drained,
  output logic        readout_in_reset,
  output logic        frame_taken_toggle,

  // read side, clk_rd
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_in_reset,
  output logic [31:0] rd_data,
  output logic        rd_last,
  output logic        rd_abort,
  output logic        rd_valid,
  input  logic        rd_ready
);

  localparam int DEPTH = 32;

  logic        pointer_rst_n_raw;
  logic        flush_level;
  logic        unused_wr_pointer_rst_n;
  logic        rd_flush_level;
  logic        unused_rd_pointer_rst_n;
  logic        unused_readout_rst_n;
  logic        rd_core_rst_n;
  logic        unused_rd_core_in_reset;

  logic        flush_request;
  logic        ack_seen;
  logic        request_seen;
  logic        flush_ack;
  logic        rd_flush_level_q;
  logic        rd_flush_wait;
  logic        rd_flush;
  logic        rd_blocked;

  logic [32:0] storage [DEPTH];

  logic [5:0]  wr_bin;
  logic [5:0]  wr_bin_next;
  logic [5:0]  wr_gray;
  logic [5:0]  wr_bin_after;
  logic [5:0]  rd_gray_sync;
  logic [5:0]  rd_bin_sync;
  logic [5:0]  wr_used;

  logic [5:0]  rd_bin;
  logic [5:0]  rd_bin_next;
  logic [5:0]  fetch_gray;
  logic        word_held;
  logic        taken;
  logic        taken_last;
  logic [5:0]  done_bin;
  logic [5:0]  done_next;
  logic [5:0]  rd_gray;
  logic [5:0]  wr_gray_sync;
  logic        fifo_empty;
  logic        output_free;
  logic        take_abort;
  logic        take_word;
  logic        abort_pending;

  // Flush both pointers on either reset
  assign pointer_rst_n_raw = rst_core_n_raw & rst_rd_n_raw;

  reset_sync u_reset_sync_wr (
    .clk       (wr_clk_free),
    .rst_n_raw (pointer_rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (unused_wr_pointer_rst_n),
    .in_reset  (flush_level)
  );

  reset_sync u_reset_sync_rd (
    .clk       (rd_clk),
    .rst_n_raw (pointer_rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (unused_rd_pointer_rst_n),
    .in_reset  (rd_flush_level)
  );

  // Core reset alone on the read clock, for the frame-taken toggle, which the
  // readout reset must not clear
  reset_sync u_reset_sync_rd_core (
    .clk       (rd_clk),
    .rst_n_raw (rst_core_n_raw),
    .test_mode (test_mode),
    .rst_n     (rd_core_rst_n),
    .in_reset  (unused_rd_core_in_reset)
  );

  // Readout reset level for the status register
  reset_sync u_reset_sync_readout (
    .clk       (wr_clk_free),
    .rst_n_raw (rst_rd_n_raw),
    .test_mode (test_mode),
    .rst_n     (unused_readout_rst_n),
    .in_reset  (readout_in_reset)
  );

  // Flush handshake
  // The pointers are cleared on clock edges from registered levels, never by
  // a reset itself, because the dump and the output stage sample them and are
  // not in every reset that flushes them. The two sides clear at different
  // times, so the write side sends a request level for each flush and keeps
  // it until the read side acknowledges, and each side stays flushed until
  // the other has let go. A new request waits for the last acknowledge to end.
  always_ff @(posedge wr_clk_free) begin
    if (flush_request) begin
      flush_request <= flush_level | ~ack_seen;
    end else begin
      flush_request <= flush_level & ~ack_seen;
    end
  end

  assign fifo_flush = flush_level | flush_request | ack_seen;

  sync_cell #(
    .WIDTH (1)
  ) u_sync_flush_request (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (flush_request),
    .q     (request_seen)
  );

  // The read side also waits, after its own flush level rises, until the
  // request of that reset arrives
  always_ff @(posedge rd_clk) begin
    flush_ack        <= request_seen;
    rd_flush_level_q <= rd_flush_level;
    rd_flush_wait    <= ((rd_flush_level & ~rd_flush_level_q) | rd_flush_wait) & ~request_seen;
  end

  sync_cell #(
    .WIDTH (1)
  ) u_sync_flush_ack (
    .clk   (wr_clk_free),
    .rst_n (wr_core_rst_n),
    .d     (flush_ack),
    .q     (ack_seen)
  );

  assign rd_flush   = rd_flush_level | request_seen;
  assign rd_blocked = rd_flush | rd_flush_wait;

  // Store words on the dump clock
  always_ff @(posedge wr_clk) begin
    if (fifo_write) begin
      storage[wr_bin[4:0]] <= {fifo_last, fifo_data};
    end
  end

  // Advance the write pointer. It runs on the free clock so that a flush
  // clears it while no dump runs.
  assign wr_bin_next = wr_bin + 6'd1;

  always_ff @(posedge wr_clk_free) begin
    if (fifo_flush) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (fifo_write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Bring the read pointer to the write side
  sync_cell #(
    .WIDTH (6)
  ) u_sync_rd_gray (
    .clk   (wr_clk_free),
    .rst_n (1'b1),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rd_bin_sync[i] = ^(rd_gray_sync >> i);
    end
  end

  // Count the entries after this cycle's write. The read pointer may lag,
  // which only makes both outputs more cautious.
  assign wr_bin_after = wr_bin + {5'd0, fifo_write};
  assign wr_used      = wr_bin_after - rd_bin_sync;

  always_ff @(posedge wr_clk_free) begin
    if (fifo_flush) begin
      fifo_free    <= '0;
      fifo_drained <= 1'b0;
    end else begin
      fifo_free    <= 6'(DEPTH) - wr_used;
      fifo_drained <= (wr_used == 6'd0);
    end
  end

  // Bring the write pointer to the read side
  sync_cell #(
    .WIDTH (6)
  ) u_sync_wr_gray (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // Choose the next word for the output register
  assign fetch_gray  = rd_bin ^ (rd_bin >> 1);
  assign fifo_empty  = (fetch_gray == wr_gray_sync);
  assign output_free = ~rd_valid | rd_ready;
  assign take_abort  = output_free & abort_pending;
  assign take_word   = output_free & ~abort_pending & ~rd_blocked & ~fifo_empty;

  // Fetch from the storage
  assign rd_bin_next = rd_bin + 6'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_bin <= '0;
    end else if (take_word) begin
      rd_bin <= rd_bin_next;
    end
  end

  // Note a word of the FIFO that the port may take. A word that is still
  // presented after a flush belongs to the old pointers and frees nothing.
  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      word_held <= 1'b0;
    end else if (take_word) begin
      word_held <= 1'b1;
    end else if (rd_ready) begin
      word_held <= 1'b0;
    end
  end

  // Judge each take one edge later, against the readout reset level of the
  // same edge. The readout reset clears rd_valid between edges, so a word
  // presented when it comes was not taken at the next edge.
  always_ff @(posedge rd_clk) begin
    taken      <= word_held & rd_ready;
    taken_last <= word_held & rd_ready & rd_last;
  end

  assign done_next = done_bin + 6'd1;

  // Free an entry once the port has taken its word, so that the write side
  // sees a frame as drained only once its last word has left the core
  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      done_bin <= '0;
      rd_gray  <= '0;
    end else if (taken && !rd_in_reset) begin
      done_bin <= done_next;
      rd_gray  <= done_next ^ (done_next >> 1);
    end
  end

  // Toggle once for each frame whose last word the port takes. The write side
  // judges a frame cut by a readout reset from this toggle, because the reset
  // flushes the read pointer before the write side has seen it move.
  always_ff @(posedge rd_clk or negedge rd_core_rst_n) begin
    if (!rd_core_rst_n) begin
      frame_taken_toggle <= 1'b0;
    end else if (taken_last && !rd_in_reset) begin
      frame_taken_toggle <= ~frame_taken_toggle;
    end
  end

  // Present words and hold them until taken
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
      rd_last  <= 1'b0;
      rd_abort <= 1'b0;
    end else if (take_abort) begin
      rd_valid <= 1'b1;
      rd_last  <= 1'b1;
      rd_abort <= 1'b1;
    end else if (take_word) begin
      rd_valid <= 1'b1;
      rd_last  <= storage[rd_bin[4:0]][32];
      rd_abort <= 1'b0;
    end else if (output_free) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (take_abort) begin
      rd_data <= '0;
    end else if (take_word) begin
      rd_data <= storage[rd_bin[4:0]][31:0];
    end
  end

  // Owe an abort word after a flush that cuts a frame. The last word loaded
  // tells whether a frame is open, whether or not it has been taken yet.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      abort_pending <= 1'b1;
    end else if (take_abort) begin
      abort_pending <= 1'b0;
    end else if (rd_blocked && !rd_last) begin
      abort_pending <= 1'b1;
    end
  end

  // Checks
  // Outside a flush the write side writes only free entries, judged against
  // the read side's own count of freed entries
  assert property (@(posedge wr_clk_free) disable iff (fifo_flush !== 1'b0)
    fifo_write |-> (6'(wr_bin - done_bin) < 6'(DEPTH)));

  // Outside a flush the read side loads only words written since the last one
  assert property (@(posedge rd_clk) disable iff (rd_blocked !== 1'b0 || fifo_flush !== 1'b0)
    take_word |-> (6'(wr_bin - rd_bin) != 6'd0) && (6'(wr_bin - rd_bin) <= 6'(DEPTH)));

  // The frame-taken toggle holds for four read clock cycles between changes,
  // so that the two-flop synchronizer on clk_core takes every level
  assert property (@(posedge rd_clk) disable iff (rd_core_rst_n !== 1'b1)
    $changed(frame_taken_toggle) |-> $stable($past(frame_taken_toggle)) && $stable($past(frame_taken_toggle, 2))
      && $stable($past(frame_taken_toggle, 3)));

endmodule
