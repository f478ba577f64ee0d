// Revised filter bank against release 1.2's

module pfb_proof #(
  parameter bit OUTPUTS_ONLY = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_valid,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  input  logic       integ_strobe
);

  localparam int TAPS = 4;
  localparam int LINES = TAPS - 1;

  logic        released_valid;
  logic [15:0] released_re;
  logic [15:0] released_im;
  logic [1:0]  released_tag;
  logic        revised_valid;
  logic [15:0] revised_re;
  logic [15:0] revised_im;
  logic [1:0]  revised_tag;
  logic        started = 1'b0;
  logic [3:0]  branch;
  logic        mapped;
  logic        state_equal;
  logic [TAPS-1:0] operands_equal_i;
  logic [TAPS-1:0] operands_equal_q;

  pfb #(
    .TAPS (TAPS)
  ) released (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .integ_strobe (integ_strobe),
    .out_valid    (released_valid),
    .out_re       (released_re),
    .out_im       (released_im),
    .frame_tag    (released_tag)
  );

  pfb_lp #(
    .TAPS (TAPS)
  ) revised (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .integ_strobe (integ_strobe),
    .out_valid    (revised_valid),
    .out_re       (revised_re),
    .out_im       (revised_im),
    .frame_tag    (revised_tag)
  );

  // Map the three lines onto the history
  // History word 16 L + k is word (branch - 1 - k) mod 16 of line L, and
  // history word 16 L + 15 is also line L's read register, whose halves are
  // paired below as the taps.
  `define HISTORY(index) {released.history_i[index], released.history_q[index]}
  `define LINE_MAP(line) \
    for (int position = 0; position < 16; position++) begin \
      for (int word = 0; word < 16; word++) begin \
        if (branch == 4'(position) \
            && revised.g_line[line].words[(position + 15 - word) % 16] != `HISTORY(16 * line + word)) begin \
          mapped = 1'b0; \
        end \
      end \
    end

  assign branch = revised.position[3:0];

  always_comb begin
    mapped = 1'b1;
    `LINE_MAP(0)
    `LINE_MAP(1)
    `LINE_MAP(2)
  end

  // Pair every other register
  `define SAME(name) (released.name == revised.name)

  always_comb begin
    state_equal = `SAME(sample_valid) && `SAME(strobe) && `SAME(sample_i) && `SAME(sample_q)
        && `SAME(position) && `SAME(strobe_seen) && `SAME(frame_tag)
        && `SAME(product_valid) && `SAME(out_valid) && `SAME(out_re) && `SAME(out_im);
    for (int tap = 1; tap < TAPS; tap++) begin
      state_equal &= `SAME(tap_i[tap]) && `SAME(tap_q[tap]);
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      state_equal &= `SAME(coefficient[tap]) && `SAME(product_i[tap]) && `SAME(product_q[tap]);
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Pair the products of paired operands
  // The proof cuts the multipliers out (cutpoint in the script), so that the
  // solver need not prove two copies of a multiplier equal. A product then
  // follows its partner whenever both had the same operands on the cycle
  // before, which every run of the real multipliers satisfies.
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      operands_equal_i[tap] <= `SAME(coefficient[tap]) && `SAME(tap_i[tap]);
      operands_equal_q[tap] <= `SAME(coefficient[tap]) && `SAME(tap_q[tap]);
    end
  end

  always_comb begin
    if (started) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (operands_equal_i[tap]) begin
          assume (`SAME(product_i[tap]));
        end
        if (operands_equal_q[tap]) begin
          assume (`SAME(product_q[tap]));
        end
      end
    end
  end

  // Start in reset from a power-up of release 1.2's unit
  // Each unreset register powers up as its release 1.2 partner. The reset
  // clears the history and the lines alike, so later resets keep the mapping.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (state_equal);
      assume (mapped);
    end
  end

  // Check every output on every cycle, and the state unless asked not to
  // The planted faults check the outputs alone.
  always_comb begin
    assert (revised_valid == released_valid);
    assert (revised_re == released_re);
    assert (revised_im == released_im);
    assert (revised_tag == released_tag);
    if (!OUTPUTS_ONLY) begin
      assert (mapped);
      assert (state_equal);
    end
  end

endmodule
