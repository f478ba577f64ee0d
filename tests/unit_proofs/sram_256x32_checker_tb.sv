// Checker's SRAM model against the simulation model

`timescale 1ns / 1ps

module sram_256x32_checker_tb;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        csb0 = 1'b1;
  logic        web0 = 1'b0;
  logic [3:0]  wmask0 = 4'hF;
  logic [7:0]  addr0 = '0;
  logic [31:0] din0 = '0;
  logic        csb1 = 1'b1;
  logic [7:0]  addr1 = '0;
  logic [31:0] model_dout0;
  logic [31:0] model_dout1;
  logic [31:0] checker_dout0;
  logic [31:0] checker_dout1;
  logic        port0_read;
  logic        port1_read;
  int          compared = 0;
  int          errors = 0;

  always #5 clk = ~clk;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_model (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (model_dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (model_dout1)
  );

  sram_256x32_checker_model u_checker (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (checker_dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (checker_dout1)
  );

  // Note the reads taken at each rising edge
  always_ff @(posedge clk) begin
    port0_read <= !csb0 && web0;
    port1_read <= !csb1;
  end

  // Compare what the wrappers would capture, just before the next rising edge
  always @(negedge clk) begin
    #4;
    if (port1_read) begin
      compared++;
      if (model_dout1 !== checker_dout1) begin
        errors++;
        if (errors <= 10) $display("sram-checker-model: dout1 differs at %0t: model %h, checker %h", $time, model_dout1, checker_dout1);
      end
    end
    if (port0_read) begin
      compared++;
      if (model_dout0 !== checker_dout0) begin
        errors++;
        if (errors <= 10) $display("sram-checker-model: dout0 differs at %0t: model %h, checker %h", $time, model_dout0, checker_dout0);
      end
    end
  end

  initial begin
    // Fill every word
    $display("sram-checker-model: filling 256 words");
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      csb0 = 1'b0;
      web0 = 1'b0;
      wmask0 = 4'hF;
      addr0 = 8'(address);
      din0 = $urandom;
    end

    // Drive both ports at random
    // A read of the word that port 0 writes in the same cycle is left out,
    // since the one-word rule excludes it.
    $display("sram-checker-model: %0d random cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      csb0 = $urandom_range(0, 3) == 0;
      web0 = $urandom_range(0, 3) == 0;
      wmask0 = ($urandom_range(0, 1) == 0) ? 4'hF : 4'($urandom);
      addr0 = 8'($urandom);
      din0 = $urandom;
      csb1 = $urandom_range(0, 3) == 0;
      addr1 = ($urandom_range(0, 3) == 0) ? addr0 + 8'($urandom_range(1, 2)) : 8'($urandom);
      if (!csb0 && !web0 && !csb1 && addr1 == addr0) begin
        addr1 = addr0 + 8'd1;
      end
    end

    @(negedge clk);
    csb0 = 1'b1;
    csb1 = 1'b1;
    repeat (3) @(negedge clk);
    $display("sram-checker-model: %0d reads compared, %0d differ", compared, errors);
    if (errors != 0 || compared == 0) begin
      $error("sram-checker-model: FAIL");
    end else begin
      $display("sram-checker-model: PASS");
    end
    $finish;
  end

endmodule
