// Model of the 256x32 SRAM macro

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout              vccd1,
  inout              vssd1,
`endif
  input              clk0,
  input              csb0,
  input              web0,
  input      [3:0]   wmask0,
  input      [7:0]   addr0,
  input      [31:0]  din0,
  output reg [31:0]  dout0,
  input              clk1,
  input              csb1,
  input      [7:0]   addr1,
  output reg [31:0]  dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  // Writes done, and the count seen at each port's last rising edge
  integer write_count;
  integer write_start;
  integer read_start;

  initial begin
    write_count = 0;
    write_start = 0;
    read_start = 0;
  end

  // Register port 0
  always @(posedge clk0) begin
    csb0_reg    <= csb0;
    web0_reg    <= web0;
    wmask0_reg  <= wmask0;
    addr0_reg   <= addr0;
    din0_reg    <= din0;
    write_start <= write_count;
  end

  // Register port 1
  always @(posedge clk1) begin
    csb1_reg   <= csb1;
    addr1_reg  <= addr1;
    read_start <= write_count;
  end

  // Write masked bytes or read on the falling edge; port 0 reads nothing while it writes
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
      write_count <= write_count + 1;
      dout0 <= {32{1'bx}};
    end else if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end else begin
      dout0 <= {32{1'bx}};
    end
  end

  // Read on the falling edge. A write to the same word in this cycle makes the
  // data unknown: the write meets the read if it is still due (none done since
  // port 0's edge) or was done after port 1's edge, so a stopped clk0 leaves no
  // stale write behind.
  always @(negedge clk1) begin
    if (!csb1_reg && !(!csb0_reg && !web0_reg && addr0_reg == addr1_reg
                       && (write_count == write_start || write_count != read_start))) begin
      dout1 <= mem[addr1_reg];
    end else begin
      dout1 <= {32{1'bx}};
    end
  end

endmodule
