// Six-macro fine FFT against release 4.0's

module fft64_sixmacro_proof #(
  parameter bit RULES_ONLY = 1'b0,
  parameter bit FROM_INVARIANTS = 1'b0,
  parameter int PART = 0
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
  logic        control_equal;
  logic        upstream_equal;

  fft64_lp released (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .scale     (scale),
    .out_valid (released_valid),
    .out_re    (released_re),
    .out_im    (released_im),
    .out_index (released_index)
  );

  fft64_sixmacro revised (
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

  `define SAME(name) (released.name == revised.name)
  `define SAME_DATA(unit) (`SAME(unit.stage_re) && `SAME(unit.stage_im))

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Count the steps of stages 3 to 6 since the last reset, up to 255
  // Each count is its stage's step number, and the stages' index registers
  // are these counts from their start values. A word of a stage is known
  // equal in both designs from a fixed step number on, worked out below.
  logic [7:0] stage3_steps;
  logic [7:0] stage4_steps;
  logic [7:0] stage5_steps;
  logic [7:0] stage6_steps;

  function automatic logic [7:0] saturated(input logic [9:0] count);
    return (count > 10'd255) ? 8'd255 : count[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_steps <= '0;
      stage4_steps <= '0;
      stage5_steps <= '0;
      stage6_steps <= '0;
    end else begin
      stage3_steps <= saturated(10'(stage3_steps) + released.stage3_valid);
      stage4_steps <= saturated(10'(stage4_steps) + released.stage4_valid);
      stage5_steps <= saturated(10'(stage5_steps) + released.stage5_valid);
      stage6_steps <= saturated(10'(stage6_steps) + released.stage6_valid);
    end
  end

  // Relate the counts to the control
  logic counts_related;

  assign counts_related =
      stage3_steps == saturated(10'(stage4_steps) + released.stage4_valid)
      && stage4_steps == saturated(10'(stage5_steps) + released.stage5_valid
          + released.u_twiddle2.product_valid + released.u_twiddle2.operand_valid)
      && stage5_steps == saturated(10'(stage6_steps) + released.stage6_valid)
      && (stage3_steps == 8'd255 || released.stage3_index == stage3_steps)
      && (stage4_steps == 8'd255 || released.stage4_index == 8'(8'd128 + stage4_steps))
      && (stage5_steps == 8'd255 || released.stage5_index == 6'(stage5_steps))
      && (stage6_steps == 8'd255 || released.stage6_index == 6'(6'd32 + stage6_steps))
      && (released.filled
          ? stage6_steps == 8'd255
          : (stage6_steps == 8'd255 ? released.output_index >= 10'd271
                                    : released.output_index == 10'(10'd16 + stage6_steps)))
      && (!released.out_valid || released.filled);

  // Relate each read to its step
  // F3 is read two cycles ahead of stage 3's step and F4 two cycles ahead
  // of stage 4's, so the address held in a macro's read register is the
  // next step's word. A register that reset does not clear is related once
  // the reset has ended.
  logic reads_related;

  assign reads_related =
      released.f3_read_enable == released.u_twiddle1.operand_valid
      && released.f3_read_address == 7'(released.stage3_index[6:0]
          + released.u_twiddle1.product_valid + released.stage3_valid)
      && released.f4_read_address == 6'(released.stage4_index[5:0]
          + released.stage3_valid + released.stage4_valid)
      && (!rst_n || released.u_f3.read_pending == released.u_twiddle1.product_valid)
      && (!rst_n || released.u_f4.read_pending == released.stage3_valid)
      && released.f2_read_address == 8'(released.stage2_index[7:0]
          + released.stage1_valid + released.stage2_valid)
      && released.u_delay5.pointer < 5'd31 && released.u_delay6.pointer < 4'd15;

  // Check the one-word rule and the address bits above each memory
  // Both designs drive F3 and F4 from the same registers, so release 4.0's
  // pins stand for both. The macros' own check of the rule is asserted in
  // this run as well, on their registered ports.
  always_comb begin
    if (RULES_ONLY) begin
      assert (control_equal);
      assert (reads_related);
      if (rst_n && released.u_f3.read_pending) begin
        assert (released.u_f3.u_macro.addr1_reg == 8'(7'(released.stage3_index[6:0] + released.stage3_valid)));
      end
      if (rst_n && released.u_f4.read_pending) begin
        assert (released.u_f4.u_macro.addr1_reg == 8'(6'(released.stage4_index[5:0] + released.stage4_valid)));
      end
      assert (!(released.u_f2.write_enable && released.u_f2.read_enable
          && released.u_f2.write_address == released.u_f2.read_address));
      assert (!(released.u_f3.write_enable && released.u_f3.read_enable
          && released.u_f3.write_address == released.u_f3.read_address));
      assert (!(released.u_f4.write_enable && released.u_f4.read_enable
          && released.u_f4.write_address == released.u_f4.read_address));
      assert (released.u_f3.write_address[7] == 1'b0 && released.u_f3.read_address[7] == 1'b0);
      assert (released.u_f4.write_address[7:6] == 2'b00 && released.u_f4.read_address[7:6] == 2'b00);
      assert (`SAME(u_f3.write_enable) && `SAME(u_f3.write_address)
          && `SAME(u_f3.read_enable) && `SAME(u_f3.read_address));
      assert (`SAME(u_f4.write_enable) && `SAME(u_f4.write_address)
          && `SAME(u_f4.read_enable) && `SAME(u_f4.read_address));
    end
  end

  // Mark the memory words that both designs last wrote alike
  logic [127:0] f3_equal;
  logic         f3_read_equal;
  logic [63:0]  f4_equal;
  logic         f4_read_equal;

  flop_memory_shadow #(
    .WORDS      (128),
    .FREE_START (FROM_INVARIANTS)
  ) u_shadow_f3 (
    .clk           (clk),
    .write_enable  (released.u_f3.write_enable),
    .write_address (released.u_f3.write_address[6:0]),
    .write_equal   (`SAME(u_f3.write_data)),
    .read_enable   (released.u_f3.read_enable),
    .read_address  (released.u_f3.read_address[6:0]),
    .word_equal    (f3_equal),
    .read_equal    (f3_read_equal)
  );

  flop_memory_shadow #(
    .WORDS      (64),
    .FREE_START (FROM_INVARIANTS)
  ) u_shadow_f4 (
    .clk           (clk),
    .write_enable  (released.u_f4.write_enable),
    .write_address (released.u_f4.write_address[5:0]),
    .write_equal   (`SAME(u_f4.write_data)),
    .read_enable   (released.u_f4.read_enable),
    .read_address  (released.u_f4.read_address[5:0]),
    .word_equal    (f4_equal),
    .read_equal    (f4_read_equal)
  );

  // Take the memories' read data from the memory proof
  // The script cuts F3's and F4's read registers out of both designs, so
  // their read data are free on every cycle. The memory proof (tasks
  // any_contents128 and any_contents64) shows that the flip-flop memory and
  // the macro give equal read data wherever the shadow marks the word read,
  // under the one-word rule and the address bits that this proof's rules run
  // asserts.
  always_comb begin
    if (!RULES_ONLY) begin
      if (f3_read_equal) assume (`SAME(u_f3.read_data));
      if (f4_read_equal) assume (`SAME(u_f4.read_data));
    end
  end

  // Take F1's and F2's read data as equal
  // The script cuts them out of both designs too. Both designs drive them
  // from the same registers, so equal contents at power-up give equal read
  // data.
  always_comb begin
    if (!RULES_ONLY) begin
      assume (`SAME(stage1_delay_out));
      assume (`SAME(stage2_delay_out));
    end
  end

  // Take the twiddle products as equal on equal operands
  // The script cuts the product registers out of both designs, so that the
  // solver need not show that two multipliers agree. A product is then free
  // on every cycle but equal in both designs after an edge at which both
  // multipliers saw equal operands and factors.
  `define SAME_OPERANDS(unit) (`SAME(unit.operand_re) && `SAME(unit.operand_im) \
      && `SAME(unit.coefficient_re) && `SAME(unit.coefficient_im))
  `define SAME_PRODUCTS(unit) (`SAME(unit.product_rr) && `SAME(unit.product_ii) \
      && `SAME(unit.product_ri) && `SAME(unit.product_ir))

  logic twiddle1_operands_equal;
  logic twiddle2_operands_equal;

  if (!FROM_INVARIANTS) begin : g_operands_start
    initial begin
      twiddle1_operands_equal = 1'b0;
      twiddle2_operands_equal = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    twiddle1_operands_equal <= `SAME_OPERANDS(u_twiddle1);
    twiddle2_operands_equal <= `SAME_OPERANDS(u_twiddle2);
  end

  always_comb begin
    if (!RULES_ONLY) begin
      if (twiddle1_operands_equal) assume (`SAME_PRODUCTS(u_twiddle1));
      if (twiddle2_operands_equal) assume (`SAME_PRODUCTS(u_twiddle2));
    end
  end

  // Pair the control and the data ahead of F3
  assign control_equal =
      `SAME(stage1_index) && `SAME(stage2_index) && `SAME(stage3_index) && `SAME(stage4_index)
      && `SAME(stage5_index) && `SAME(stage6_index) && `SAME(output_index) && `SAME(filled)
      && `SAME(f1_read_address) && `SAME(f2_read_address) && `SAME(f3_read_address)
      && `SAME(f4_read_address) && `SAME(f3_read_enable) && `SAME(input_valid)
      && `SAME(u_stage1.stage_valid) && `SAME(u_stage2.stage_valid) && `SAME(u_stage3.stage_valid)
      && `SAME(u_stage4.stage_valid) && `SAME(u_stage5.stage_valid) && `SAME(u_stage6.stage_valid)
      && `SAME(u_twiddle1.operand_valid) && `SAME(u_twiddle1.product_valid)
      && `SAME(u_twiddle2.operand_valid) && `SAME(u_twiddle2.product_valid)
      && `SAME(u_twiddle2.coefficient_re) && `SAME(u_twiddle2.coefficient_im)
      && `SAME(u_delay5.pointer) && `SAME(u_delay6.pointer)
      && `SAME(out_valid) && `SAME(out_index);

  assign upstream_equal =
      `SAME(input_re) && `SAME(input_im)
      && `SAME_DATA(u_stage1) && `SAME_DATA(u_stage2) && `SAME_DATA(u_stage3)
      && `SAME(u_twiddle1.operand_re) && `SAME(u_twiddle1.operand_im)
      && `SAME(u_twiddle1.coefficient_re) && `SAME(u_twiddle1.coefficient_im)
      && `SAME(u_twiddle1.product_rr) && `SAME(u_twiddle1.product_ii)
      && `SAME(u_twiddle1.product_ri) && `SAME(u_twiddle1.product_ir);

  // Start in reset, with free contents in both designs' memories
  // The registers outside F3 and F4 power up as their release 4.0 partners.
  always_comb begin
    if (!started && !FROM_INVARIANTS) begin
      assume (!rst_n);
      assume (control_equal);
      if (!RULES_ONLY) begin
        assume (upstream_equal);
      end
    end
  end

  // Step numbers from which each word is equal
  // Stage 3 passes F3's stale words for its first 128 steps and writes the
  // new operand meanwhile, so its writes are equal from step 0 and its
  // reads from step 128. Stage 4 then writes equal words from step 128 and
  // reads them from step 192, stage 5 from 192 and 224, and stage 6 from 224
  // and 240, which the output register holds from stage 6's step 241.
  // Release 4.0's fill-up drops the first 1,008 outputs after a reset.
  logic [7:0] f3_run;
  logic [6:0] f4_run;
  logic [5:0] line5_run;
  logic [4:0] line6_run;

  function automatic logic [7:0] run_from(input logic [7:0] steps, input logic [7:0] first, input logic [7:0] depth);
    if (steps <= first) begin
      return '0;
    end
    return (steps - first > depth) ? depth : steps - first;
  endfunction

  assign f3_run = run_from(stage3_steps, 8'd0, 8'd128);
  assign f4_run = 7'(run_from(stage4_steps, 8'd128, 8'd64));
  assign line5_run = 6'(run_from(stage5_steps, 8'd192, 8'd32));
  assign line6_run = 5'(run_from(stage6_steps, 8'd224, 8'd16));

  // Steps since a ring word was written: the word under the pointer is the
  // oldest
  function automatic logic [4:0] ring_position(input logic [4:0] pointer, input logic [4:0] word,
                                               input logic [4:0] words);
    return (pointer > word) ? pointer - 5'd1 - word : pointer + words - 5'd1 - word;
  endfunction

  // Gather the invariants behind the claim
  // A word written k steps ago is equal once k is below its line's run of
  // equal writes. The registers that hold only from the first edge on are
  // held from the start in a search that starts in mid-run.
  logic running;

  assign running = started || FROM_INVARIANTS;

  logic [127:0] f3_words_marked;
  logic [63:0]  f4_words_marked;
  logic [30:0]  line5_words_equal;
  logic [14:0]  line6_words_equal;
  logic claim_holds;
  logic shadows_related;
  logic f3_marked;
  logic f4_marked;
  logic stage4_equal;
  logic twiddle2_equal;
  logic stage5_equal;
  logic line5_equal;
  logic stage6_equal;
  logic line6_equal;
  logic output_equal;

  always_comb begin
    claim_holds = revised_valid == released_valid && revised_index == released_index
        && (!released_valid || (revised_re == released_re && revised_im == released_im));

    shadows_related = (running || (!u_shadow_f3.read_pending && !u_shadow_f4.read_pending))
        && (!rst_n || !running || (u_shadow_f3.read_pending == released.u_twiddle1.product_valid
                                   && u_shadow_f4.read_pending == released.stage3_valid))
        && (!rst_n || !u_shadow_f3.read_pending
            || u_shadow_f3.kept_address == 7'(released.stage3_index[6:0] + released.stage3_valid))
        && (!rst_n || !u_shadow_f4.read_pending
            || u_shadow_f4.kept_address == 6'(released.stage4_index[5:0] + released.stage4_valid))
        && (!running || twiddle1_operands_equal);

    for (int word = 0; word < 128; word++) begin
      f3_words_marked[word] = 8'(7'(released.stage3_index[6:0] - 7'd1 - 7'(word))) >= f3_run || f3_equal[word];
    end
    f3_marked = &f3_words_marked && (!released.stage3_valid || stage3_steps < 8'd128 || f3_read_equal);

    for (int word = 0; word < 64; word++) begin
      f4_words_marked[word] = 7'(6'(released.stage4_index[5:0] - 6'd1 - 6'(word))) >= f4_run || f4_equal[word];
    end
    f4_marked = &f4_words_marked && (!released.stage4_valid || stage4_steps < 8'd192 || f4_read_equal);

    stage4_equal = !released.stage4_valid || stage4_steps < 8'd128 || `SAME_DATA(u_stage4);

    twiddle2_equal = (!released.u_twiddle2.operand_valid
            || 10'(stage5_steps) + released.stage5_valid + released.u_twiddle2.product_valid < 10'd192
            || (`SAME(u_twiddle2.operand_re) && `SAME(u_twiddle2.operand_im)))
        && (!released.u_twiddle2.product_valid || 10'(stage5_steps) + released.stage5_valid < 10'd192
            || (`SAME_PRODUCTS(u_twiddle2) && twiddle2_operands_equal));

    stage5_equal = !released.stage5_valid || stage5_steps < 8'd192 || `SAME_DATA(u_stage5);

    for (int word = 0; word < 31; word++) begin
      line5_words_equal[word] = 6'(ring_position(5'(released.u_delay5.pointer), 5'(word), 5'd31)) >= line5_run
          || `SAME(u_delay5.words[word]);
    end
    line5_equal = &line5_words_equal && (stage5_steps < 8'd224 || `SAME(u_delay5.read_data));

    stage6_equal = !released.stage6_valid || stage6_steps < 8'd224 || `SAME_DATA(u_stage6);

    for (int word = 0; word < 15; word++) begin
      line6_words_equal[word] = ring_position(5'(released.u_delay6.pointer), 5'(word), 5'd15) >= line6_run
          || `SAME(u_delay6.words[word]);
    end
    line6_equal = &line6_words_equal && (stage6_steps < 8'd240 || `SAME(u_delay6.read_data));

    output_equal = stage6_steps < 8'd241 || (`SAME(out_re) && `SAME(out_im));
  end

  // Check the claim and the invariants
  // The run may be split by the data's path (PART 1 to 3): a part proves its
  // own invariants and assumes those of the parts before it, which were
  // proved without any of its own. A search for a planted fault may start
  // from any state that meets them all (FROM_INVARIANTS), which takes them
  // as assumptions on its first cycle.
  function automatic bit proving(input int part);
    return PART == 0 || PART == part;
  endfunction

  function automatic bit using(input int part);
    return PART > part;
  endfunction

  always_comb begin
    if (!RULES_ONLY && FROM_INVARIANTS && !started) begin
      assume (claim_holds && control_equal && upstream_equal && counts_related && reads_related
          && shadows_related && f3_marked && f4_marked && stage4_equal && twiddle2_equal
          && stage5_equal && line5_equal && stage6_equal && line6_equal && output_equal);
    end else if (!RULES_ONLY) begin
      if (proving(1)) assert (control_equal); else if (using(1)) assume (control_equal);
      if (proving(1)) assert (counts_related); else if (using(1)) assume (counts_related);
      if (proving(1)) assert (reads_related); else if (using(1)) assume (reads_related);
      if (proving(1)) assert (shadows_related); else if (using(1)) assume (shadows_related);
      if (proving(1)) assert (upstream_equal);
      if (proving(1)) assert (f3_marked);
      if (proving(1)) assert (stage4_equal); else if (using(1)) assume (stage4_equal);
      if (proving(2)) assert (f4_marked);
      if (proving(2)) assert (twiddle2_equal);
      if (proving(2)) assert (stage5_equal); else if (using(2)) assume (stage5_equal);
      if (proving(2)) assert (line5_equal); else if (using(2)) assume (line5_equal);
      if (proving(3)) assert (stage6_equal);
      if (proving(3)) assert (line6_equal);
      if (proving(3)) assert (output_equal);
      if (proving(3)) assert (claim_holds);
    end
  end

endmodule
