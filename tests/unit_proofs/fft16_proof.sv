// Revised coarse FFT against release 1.2's

module fft16_proof #(
  parameter bit LATER_RESETS = 1'b0,
  parameter bit OUTPUTS_ONLY = 1'b0,
  parameter bit PLAIN_DATA = 1'b0,
  parameter bit VALID_ONLY = 1'b0,
  parameter bit TAINTED = 1'b0,
  parameter bit TAINT_ONLY = 1'b0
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
  logic [7:0]  word_mapped1;
  logic [3:0]  word_mapped2;
  logic        state_equal;
  logic        control_equal;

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
    .mapped        (mapped[0]),
    .word_mapped   (word_mapped1)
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
    .mapped        (mapped[1]),
    .word_mapped   (word_mapped2)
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

  assign control_equal =
      `SAME(stage1_index) && `SAME(stage2_index) && `SAME(stage3_index) && `SAME(stage4_index)
      && `SAME(output_index) && `SAME(filled) && `SAME(out_valid)
      && `SAME(u_stage1.stage_valid) && `SAME(u_stage2.stage_valid)
      && `SAME(u_stage3.stage_valid) && `SAME(u_stage4.stage_valid)
      && `SAME(u_twiddle.operand_valid) && `SAME(u_twiddle.product_valid)
      && `SAME(u_twiddle.coefficient_re) && `SAME(u_twiddle.coefficient_im);

  // Taint shadow on release 1.2's control
  // A later reset restarts the ring pointers and leaves the words, so a word
  // read from a circular line, and every word computed from one, may differ
  // between the releases until the line has been refilled. The shadow keeps a
  // taint bit per word, moved as the word moves, and the proof compares the
  // words whose bit is clear. Reset sets every bit, which is safe because a
  // bit set on equal words only drops a comparison.
  logic [7:0] line1_taint;
  logic [3:0] line2_taint;
  logic [1:0] line3_taint;
  logic       line4_taint;
  logic       stage2_taint;
  logic       operand_taint;
  logic       product_taint;
  logic       stage3_taint;
  logic       stage4_taint;
  logic       out_taint;
  logic [4:1] butterfly_out_taint;
  logic [4:1] butterfly_write_taint;

  taint_butterfly u_taint_stage1 (
    .second_half   (released.stage1_index[3]),
    .delayed_taint (line1_taint[7]),
    .stage_taint   (1'b0),
    .out_taint     (butterfly_out_taint[1]),
    .write_taint   (butterfly_write_taint[1])
  );

  taint_line #(.DEPTH (8)) u_taint_line1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift       (released.stage1_valid),
    .write_taint (butterfly_write_taint[1]),
    .taint       (line1_taint)
  );

  taint_butterfly u_taint_stage2 (
    .second_half   (released.stage2_index[2]),
    .delayed_taint (line2_taint[3]),
    .stage_taint   (stage2_taint),
    .out_taint     (butterfly_out_taint[2]),
    .write_taint   (butterfly_write_taint[2])
  );

  taint_line #(.DEPTH (4)) u_taint_line2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift       (released.stage2_valid),
    .write_taint (butterfly_write_taint[2]),
    .taint       (line2_taint)
  );

  taint_butterfly u_taint_stage3 (
    .second_half   (released.stage3_index[1]),
    .delayed_taint (line3_taint[1]),
    .stage_taint   (stage3_taint),
    .out_taint     (butterfly_out_taint[3]),
    .write_taint   (butterfly_write_taint[3])
  );

  taint_line #(.DEPTH (2)) u_taint_line3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift       (released.stage3_valid),
    .write_taint (butterfly_write_taint[3]),
    .taint       (line3_taint)
  );

  taint_butterfly u_taint_stage4 (
    .second_half   (released.stage4_index[0]),
    .delayed_taint (line4_taint),
    .stage_taint   (stage4_taint),
    .out_taint     (butterfly_out_taint[4]),
    .write_taint   (butterfly_write_taint[4])
  );

  taint_line #(.DEPTH (1)) u_taint_line4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift       (released.stage4_valid),
    .write_taint (butterfly_write_taint[4]),
    .taint       (line4_taint)
  );

  // Carry the taint through the registers between the lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_taint <= 1'b1;
      operand_taint <= 1'b1;
      product_taint <= 1'b1;
      stage3_taint <= 1'b1;
      stage4_taint <= 1'b1;
      out_taint <= 1'b1;
    end else begin
      stage2_taint <= butterfly_out_taint[1];
      operand_taint <= butterfly_out_taint[2];
      product_taint <= operand_taint;
      stage3_taint <= product_taint;
      stage4_taint <= butterfly_out_taint[3];
      if (released.stage4_valid) begin
        out_taint <= butterfly_out_taint[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Pair the products of paired operands
  // The run with TAINTED cuts the multipliers out (cutpoint in the script),
  // so that the solver need not prove two copies of a multiplier equal. A
  // product then follows its partner whenever both had the same operands on
  // the cycle before, which every run of the real multipliers satisfies.
  logic operands_equal;

  always_ff @(posedge clk) begin
    operands_equal <= `SAME(u_twiddle.operand_re) && `SAME(u_twiddle.operand_im)
        && `SAME(u_twiddle.coefficient_re) && `SAME(u_twiddle.coefficient_im);
  end

  always_comb begin
    if (TAINTED && started && operands_equal) begin
      assume (`SAME(u_twiddle.product_rr) && `SAME(u_twiddle.product_ii)
          && `SAME(u_twiddle.product_ri) && `SAME(u_twiddle.product_ir));
    end
  end

  // Start in reset from a power-up of release 1.2's unit
  // Each unreset register powers up as its release 1.2 partner, and the ring
  // words as the mapping places the line's, which stands for every power-up
  // state of release 1.2's unit. The run on the taint shadow alone needs no
  // data and leaves them free.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      if (!TAINT_ONLY) begin
        assume (state_equal);
        assume (&mapped);
      end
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
    if (!TAINT_ONLY) begin
      assert (revised_valid == released_valid);
      if (!VALID_ONLY || released_valid) begin
        assert (revised_re == released_re);
        assert (revised_im == released_im);
      end
      if (!OUTPUTS_ONLY) begin
        assert (&pointer_legal);
        assert (&mapped);
        assert (state_equal);
      end
    end
  end

  // Prove that a valid output carries no taint
  // The shadow reads release 1.2's control alone, so the run with TAINT_ONLY
  // proves this on the control, with the data and their assumptions left out,
  // which only adds states. The run with TAINTED then takes it as an
  // assumption, and proves that the control is equal in both releases.
  always_comb begin
    if (TAINT_ONLY) begin
      assert (!released_valid || !out_taint);
    end else if (TAINTED) begin
      assume (!released_valid || !out_taint);
    end
  end

  // Compare the state where the shadow leaves it clear
  `define CLEAR_SAME(taint, name) if (!taint) assert (`SAME(name));

  always_comb begin
    if (TAINTED) begin
      assert (control_equal);
      assert (&pointer_legal);
      assert (`SAME(u_stage1.stage_re) && `SAME(u_stage1.stage_im));
      for (int word = 0; word < 8; word++) begin
        if (!line1_taint[word]) assert (word_mapped1[word]);
      end
      for (int word = 0; word < 4; word++) begin
        if (!line2_taint[word]) assert (word_mapped2[word]);
      end
      `CLEAR_SAME(stage2_taint, u_stage2.stage_re) `CLEAR_SAME(stage2_taint, u_stage2.stage_im)
      `CLEAR_SAME(operand_taint, u_twiddle.operand_re) `CLEAR_SAME(operand_taint, u_twiddle.operand_im)
      `CLEAR_SAME(product_taint, u_twiddle.product_rr) `CLEAR_SAME(product_taint, u_twiddle.product_ii)
      `CLEAR_SAME(product_taint, u_twiddle.product_ri) `CLEAR_SAME(product_taint, u_twiddle.product_ir)
      `CLEAR_SAME(stage3_taint, u_stage3.stage_re) `CLEAR_SAME(stage3_taint, u_stage3.stage_im)
      `CLEAR_SAME(line3_taint[0], u_delay3.words[0]) `CLEAR_SAME(line3_taint[1], u_delay3.words[1])
      `CLEAR_SAME(stage4_taint, u_stage4.stage_re) `CLEAR_SAME(stage4_taint, u_stage4.stage_im)
      `CLEAR_SAME(line4_taint, u_delay4.words[0])
      `CLEAR_SAME(out_taint, out_re) `CLEAR_SAME(out_taint, out_im)
    end
  end

endmodule
