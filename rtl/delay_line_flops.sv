// Delay line in flip-flops

module delay_line_flops #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             shift,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] words [DEPTH];

  // Shift one word per step
  always_ff @(posedge clk) begin
    if (shift) begin
      words[0] <= write_data;
      for (int position = 1; position < DEPTH; position++) begin
        words[position] <= words[position - 1];
      end
    end
  end

  assign read_data = words[DEPTH - 1];

endmodule
