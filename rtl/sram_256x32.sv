// 256x32 two-port SRAM with read capture

module sram_256x32 (
  input  logic        clk_write,
  input  logic        clk_read,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout1;
  logic        read_pending;

  // Port 0 writes and port 1 reads; both chip selects are high when idle
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk_write),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk_read),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_dout1)
  );

  // Capture read data on the edge after the read; it is valid after the falling edge
  always_ff @(posedge clk_read) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk_read) begin
    if (read_pending) begin
      read_data <= macro_dout1;
    end
  end

endmodule
