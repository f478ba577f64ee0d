// Delay line as a circular buffer

module delay_ring #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             shift,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // DEPTH - 1 words and the read register hold the last DEPTH words written.
  // The read register takes the oldest word on the step that overwrites it,
  // so the reader sees no multiplexer and the word arrives on the same step
  // as in a shift register.
  localparam int WORDS = DEPTH - 1;
  localparam int POINTER_WIDTH = (WORDS > 1) ? $clog2(WORDS) : 1;

  logic [POINTER_WIDTH-1:0] pointer;
  logic [WIDTH-1:0]         words [WORDS];
  logic                     read_clk;

  // Advance the pointer on each step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (shift) begin
      pointer <= (pointer == POINTER_WIDTH'(WORDS - 1)) ? '0 : pointer + 1'b1;
    end
  end

  // Write one word a step through its own gate
  for (genvar index = 0; index < WORDS; index++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_cg_word (
      .clk       (clk),
      .enable    (shift && pointer == POINTER_WIDTH'(index)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[index] = word;
  end

  // Read the oldest word ahead of its overwrite
  clock_gate u_cg_read (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= words[pointer];
  end

endmodule
