// Ring words against shift-register words

module ring_map #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 32
) (
  input  logic [$clog2(DEPTH - 1)-1:0] pointer,
  input  logic [WIDTH-1:0]             ring_words [DEPTH - 1],
  input  logic [WIDTH-1:0]             read_data,
  input  logic [WIDTH-1:0]             line_words [DEPTH],
  output logic                         pointer_legal,
  output logic                         mapped
);

  localparam int WORDS = DEPTH - 1;

  // Word k of the line is ring word (pointer - 1 - k) mod WORDS, and its last
  // word is the read register
  always_comb begin
    pointer_legal = pointer < WORDS;
    mapped = read_data == line_words[DEPTH - 1];
    for (int position = 0; position < WORDS; position++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (pointer == position && ring_words[(position + WORDS - 1 - word) % WORDS] != line_words[word]) begin
          mapped = 1'b0;
        end
      end
    end
  end

endmodule
