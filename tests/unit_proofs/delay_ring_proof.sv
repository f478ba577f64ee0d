// Delay ring against the released delay line

module delay_ring_proof #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 32,
  parameter bit LATER_RESETS = 1'b0,
  parameter bit OUTPUTS_ONLY = 1'b0,
  parameter bit REFILLED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             shift,
  input  logic [WIDTH-1:0] write_data
);

  logic [WIDTH-1:0] released_data;
  logic [WIDTH-1:0] revised_data;
  logic             started = 1'b0;
  logic             pointer_legal;
  logic             mapped;
  logic [DEPTH-1:0] word_mapped;
  logic [$clog2(DEPTH + 1)-1:0] shifts;

  delay_line_flops #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) released (
    .clk        (clk),
    .shift      (shift),
    .write_data (write_data),
    .read_data  (released_data)
  );

  delay_ring #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) revised (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .shift      (shift),
    .write_data (write_data),
    .read_data  (revised_data)
  );

  ring_map #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_map (
    .pointer       (revised.pointer),
    .ring_words    (revised.words),
    .read_data     (revised.read_data),
    .line_words    (released.words),
    .pointer_legal (pointer_legal),
    .mapped        (mapped),
    .word_mapped   (word_mapped)
  );

  // Count the steps since the last reset, up to DEPTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifts <= '0;
    end else if (shift && shifts < DEPTH) begin
      shifts <= shifts + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start in reset from a power-up of the released line
  // The ring state with the pointer at its reset value and the words placed
  // by the mapping stands for any power-up state of the released line.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (mapped);
    end else if (!LATER_RESETS) begin
      assume (rst_n);
    end
  end

  // Keep the step low in reset
  // Every user steps the line on a butterfly's valid bit, which the same
  // reset clears. A step in reset writes a ring word while the pointer is
  // held, so it has no counterpart in the released line.
  always_comb begin
    if (!rst_n) begin
      assume (!shift);
    end
  end

  // Check the output on every cycle, and the mapping unless asked not to
  // A later reset moves the pointer and not the line, so runs with later
  // resets check the output alone, as do the planted faults.
  always_comb begin
    if (!REFILLED) begin
      assert (revised_data == released_data);
      if (!OUTPUTS_ONLY) begin
        assert (pointer_legal);
        assert (mapped);
      end
    end
  end

  // Check the output once the line has been refilled since the last reset
  // After s steps since the reset, words 0 to s - 1 of the line were written
  // since then, so the mapping holds for them, and from step DEPTH on the
  // read register holds such a word too.
  always_comb begin
    if (REFILLED) begin
      if (shifts == DEPTH) begin
        assert (revised_data == released_data);
      end
      if (!OUTPUTS_ONLY) begin
        assert (pointer_legal);
        for (int word = 0; word < DEPTH; word++) begin
          if (word < shifts) begin
            assert (word_mapped[word]);
          end
        end
      end
    end
  end

endmodule
