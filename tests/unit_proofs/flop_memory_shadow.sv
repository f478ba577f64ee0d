// Equal-word shadow of a flip-flop memory and its macro

// Both memories take the same addresses and enables but may be given
// different write data. A word is marked equal when both last wrote it with
// equal data, and the read register is marked as the memory reads: the
// address is kept on a read step and the mark of that word taken on the next
// edge. Nothing here is reset, since a reset leaves the words as they are.
module flop_memory_shadow #(
  parameter int WORDS = 128,
  parameter bit FREE_START = 1'b0
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic                     write_equal,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [WORDS-1:0]         word_equal,
  output logic                     read_equal
);

  logic [$clog2(WORDS)-1:0] kept_address;
  logic                     read_pending;

  // Start with no word marked, or anywhere for a search that starts anywhere
  if (!FREE_START) begin : g_start
    initial begin
      word_equal = '0;
      read_equal = 1'b0;
      read_pending = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      word_equal[write_address] <= write_equal;
    end
    if (read_enable) begin
      kept_address <= read_address;
    end
    read_pending <= read_enable;
    if (read_pending) begin
      read_equal <= word_equal[kept_address];
    end
  end

endmodule
