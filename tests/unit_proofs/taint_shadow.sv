// Taint shadow of the FFT data path

// A taint bit marks a data word that may differ between the two releases.
// Reset marks every word, which is safe because a taint bit only ever widens
// what may differ.
module taint_line #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             shift,
  input  logic             write_taint,
  output logic [DEPTH-1:0] taint
);

  // Shift the taint with the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taint <= '1;
    end else if (shift) begin
      taint[0] <= write_taint;
      for (int position = 1; position < DEPTH; position++) begin
        taint[position] <= taint[position - 1];
      end
    end
  end

endmodule

// Butterfly outputs: the passed word is the delayed word or its sum with the
// new operand, and the stored word is the new operand or their difference
module taint_butterfly (
  input  logic second_half,
  input  logic delayed_taint,
  input  logic stage_taint,
  output logic out_taint,
  output logic write_taint
);

  assign out_taint = delayed_taint || (second_half && stage_taint);
  assign write_taint = stage_taint || (second_half && delayed_taint);

endmodule
