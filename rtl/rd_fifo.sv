// Readout FIFO

module rd_fifo (
  // write side, clk_core
  input  logic        wr_clk,
  input  logic        wr_clk_free,
  input  logic        rst_core_n_raw,
  input  logic        rst_rd_n_raw,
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
  output logic [31:0] rd_data,
  output logic        rd_last,
  output logic        rd_abort,
  output logic        rd_valid,
  input  logic        rd_ready
);

  localparam int DEPTH = 32;

  logic        pointer_rst_n_raw;
  logic        wr_pointer_rst_n;
  logic        rd_pointer_rst_n;
  logic        rd_pointer_in_reset;
  logic        unused_readout_rst_n;
  logic        rd_core_rst_n;
  logic        unused_rd_core_in_reset;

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
  logic        word_taken;
  logic [5:0]  done_bin;
  logic [5:0]  done_next;
  logic [5:0]  rd_gray;
  logic [5:0]  wr_gray_sync;
  logic        pointers_ready;
  logic        fifo_empty;
  logic        output_free;
  logic        take_abort;
  logic        take_word;
  logic        abort_pending;

  // Reset both pointers together
  assign pointer_rst_n_raw = rst_core_n_raw & rst_rd_n_raw;

  reset_sync u_reset_sync_wr (
    .clk       (wr_clk_free),
    .rst_n_raw (pointer_rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (wr_pointer_rst_n),
    .in_reset  (fifo_flush)
  );

  reset_sync u_reset_sync_rd (
    .clk       (rd_clk),
    .rst_n_raw (pointer_rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (rd_pointer_rst_n),
    .in_reset  (rd_pointer_in_reset)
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

  // Store words on the dump clock
  always_ff @(posedge wr_clk) begin
    if (fifo_write) begin
      storage[wr_bin[4:0]] <= {fifo_last, fifo_data};
    end
  end

  // Advance the write pointer
  assign wr_bin_next = wr_bin + 6'd1;

  always_ff @(posedge wr_clk or negedge wr_pointer_rst_n) begin
    if (!wr_pointer_rst_n) begin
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
    .rst_n (wr_pointer_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rd_bin_sync[i] = ^(rd_gray_sync >> i);
    end
  end

  // Count the entries after this cycle's write. The read pointer may lag,
  // which only makes both outputs more cautious. A flush clears drained at
  // once, so that a frame still unread is seen as lost before the flush level
  // rises a cycle later.
  assign wr_bin_after = wr_bin + {5'd0, fifo_write};
  assign wr_used      = wr_bin_after - rd_bin_sync;

  always_ff @(posedge wr_clk_free or negedge wr_pointer_rst_n) begin
    if (!wr_pointer_rst_n) begin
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
    .rst_n (rd_pointer_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // Hold off FIFO words until the pointer reset has been seen to end. The
  // output stage has its own reset, so a flush by the core reset alone
  // reaches it only through this level.
  sync_cell #(
    .WIDTH (1)
  ) u_sync_pointer_ready (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (~rd_pointer_in_reset),
    .q     (pointers_ready)
  );

  // Choose the next word for the output register
  assign fetch_gray  = rd_bin ^ (rd_bin >> 1);
  assign fifo_empty  = (fetch_gray == wr_gray_sync);
  assign output_free = ~rd_valid | rd_ready;
  assign take_abort  = output_free & abort_pending;
  assign take_word   = output_free & ~abort_pending & pointers_ready & ~fifo_empty;

  // Fetch from the storage
  assign rd_bin_next = rd_bin + 6'd1;

  always_ff @(posedge rd_clk or negedge rd_pointer_rst_n) begin
    if (!rd_pointer_rst_n) begin
      rd_bin <= '0;
    end else if (take_word) begin
      rd_bin <= rd_bin_next;
    end
  end

  // Free an entry only when the port takes its word, so that the write side
  // sees a frame as drained only once its last word has left the core. A word
  // that is still presented after a flush belongs to the old pointers and
  // frees nothing.
  always_ff @(posedge rd_clk or negedge rd_pointer_rst_n) begin
    if (!rd_pointer_rst_n) begin
      word_held <= 1'b0;
    end else if (take_word) begin
      word_held <= 1'b1;
    end else if (rd_ready) begin
      word_held <= 1'b0;
    end
  end

  assign word_taken = word_held & rd_ready;
  assign done_next  = done_bin + 6'd1;

  // Toggle once for each frame whose last word the port takes. The write side
  // judges a frame cut by a readout reset from this toggle, because the reset
  // clears the read pointer before the write side has seen it move.
  always_ff @(posedge rd_clk or negedge rd_core_rst_n) begin
    if (!rd_core_rst_n) begin
      frame_taken_toggle <= 1'b0;
    end else if (word_taken && rd_last) begin
      frame_taken_toggle <= ~frame_taken_toggle;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_pointer_rst_n) begin
    if (!rd_pointer_rst_n) begin
      done_bin <= '0;
      rd_gray  <= '0;
    end else if (word_taken) begin
      done_bin <= done_next;
      rd_gray  <= done_next ^ (done_next >> 1);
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
    end else if (!pointers_ready && !rd_last) begin
      abort_pending <= 1'b1;
    end
  end

  // Checks
  // The frame-taken toggle holds for four read clock cycles between changes,
  // so that the two-flop synchronizer on clk_core takes every level
  assert property (@(posedge rd_clk) disable iff (rd_core_rst_n !== 1'b1)
    $changed(frame_taken_toggle) |-> $stable($past(frame_taken_toggle)) && $stable($past(frame_taken_toggle, 2))
      && $stable($past(frame_taken_toggle, 3)));

endmodule
