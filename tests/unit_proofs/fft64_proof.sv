// Revised fine FFT against release 1.2's

module fft64_proof #(
  parameter bit LATER_RESETS = 1'b0,
  parameter bit OUTPUTS_ONLY = 1'b0,
  parameter bit PLAIN_DATA = 1'b0,
  parameter bit VALID_ONLY = 1'b0,
  parameter bit TAINTED = 1'b0,
  parameter bit TAINT_ONLY = 1'b0,
  parameter bit STEADY = 1'b0,
  parameter int RESET_AT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [5:0]  scale
);

  logic        released_valid;
  logic [15:0] released_re;
  logic [15:0] released_im;
  logic [9:0]  released_index;
  logic        revised_valid;
  logic [15:0] revised_re;
  logic [15:0] revised_im;
  logic [9:0]  revised_index;
  logic        started = 1'b0;
  logic [1:0]  pointer_legal;
  logic [1:0]  mapped;
  logic [31:0] word_mapped5;
  logic [15:0] word_mapped6;
  logic        state_equal;
  logic        clear_state_equal;
  logic        macro_pins_equal;

  fft64 released (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .scale     (scale),
    .out_valid (released_valid),
    .out_re    (released_re),
    .out_im    (released_im),
    .out_index (released_index)
  );

  fft64_lp revised (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .scale     (scale),
    .out_valid (revised_valid),
    .out_re    (revised_re),
    .out_im    (revised_im),
    .out_index (revised_index)
  );

  // Map the two circular lines
  ring_map #(
    .DEPTH (32),
    .WIDTH (32)
  ) u_map5 (
    .pointer       (revised.u_delay5.pointer),
    .ring_words    (revised.u_delay5.words),
    .read_data     (revised.u_delay5.read_data),
    .line_words    (released.u_delay5.words),
    .pointer_legal (pointer_legal[0]),
    .mapped        (mapped[0]),
    .word_mapped   (word_mapped5)
  );

  ring_map #(
    .DEPTH (16),
    .WIDTH (32)
  ) u_map6 (
    .pointer       (revised.u_delay6.pointer),
    .ring_words    (revised.u_delay6.words),
    .read_data     (revised.u_delay6.read_data),
    .line_words    (released.u_delay6.words),
    .pointer_legal (pointer_legal[1]),
    .mapped        (mapped[1]),
    .word_mapped   (word_mapped6)
  );

  // Pair every other register
  `define SAME(name) (released.name == revised.name)
  `define SAME_BUTTERFLY(unit) (`SAME(unit.stage_valid) && `SAME(unit.stage_re) && `SAME(unit.stage_im))
  `define SAME_TWIDDLE(unit) (`SAME(unit.operand_valid) && `SAME(unit.product_valid) \
      && `SAME(unit.operand_re) && `SAME(unit.operand_im) \
      && `SAME(unit.coefficient_re) && `SAME(unit.coefficient_im) \
      && `SAME(unit.product_rr) && `SAME(unit.product_ii) \
      && `SAME(unit.product_ri) && `SAME(unit.product_ir))
  `define SAME_MEMORY(unit) (`SAME(unit.read_pending) && `SAME(unit.read_data))
  `define SAME_PINS(unit) (`SAME(unit.write_enable) && `SAME(unit.write_address) && `SAME(unit.write_data) \
      && `SAME(unit.read_enable) && `SAME(unit.read_address))

  assign state_equal =
      `SAME(stage1_index) && `SAME(stage2_index) && `SAME(stage3_index) && `SAME(stage4_index)
      && `SAME(stage5_index) && `SAME(stage6_index) && `SAME(output_index) && `SAME(filled)
      && `SAME(f1_read_address) && `SAME(f2_read_address) && `SAME(f3_read_address)
      && `SAME(f4_read_address) && `SAME(f3_read_enable)
      && `SAME(input_valid) && `SAME(input_re) && `SAME(input_im)
      && `SAME(out_valid) && `SAME(out_re) && `SAME(out_im) && `SAME(out_index)
      && `SAME_BUTTERFLY(u_stage1) && `SAME_BUTTERFLY(u_stage2) && `SAME_BUTTERFLY(u_stage3)
      && `SAME_BUTTERFLY(u_stage4) && `SAME_BUTTERFLY(u_stage5) && `SAME_BUTTERFLY(u_stage6)
      && `SAME_TWIDDLE(u_twiddle1) && `SAME_TWIDDLE(u_twiddle2)
      && `SAME_MEMORY(u_f1) && `SAME_MEMORY(u_f2) && `SAME_MEMORY(u_f3) && `SAME_MEMORY(u_f4);

  // Every register but those of stage 6's operand and the output words
  assign clear_state_equal =
      `SAME(stage1_index) && `SAME(stage2_index) && `SAME(stage3_index) && `SAME(stage4_index)
      && `SAME(stage5_index) && `SAME(stage6_index) && `SAME(output_index) && `SAME(filled)
      && `SAME(f1_read_address) && `SAME(f2_read_address) && `SAME(f3_read_address)
      && `SAME(f4_read_address) && `SAME(f3_read_enable)
      && `SAME(input_valid) && `SAME(input_re) && `SAME(input_im)
      && `SAME(out_valid) && `SAME(out_index)
      && `SAME_BUTTERFLY(u_stage1) && `SAME_BUTTERFLY(u_stage2) && `SAME_BUTTERFLY(u_stage3)
      && `SAME_BUTTERFLY(u_stage4) && `SAME_BUTTERFLY(u_stage5) && `SAME(u_stage6.stage_valid)
      && `SAME_TWIDDLE(u_twiddle1) && `SAME_TWIDDLE(u_twiddle2)
      && `SAME_MEMORY(u_f1) && `SAME_MEMORY(u_f2) && `SAME_MEMORY(u_f3) && `SAME_MEMORY(u_f4);

  // Pair the macros at their pins
  // Both designs drive the same macros from the same write and read ports,
  // which the proof checks on every cycle. A macro's read data follow from
  // its pins on earlier edges and its power-up contents, so equal pins and
  // equal power-up contents give equal read data, which is assumed here for
  // the macros that the script cuts out.
  assign macro_pins_equal = `SAME_PINS(u_f1) && `SAME_PINS(u_f2) && `SAME_PINS(u_f3) && `SAME_PINS(u_f4);

  always_comb begin
    if (!TAINT_ONLY) begin
      assume (`SAME(u_f1.macro_dout1));
      assume (`SAME(u_f2.macro_dout1));
      assume (`SAME(u_f3.macro_dout1));
      assume (`SAME(u_f4.macro_dout1));
    end
  end

  // Taint shadow on release 1.2's control
  // A later reset restarts the ring pointers and leaves the words, so a word
  // read from a circular line, and every word computed from one, may differ
  // between the releases until the line has been refilled. The shadow keeps a
  // taint bit per word, moved as the word moves, and the proof compares the
  // words whose bit is clear. Reset sets every bit, which is safe because a
  // bit set on equal words only drops a comparison. Stages 1
  // to 5 take no word from a circular line, so their words carry no taint.
  logic [31:0] line5_taint;
  logic [15:0] line6_taint;
  logic        stage6_taint;
  logic        out_taint;
  logic [6:5]  butterfly_out_taint;
  logic [6:5]  butterfly_write_taint;

  taint_butterfly u_taint_stage5 (
    .second_half   (released.stage5_index[5]),
    .delayed_taint (line5_taint[31]),
    .stage_taint   (1'b0),
    .out_taint     (butterfly_out_taint[5]),
    .write_taint   (butterfly_write_taint[5])
  );

  taint_line #(.DEPTH (32)) u_taint_line5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift       (released.stage5_valid),
    .write_taint (butterfly_write_taint[5]),
    .taint       (line5_taint)
  );

  taint_butterfly u_taint_stage6 (
    .second_half   (released.stage6_index[4]),
    .delayed_taint (line6_taint[15]),
    .stage_taint   (stage6_taint),
    .out_taint     (butterfly_out_taint[6]),
    .write_taint   (butterfly_write_taint[6])
  );

  taint_line #(.DEPTH (16)) u_taint_line6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .shift       (released.stage6_valid),
    .write_taint (butterfly_write_taint[6]),
    .taint       (line6_taint)
  );

  // Carry the taint to stage 6's operand and the output words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_taint <= 1'b1;
      out_taint <= 1'b1;
    end else begin
      stage6_taint <= butterfly_out_taint[5];
      if (released.stage6_valid) begin
        out_taint <= butterfly_out_taint[6];
      end
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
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
  // A search for a difference, rather than a proof, can hold the samples and
  // the macros' read data at zero and number the words that the lines hold
  // at power-up, so that every word is a constant and the multipliers are no
  // burden to the solver. Zero read data are what macros that power up empty
  // give for zero samples, so any difference it finds is a real one.
  `define ZERO(name) assume (released.name == '0);
  `define ZERO_BUTTERFLY(unit) `ZERO(unit.stage_re) `ZERO(unit.stage_im)
  `define ZERO_TWIDDLE(unit) `ZERO(unit.operand_re) `ZERO(unit.operand_im) \
      `ZERO(unit.product_rr) `ZERO(unit.product_ii) `ZERO(unit.product_ri) `ZERO(unit.product_ir)

  always_comb begin
    if (PLAIN_DATA) begin
      assume (in_re == '0 && in_im == '0);
      `ZERO(u_f1.macro_dout1) `ZERO(u_f2.macro_dout1) `ZERO(u_f3.macro_dout1) `ZERO(u_f4.macro_dout1)
      if (!started) begin
        for (int word = 0; word < 32; word++) begin
          assume (released.u_delay5.words[word] == 32'(word + 1));
        end
        for (int word = 0; word < 16; word++) begin
          assume (released.u_delay6.words[word] == 32'(word + 33));
        end
        `ZERO(input_re) `ZERO(input_im) `ZERO(out_re) `ZERO(out_im)
        `ZERO(u_f1.read_data) `ZERO(u_f2.read_data) `ZERO(u_f3.read_data) `ZERO(u_f4.read_data)
        `ZERO_BUTTERFLY(u_stage1) `ZERO_BUTTERFLY(u_stage2) `ZERO_BUTTERFLY(u_stage3)
        `ZERO_BUTTERFLY(u_stage4) `ZERO_BUTTERFLY(u_stage5) `ZERO_BUTTERFLY(u_stage6)
        `ZERO_TWIDDLE(u_twiddle1) `ZERO_TWIDDLE(u_twiddle2)
      end
    end
  end

  // Hold the inputs steady where asked
  // A search that needs a long run, such as a planted fault in a line of 32
  // words, can take a sample on every cycle with SCALE at 0 and a reset on
  // cycle RESET_AT alone, which leaves the solver no choice to make. Any
  // failure it finds is one of the full run too.
  logic [5:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != '1) begin
      cycle <= cycle + 1'b1;
    end
  end

  always_comb begin
    if (STEADY) begin
      assume (scale == '0);
      if (started) begin
        assume (in_valid);
        assume (rst_n == (cycle != RESET_AT));
      end
    end
  end

  // Check every output and the macro pins on every cycle, and the state
  // unless asked not to
  always_comb begin
    if (!TAINT_ONLY) begin
      assert (revised_valid == released_valid);
      if (!VALID_ONLY || released_valid) begin
        assert (revised_re == released_re);
        assert (revised_im == released_im);
      end
      assert (revised_index == released_index);
      assert (macro_pins_equal);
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
  always_comb begin
    if (TAINTED) begin
      assert (clear_state_equal);
      assert (&pointer_legal);
      for (int word = 0; word < 32; word++) begin
        if (!line5_taint[word]) assert (word_mapped5[word]);
      end
      for (int word = 0; word < 16; word++) begin
        if (!line6_taint[word]) assert (word_mapped6[word]);
      end
      if (!stage6_taint) assert (`SAME(u_stage6.stage_re) && `SAME(u_stage6.stage_im));
      if (!out_taint) assert (`SAME(out_re) && `SAME(out_im));
    end
  end

endmodule
