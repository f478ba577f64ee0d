// Readout stream receiver

module readout_monitor
  import spadebill_tb_pkg::*;
(
  input  logic        clk_rd,
  input  logic        rst_rd_n,
  input  logic [31:0] rd_data,
  input  logic        rd_last,
  input  logic        rd_abort,
  input  logic        rd_valid,
  output logic        rd_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_WORDS = 1025;

  // Settings from the test
  int ready_mode = READY_ALWAYS;
  int stall_percent = 10;
  int stall_at = 0;
  longint take_edge = 0;
  bit checking = 1'b0;

  // Frames for the checker
  readout_frame frames[$];
  readout_frame open_frame = null;
  int epoch = 0;
  longint words_taken = 0;
  longint release_edges = 0;

  // clk_rd edges since the start, the time of the last one, and the edge that took the last frame's last word
  longint edges = 0;
  realtime edge_time = 0;
  longint last_word_edge = -1;

  // Stream state across resets
  bit readout_reset_seen = 1'b0;
  bit reset_low = 1'b0;
  bit core_reset_noted = 1'b0;
  bit kept_pending = 1'b0;
  bit [33:0] kept_word = '0;
  int kept_epoch = 0;
  bit abort_due = 1'b0;
  bit stalled = 1'b0;
  bit [33:0] stalled_word = '0;

  bench_random random = new(32'h5EED_0001);

  initial rd_ready = 1'b0;

  always @(posedge clk_rd) begin
    edges <= edges + 1;
    edge_time <= $realtime;
  end

  // Count clk_rd edges since the readout reset ended
  always @(posedge clk_rd or negedge rst_rd_n)
    if (!rst_rd_n)
      release_edges <= 0;
    else
      release_edges <= release_edges + 1;

  // Words of the frame still open
  function automatic int open_words();
    return (open_frame == null) ? 0 : open_frame.words.size();
  endfunction

  // The core reset is asserted now; the word presented, if any, still belongs to the old frame
  function automatic void note_core_reset();
    core_reset_noted = 1'b1;
  endfunction

  // Hand a finished frame to the checker
  function automatic void close_frame();
    open_frame.end_time = $realtime;
    frames.push_back(open_frame);
    open_frame = null;
  endfunction

  // Take one word from the stream
  function automatic void take(bit [33:0] word);
    bit is_kept;
    int frame_epoch;

    is_kept = kept_pending;
    kept_pending = 1'b0;
    frame_epoch = is_kept ? kept_epoch : epoch;
    words_taken++;

    // Abort word
    if (word[33]) begin
      if (!word[32] || word[31:0] != 0)
        bench_fail($sformatf("abort word with rd_last %0d and rd_data %08x", word[32], word[31:0]));
      if (!readout_reset_seen && !(abort_due && !is_kept))
        bench_fail($sformatf("abort word after %0d words with no reset to explain it", open_words()));
      if (open_frame == null) begin
        open_frame = new();
        open_frame.epoch = frame_epoch;
      end
      open_frame.aborted = 1'b1;
      open_frame.after_readout_reset = readout_reset_seen;
      close_frame();
      readout_reset_seen = 1'b0;
      abort_due = 1'b0;
      return;
    end

    if (readout_reset_seen)
      bench_fail($sformatf("first word after the readout reset is %08x (rd_last %0d), not an abort word",
                           word[31:0], word[32]));
    if (abort_due && !is_kept)
      bench_fail($sformatf("word %0d after the core reset is %08x, not the abort word that closes the frame",
                           open_words() + 1, word[31:0]));

    // Data word
    if (open_frame == null) begin
      open_frame = new();
      open_frame.epoch = frame_epoch;
    end
    open_frame.words.push_back(word[31:0]);
    if (word[32]) begin
      last_word_edge = edges + 1;
      if (open_frame.words.size() != FRAME_WORDS)
        bench_fail($sformatf("rd_last without rd_abort on word %0d of a frame (rd_data %08h)",
                             open_frame.words.size(), word[31:0]));
      close_frame();
      if (is_kept)
        abort_due = 1'b0;
    end else if (open_frame.words.size() >= FRAME_WORDS) begin
      bench_fail($sformatf("word 1,025 of a frame has no rd_last (first words %08h %08h, word 1,025 %08h)",
                           open_frame.words[0], open_frame.words[1], word[31:0]));
    end
  endfunction

  // Work half a clk_rd period before each rising edge, where the outputs are stable
  always @(negedge clk_rd) begin : receive
    bit ready;
    bit [33:0] word;

    word = {rd_abort, rd_last, rd_data};

    // Note a readout reset
    if (rst_rd_n !== 1'b1) begin
      if (!reset_low) begin
        readout_reset_seen = 1'b1;
        kept_pending = 1'b0;
        abort_due = 1'b0;
      end
      reset_low = 1'b1;
      stalled = 1'b0;
    end else begin
      reset_low = 1'b0;
    end

    // Note the word presented at a core reset
    if (core_reset_noted) begin
      core_reset_noted = 1'b0;
      kept_pending = rst_rd_n && rd_valid === 1'b1;
      kept_word = word;
      kept_epoch = epoch;
      abort_due = open_frame != null || kept_pending;
      epoch++;
    end

    // Check the outputs
    if (checking) begin
      if (rst_rd_n !== 1'b1 || release_edges < 3) begin
        if (rd_valid !== 1'b0)
          bench_fail("rd_valid is not 0 while the readout is in reset");
      end else if ($isunknown(rd_valid)) begin
        bench_fail("rd_valid is unknown");
      end else if (rd_valid && $isunknown(word)) begin
        bench_fail("rd_data, rd_last or rd_abort is unknown while rd_valid is 1");
      end
      if (stalled && rst_rd_n === 1'b1) begin
        if (rd_valid !== 1'b1)
          bench_fail("rd_valid fell while rd_ready was 0");
        else if (word !== stalled_word)
          bench_fail($sformatf("presented word changed from %09x to %09x while rd_ready was 0",
                               stalled_word, word));
      end
    end

    // Choose rd_ready for the next edge
    case (ready_mode)
      READY_ALWAYS:   ready = 1'b1;
      READY_RANDOM:   ready = !random.chance(stall_percent);
      READY_STALLED:  ready = 1'b0;
      READY_STALL_AT: ready = open_words() < stall_at;
      READY_TAKE_AT:  ready = open_words() < stall_at || (take_edge > 0 && edges + 1 >= take_edge);
      default:        ready = 1'b1;
    endcase
    rd_ready = ready;

    // A word moves at the next edge
    if (rst_rd_n === 1'b1 && rd_valid === 1'b1 && ready) begin
      take(word);
      stalled = 1'b0;
    end else begin
      stalled = rst_rd_n === 1'b1 && rd_valid === 1'b1;
      stalled_word = word;
    end
  end

endmodule
