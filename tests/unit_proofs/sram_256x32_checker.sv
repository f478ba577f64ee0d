// 256x32 SRAM macro for the sequential checker

// The simulation model registers both ports on the rising edge and writes and
// reads on the falling edge, which the checker cannot read. Here the falling
// edge's work is done on the next rising edge instead: a word written from
// the port registers lands there, and dout1 is read from the words as they
// stood before it, as the model reads at the falling edge. Nothing samples
// between the two edges, so every rising edge sees what the model gives,
// with clk0 and clk1 from one clock as in every wrapper of the design. An
// unknown of the model (a port that is not read, or a read of the word being
// written) is a free value. The read of a word being written is also
// checked once an edge has set the port registers: assumed where the macro
// is the reference for a memory or the rule has been proved
// (SRAM_COLLISION_ASSUMED), asserted everywhere else.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;
  logic        write_due;
  logic        collision;
  logic        ports_registered = 1'b0;
  logic [31:0] words [256];
  logic [31:0] settled_words [256];
  (* anyseq *) logic [31:0] unknown0;
  (* anyseq *) logic [31:0] unknown1;

  // Register port 0
  always_ff @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  // Register port 1
  always_ff @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    ports_registered <= 1'b1;
  end

  assign write_due = !csb0_reg && !web0_reg;

  // Write the masked bytes of the registered word
  for (genvar index = 0; index < 256; index++) begin : g_word
    logic [31:0] word;
    logic [31:0] settled;

    for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_byte
      assign settled[8*byte_lane +: 8] = (write_due && addr0_reg == 8'(index) && wmask0_reg[byte_lane])
          ? din0_reg[8*byte_lane +: 8] : word[8*byte_lane +: 8];
    end

    always_ff @(posedge clk0) begin
      word <= settled;
    end

    assign words[index] = word;
    assign settled_words[index] = settled;
  end

  // Read from the words before the due write
  assign collision = write_due && !csb1_reg && addr0_reg == addr1_reg;
  assign dout1 = (!csb1_reg && !collision) ? words[addr1_reg] : unknown1;
  assign dout0 = (!csb0_reg && web0_reg) ? words[addr0_reg] : unknown0;

  // Check that no read meets a write of its word
  always_comb begin
    if (ports_registered) begin
`ifdef SRAM_COLLISION_ASSUMED
      assume (!collision);
`else
      assert (!collision);
`endif
    end
  end

endmodule
