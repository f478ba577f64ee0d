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
  output logic                         mapped,
  output logic [DEPTH-1:0]             word_mapped
);

  localparam int WORDS = DEPTH - 1;

  // Word k of the line is ring word (pointer - 1 - k) mod WORDS, and its last
  // word is the read register
  always_comb begin
    pointer_legal = pointer < WORDS;
    word_mapped = '1;
    word_mapped[DEPTH - 1] = read_data == line_words[DEPTH - 1];
    for (int position = 0; position < WORDS; position++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (pointer == position && ring_words[(position + WORDS - 1 - word) % WORDS] != line_words[word]) begin
          word_mapped[word] = 1'b0;
        end
      end
    end
    mapped = &word_mapped;
  end

endmodule
