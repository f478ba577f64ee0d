// Four-state reset testbench

`timescale 1ns/1ps

module reset_xprop_tb;

  // Clock half periods in ps, so that clk_cfg stays edge-aligned to clk_core
  localparam int CORE_HALF = 5556;
  localparam int RD_HALF = 8000;

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 3000;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_rd = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        rst_rd_n = 1'b0;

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
  wire  [7:0]  scan_out;

  int errors = 0;
  int checks = 0;

  initial forever #(CORE_HALF * 1ps) clk_core = ~clk_core;
  initial forever #(2 * CORE_HALF * 1ps) clk_cfg = ~clk_cfg;
  initial forever #(RD_HALF * 1ps) clk_rd = ~clk_rd;

  // Inputs idle in functional mode; the handshakes stay unanswered, so that a
  // control register without reset keeps its unknown value
  spadebill dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_rd       (clk_rd),
    .scan_clk     (1'b0),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_rd_n     (rst_rd_n),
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Check one output, given with its unused high bits at zero
  task automatic check_known(string phase, string name, logic [7:0] value, int width);
    string bits;
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        bits = $sformatf("%b", value);
        $display("reset xprop: %s, %0t: %s is %s", phase, $time, name, bits.substr(8 - width, 7));
      end
    end
  endtask

  task automatic check_outputs(string phase);
    check_known(phase, "irq", {7'd0, irq}, 1);
    check_known(phase, "rd_valid", {7'd0, rd_valid}, 1);
    check_known(phase, "rd_last", {7'd0, rd_last}, 1);
    check_known(phase, "rd_abort", {7'd0, rd_abort}, 1);
    check_known(phase, "axil_awready", {7'd0, axil_awready}, 1);
    check_known(phase, "axil_wready", {7'd0, axil_wready}, 1);
    check_known(phase, "axil_arready", {7'd0, axil_arready}, 1);
    check_known(phase, "axil_bvalid", {7'd0, axil_bvalid}, 1);
    check_known(phase, "axil_rvalid", {7'd0, axil_rvalid}, 1);
    check_known(phase, "scan_out", scan_out, 8);
    checks++;
    if (scan_out !== 8'd0) begin
      errors++;
      if (errors <= 20) begin
        $display("reset xprop: %s, %0t: scan_out is %b in functional mode", phase, $time, scan_out);
      end
    end
  endtask

  initial begin
    // Hold all three resets with the clocks running
    $display("reset xprop: resets asserted for %0d clk_cfg cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    #3.3ns;
    check_outputs("in reset");

    // Release them apart and off the clock edges
    rst_cfg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1.7ns;
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_rd);
    #2.9ns;
    rst_rd_n = 1'b1;
    $display("reset xprop: resets released at %0t", $time);

    // Let the synchronizers and the registered levels settle, then watch the
    // outputs between the edges
    repeat (SETTLE_CYCLES) @(posedge clk_cfg);
    $display("reset xprop: checking the control outputs for %0d clk_core cycles", CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_outputs("after reset");
      if (cycle % 1000 == 999) begin
        $display("reset xprop: %0d cycles, %0d errors", cycle + 1, errors);
      end
    end

    if (errors == 0) begin
      $display("reset xprop: %0d checks", checks);
      $display("RESET XPROP PASS");
      $finish;
    end else begin
      $display("RESET XPROP FAIL: %0d unknown or wrong outputs in %0d checks", errors, checks);
      $fatal(1);
    end
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("RESET XPROP FAIL: watchdog");
    $fatal(1);
  end

endmodule
