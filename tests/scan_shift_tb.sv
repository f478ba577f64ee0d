// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 40.0;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_rd = 1'b0;
  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         axil_awready;
  wire         axil_wready;
  wire  [1:0]  axil_bresp;
  wire         axil_bvalid;
  wire         axil_arready;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  wire         axil_rvalid;
  wire         irq;
  wire  [31:0] rd_data;
  wire         rd_last;
  wire         rd_abort;
  wire         rd_valid;

  int length [CHAINS];
  int longest;
  int segment;
  int cycles;
  int errors;
  int checked [CHAINS];

  // Functional clocks run too, to show that the clock muxes hold them off
  always #5.5555 clk_core = ~clk_core;
  always #11.111 clk_cfg = ~clk_cfg;
  always #8.0 clk_rd = ~clk_rd;

  spadebill dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_rd       (clk_rd),
    .scan_clk     (scan_clk),
    .rst_core_n   (1'b1),
    .rst_cfg_n    (1'b1),
    .rst_rd_n     (1'b1),
    .smp_valid    (1'b0),
    .smp_i        (8'd0),
    .smp_q        (8'd0),
    .integ_strobe (1'b0),
    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .irq          (irq),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_abort     (rd_abort),
    .rd_valid     (rd_valid),
    .rd_ready     (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Pattern of one chain at one cycle
  // The pattern runs 0011 for one segment, then a walking one in zeros, then a
  // walking zero in ones. The single bits sit at a different place in each
  // chain, so that crossed or shortened chains show.
  function automatic logic pattern(int chain, int index);
    if (index < segment) begin
      return 1'(((index + chain) >> 1) & 1);
    end
    if (index < 2 * segment) begin
      return (index == segment + 3 + 7 * chain);
    end
    return (index != 2 * segment + 5 + 11 * chain);
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      checked[chain] = 0;
      $display("scan shift: chain %0d has %0d flip-flops", chain, length[chain]);
    end
    segment = longest + 16;
    cycles = 3 * segment + longest;
    errors = 0;

    // Sample scan_out and set scan_in at each falling edge. Bit n is taken at
    // rising edge n, so a chain of L flip-flops shows it in cycle n + L.
    for (int n = 0; n < cycles; n++) begin
      #(SCAN_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= length[chain] && n - length[chain] < 3 * segment) begin
          if (scan_out[chain] !== pattern(chain, n - length[chain])) begin
            errors++;
            if (errors <= 20) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       chain, n, scan_out[chain], pattern(chain, n - length[chain]), n - length[chain]);
            end
          end
          checked[chain]++;
        end
        scan_in[chain] = (n < 3 * segment) ? pattern(chain, n) : 1'b0;
      end
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      if (n % 1000 == 999) begin
        $display("scan shift: %0d of %0d cycles", n + 1, cycles);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != 3 * segment) begin
        $display("scan shift: chain %0d checked %0d bits, expected %0d", chain, checked[chain], 3 * segment);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("scan shift: %0d bits checked on each chain", 3 * segment);
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
      $fatal(1);
    end
  end

  // Stop a hung run
  initial begin
    #(1.0e9);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1);
  end

endmodule
