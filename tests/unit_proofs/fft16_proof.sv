// Revised coarse FFT against release 1.2's

module fft16_proof #(
  parameter bit LATER_RESETS = 1'b0,
  parameter bit OUTPUTS_ONLY = 1'b0,
  parameter bit PLAIN_DATA = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [3:0]  scale
);

  logic        released_valid;
  logic [15:0] released_re;
  logic [15:0] released_im;
  logic        revised_valid;
  logic [15:0] revised_re;
  logic [15:0] revised_im;
  logic        started = 1'b0;
  logic [1:0]  pointer_legal;
  logic [1:0]  mapped;
  logic        state_equal;

  fft16 released (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .scale     (scale),
    .out_valid (released_valid),
    .out_re    (released_re),
    .out_im    (released_im)
  );

  fft16_lp revised (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .scale     (scale),
    .out_valid (revised_valid),
    .out_re    (revised_re),
    .out_im    (revised_im)
  );

  // Map the two circular lines
  ring_map #(
    .DEPTH (8),
    .WIDTH (32)
  ) u_map1 (
    .pointer       (revised.u_delay1.pointer),
    .ring_words    (revised.u_delay1.words),
    .read_data     (revised.u_delay1.read_data),
    .line_words    (released.u_delay1.words),
    .pointer_legal (pointer_legal[0]),
    .mapped        (mapped[0])
  );

  ring_map #(
    .DEPTH (4),
    .WIDTH (32)
  ) u_map2 (
    .pointer       (revised.u_delay2.pointer),
    .ring_words    (revised.u_delay2.words),
    .read_data     (revised.u_delay2.read_data),
    .line_words    (released.u_delay2.words),
    .pointer_legal (pointer_legal[1]),
    .mapped        (mapped[1])
  );

  // Pair every other register
  `define SAME(name) (released.name == revised.name)
  `define SAME_BUTTERFLY(unit) (`SAME(unit.stage_valid) && `SAME(unit.stage_re) && `SAME(unit.stage_im))

  assign state_equal =
      `SAME(stage1_index) && `SAME(stage2_index) && `SAME(stage3_index) && `SAME(stage4_index)
      && `SAME(output_index) && `SAME(filled) && `SAME(out_valid) && `SAME(out_re) && `SAME(out_im)
      && `SAME_BUTTERFLY(u_stage1) && `SAME_BUTTERFLY(u_stage2)
      && `SAME_BUTTERFLY(u_stage3) && `SAME_BUTTERFLY(u_stage4)
      && `SAME(u_twiddle.operand_valid) && `SAME(u_twiddle.product_valid)
      && `SAME(u_twiddle.operand_re) && `SAME(u_twiddle.operand_im)
      && `SAME(u_twiddle.coefficient_re) && `SAME(u_twiddle.coefficient_im)
      && `SAME(u_twiddle.product_rr) && `SAME(u_twiddle.product_ii)
      && `SAME(u_twiddle.product_ri) && `SAME(u_twiddle.product_ir)
      && `SAME(u_delay3.words[0]) && `SAME(u_delay3.words[1]) && `SAME(u_delay4.words[0]);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start in reset from a power-up of release 1.2's unit
  // Each unreset register powers up as its release 1.2 partner, and the ring
  // words as the mapping places the line's, which stands for every power-up
  // state of release 1.2's unit.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (state_equal);
      assume (&mapped);
    end else if (!LATER_RESETS) begin
      assume (rst_n);
    end
  end

  // Use plain data where asked
  // A search for a difference, rather than a proof, can hold the samples at
  // zero and number the words that the lines hold at power-up, so that every
  // word is a constant and the multipliers are no burden to the solver. Any
  // difference it finds is a real one.
  `define ZERO(name) assume (released.name == '0);
  `define ZERO_BUTTERFLY(unit) `ZERO(unit.stage_re) `ZERO(unit.stage_im)

  always_comb begin
    if (PLAIN_DATA) begin
      assume (in_re == '0 && in_im == '0);
      if (!started) begin
        for (int word = 0; word < 8; word++) begin
          assume (released.u_delay1.words[word] == 32'(word + 1));
        end
        for (int word = 0; word < 4; word++) begin
          assume (released.u_delay2.words[word] == 32'(word + 9));
        end
        `ZERO(u_delay3.words[0]) `ZERO(u_delay3.words[1]) `ZERO(u_delay4.words[0])
        `ZERO_BUTTERFLY(u_stage1) `ZERO_BUTTERFLY(u_stage2) `ZERO_BUTTERFLY(u_stage3) `ZERO_BUTTERFLY(u_stage4)
        `ZERO(u_twiddle.operand_re) `ZERO(u_twiddle.operand_im)
        `ZERO(u_twiddle.product_rr) `ZERO(u_twiddle.product_ii)
        `ZERO(u_twiddle.product_ri) `ZERO(u_twiddle.product_ir)
        `ZERO(out_re) `ZERO(out_im)
      end
    end
  end

  // Check every output on every cycle, and the state unless asked not to
  always_comb begin
    assert (revised_valid == released_valid);
    assert (revised_re == released_re);
    assert (revised_im == released_im);
    if (!OUTPUTS_ONLY) begin
      assert (&pointer_legal);
      assert (&mapped);
      assert (state_equal);
    end
  end

endmodule
