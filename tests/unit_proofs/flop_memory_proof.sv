// Flip-flop memory against the SRAM wrapper

module flop_memory_proof #(
  parameter int WORDS = 128,
  parameter bit OUTPUTS_ONLY = 1'b0,
  parameter bit ANY_CONTENTS = 1'b0
) (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] macro_write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address
);

  localparam int ADDRESS_WIDTH = $clog2(WORDS);

  logic [31:0]              macro_data;
  logic [31:0]              flop_data;
  logic [31:0]              macro_data_in;
  logic                     started = 1'b0;
  logic                     read_paired;
  logic [WORDS-1:0]         word_equal;
  logic [WORDS-1:0]         marked_equal;
  logic                     read_marked;
  logic                     shadow_paired;
  logic [ADDRESS_WIDTH-1:0] captured_address;
  logic [ADDRESS_WIDTH-1:0] tracked_address;

  // Give the macro its own write data where the contents may differ
  assign macro_data_in = ANY_CONTENTS ? macro_write_data : write_data;

  sram_256x32 macro (
    .clk_write     (clk),
    .clk_read      (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (macro_data_in),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data)
  );

  flop_memory #(
    .WORDS (WORDS)
  ) flops (
    .clk_write     (clk),
    .clk_read      (clk),
    .scan_en       (1'b0),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (flop_data)
  );

  // Pair the read pipelines
  // The macro registers its read port on every edge and the memory only on a
  // read step, so their addresses agree while a read is pending.
  assign read_paired = macro.read_pending == flops.read_pending
      && macro.u_macro.csb1_reg == !macro.read_pending
      && (!macro.read_pending || macro.u_macro.addr1_reg == 8'(flops.read_word_address));

  // Pair word i with macro word i once its due write has landed
  always_comb begin
    for (int index = 0; index < WORDS; index++) begin
      word_equal[index] = flops.words[index] == macro.u_macro.settled_words[index];
    end
  end

  // Mark the words that both last wrote with equal data
  flop_memory_shadow #(
    .WORDS (WORDS)
  ) u_shadow (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address[ADDRESS_WIDTH-1:0]),
    .write_equal   (write_data == macro_data_in),
    .read_enable   (read_enable),
    .read_address  (read_address[ADDRESS_WIDTH-1:0]),
    .word_equal    (marked_equal),
    .read_equal    (read_marked)
  );

  // Hold the followed address from power-up
  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
  end

  // Keep the address of the word in the read register
  always_ff @(posedge clk) begin
    if (u_shadow.read_pending) begin
      captured_address <= u_shadow.kept_address;
    end
  end

  assign shadow_paired = u_shadow.read_pending == flops.read_pending
      && (!u_shadow.read_pending || u_shadow.kept_address == flops.read_word_address);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start from equal contents, or from any contents with no word marked
  always_comb begin
    if (!started && !ANY_CONTENTS) begin
      assume (read_paired);
      assume (&word_equal);
      assume (macro_data == flop_data);
      assume (macro.u_macro.csb0_reg || macro.u_macro.addr0_reg < WORDS);
      assume (!macro.u_macro.collision);
    end
  end

  // Keep every enabled address below WORDS
  always_comb begin
    if (write_enable) assume (write_address < WORDS);
    if (read_enable) assume (read_address < WORDS);
  end

  // Compare the read data on every cycle, and the pairing unless asked not to
  // From any contents the read data are compared where the shadow marks the
  // word read, which is the form that the fine FFT's proof takes as given.
  // There the invariant follows one word, at an address that the solver
  // chooses freely at power-up, so the proof holds for every word.
  always_comb begin
    if (!ANY_CONTENTS) begin
      assert (flop_data == macro_data);
      if (!OUTPUTS_ONLY) begin
        assert (read_paired);
        assert (&word_equal);
      end
    end else begin
      if (read_marked && captured_address == tracked_address) assert (flop_data == macro_data);
      if (!OUTPUTS_ONLY && !started) begin
        assert (!u_shadow.read_pending && !read_marked && marked_equal == '0);
      end
      if (!OUTPUTS_ONLY && started) begin
        assert (macro.u_macro.ports_registered);
        assert (read_paired);
        assert (shadow_paired);
        if (marked_equal[tracked_address]) assert (word_equal[tracked_address]);
      end
    end
  end

endmodule
