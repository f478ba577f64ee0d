// Capture-mode clock testbench

`timescale 1ns/1ps

module scan_clock_tb;

  // Half periods in ps
  localparam int SCAN_HALF = 20000;
  localparam int CORE_HALF = 5556;
  localparam int RD_HALF = 8000;

  // Inputs of the first core change this long after a scan_clk rising edge,
  // and those of the second core half a scan_clk period later
  localparam int DRIVE_DELAY = 10000;
  localparam int COMPARE_DELAY = 5000;
  localparam int WINDOW = 1000;

  localparam int RESET_CYCLES = 40;
  localparam int SWEEP_CYCLES = 600;
  localparam int HANDSHAKE_TICKS = 64;
  localparam int LOAD_TICKS = 6000;
  localparam int FRAME_TICKS = 20000;
  localparam int SOURCE_AFTER_TICKS = 1500;
  localparam int FRAME_WORDS = 1025;
  localparam int MAX_REPORTS = 12;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_SPECTRA = 12'h008;
  localparam logic [11:0] REG_OFFSET = 12'h010;
  localparam logic [11:0] REG_LOAD = 12'h020;
  localparam logic [11:0] REG_LOAD_SPECTRUM = 12'h024;
  localparam logic [11:0] REG_SPECTRUM = 12'h028;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h040;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h044;
  localparam logic [11:0] REG_UNMAPPED = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5342_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct packed {
    logic        smp_valid;
    logic [7:0]  smp_i;
    logic [7:0]  smp_q;
    logic        integ_strobe;
    logic [11:0] axil_awaddr;
    logic        axil_awvalid;
    logic [31:0] axil_wdata;
    logic [3:0]  axil_wstrb;
    logic        axil_wvalid;
    logic        axil_bready;
    logic [11:0] axil_araddr;
    logic        axil_arvalid;
    logic        axil_rready;
    logic        rd_ready;
  } stimulus_t;

  typedef struct packed {
    logic        axil_awready;
    logic        axil_wready;
    logic [1:0]  axil_bresp;
    logic        axil_bvalid;
    logic        axil_arready;
    logic [31:0] axil_rdata;
    logic [1:0]  axil_rresp;
    logic        axil_rvalid;
    logic        irq;
    logic [31:0] rd_data;
    logic        rd_last;
    logic        rd_abort;
    logic        rd_valid;
    logic [7:0]  scan_out;
  } response_t;

  localparam int PORTS = 14;
  localparam int AWREADY = 0;
  localparam int BVALID = 3;
  localparam int ARREADY = 4;
  localparam int RVALID = 7;
  localparam int IRQ = 8;
  localparam string PORT_NAMES [PORTS] = '{"axil_awready", "axil_wready", "axil_bresp", "axil_bvalid",
    "axil_arready", "axil_rdata", "axil_rresp", "axil_rvalid", "irq", "rd_data", "rd_last", "rd_abort",
    "rd_valid", "scan_out"};

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_rd = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic checking = 1'b0;
  logic finished = 1'b0;

  stimulus_t early = '0;
  stimulus_t late = '0;
  wire response_t early_out;
  wire response_t late_out;
  response_t early_seen;
  response_t late_seen;

  realtime last_rise = 0;
  int window_errors = 0;
  int phase_errors = 0;
  int response_errors = 0;
  int phase_checks = 0;
  int changes [PORTS];
  int frames = 0;
  int aborts = 0;

  // Clocks
  // clk_cfg toggles at each clk_core rising edge, so its rising edges stay
  // aligned with every other one of clk_core. clk_rd starts 3 ns late, so
  // that its edges never fall within the window after a scan_clk edge.
  initial forever #(SCAN_HALF * 1ps) scan_clk = ~scan_clk;

  initial begin
    #2ns;
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_HALF * 1ps) clk_core = 1'b0;
      #(CORE_HALF * 1ps);
    end
  end

  initial begin
    #3ns;
    forever #(RD_HALF * 1ps) clk_rd = ~clk_rd;
  end

  // Give the second core the same inputs half a scan_clk period later
  always @(early) late <= #(SCAN_HALF * 1ps) early;

  // Two cores on the same clocks and resets
  spadebill dut_early (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_rd       (clk_rd),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_n),
    .rst_cfg_n    (rst_n),
    .rst_rd_n     (rst_n),
    .smp_valid    (early.smp_valid),
    .smp_i        (early.smp_i),
    .smp_q        (early.smp_q),
    .integ_strobe (early.integ_strobe),
    .axil_awaddr  (early.axil_awaddr),
    .axil_awvalid (early.axil_awvalid),
    .axil_awready (early_out.axil_awready),
    .axil_wdata   (early.axil_wdata),
    .axil_wstrb   (early.axil_wstrb),
    .axil_wvalid  (early.axil_wvalid),
    .axil_wready  (early_out.axil_wready),
    .axil_bresp   (early_out.axil_bresp),
    .axil_bvalid  (early_out.axil_bvalid),
    .axil_bready  (early.axil_bready),
    .axil_araddr  (early.axil_araddr),
    .axil_arvalid (early.axil_arvalid),
    .axil_arready (early_out.axil_arready),
    .axil_rdata   (early_out.axil_rdata),
    .axil_rresp   (early_out.axil_rresp),
    .axil_rvalid  (early_out.axil_rvalid),
    .axil_rready  (early.axil_rready),
    .irq          (early_out.irq),
    .rd_data      (early_out.rd_data),
    .rd_last      (early_out.rd_last),
    .rd_abort     (early_out.rd_abort),
    .rd_valid     (early_out.rd_valid),
    .rd_ready     (early.rd_ready),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'd0),
    .scan_out     (early_out.scan_out)
  );

  spadebill dut_late (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_rd       (clk_rd),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_n),
    .rst_cfg_n    (rst_n),
    .rst_rd_n     (rst_n),
    .smp_valid    (late.smp_valid),
    .smp_i        (late.smp_i),
    .smp_q        (late.smp_q),
    .integ_strobe (late.integ_strobe),
    .axil_awaddr  (late.axil_awaddr),
    .axil_awvalid (late.axil_awvalid),
    .axil_awready (late_out.axil_awready),
    .axil_wdata   (late.axil_wdata),
    .axil_wstrb   (late.axil_wstrb),
    .axil_wvalid  (late.axil_wvalid),
    .axil_wready  (late_out.axil_wready),
    .axil_bresp   (late_out.axil_bresp),
    .axil_bvalid  (late_out.axil_bvalid),
    .axil_bready  (late.axil_bready),
    .axil_araddr  (late.axil_araddr),
    .axil_arvalid (late.axil_arvalid),
    .axil_arready (late_out.axil_arready),
    .axil_rdata   (late_out.axil_rdata),
    .axil_rresp   (late_out.axil_rresp),
    .axil_rvalid  (late_out.axil_rvalid),
    .axil_rready  (late.axil_rready),
    .irq          (late_out.irq),
    .rd_data      (late_out.rd_data),
    .rd_last      (late_out.rd_last),
    .rd_abort     (late_out.rd_abort),
    .rd_valid     (late_out.rd_valid),
    .rd_ready     (late.rd_ready),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'd0),
    .scan_out     (late_out.scan_out)
  );

  // Split a response into its ports
  function automatic logic [31:0] port_value(response_t value, int port);
    case (port)
      0: return 32'(value.axil_awready);
      1: return 32'(value.axil_wready);
      2: return 32'(value.axil_bresp);
      3: return 32'(value.axil_bvalid);
      4: return 32'(value.axil_arready);
      5: return value.axil_rdata;
      6: return 32'(value.axil_rresp);
      7: return 32'(value.axil_rvalid);
      8: return 32'(value.irq);
      9: return value.rd_data;
      10: return 32'(value.rd_last);
      11: return 32'(value.rd_abort);
      12: return 32'(value.rd_valid);
      default: return 32'(value.scan_out);
    endcase
  endfunction

  task automatic response_error(string message);
    response_errors++;
    $display("scan clock: %0t: %s", $time, message);
  endtask

  // Time every output change from the last scan_clk rising edge
  always @(posedge scan_clk) last_rise = $realtime;

  task automatic check_change(string core, response_t previous, response_t value);
    realtime after;
    after = $realtime - last_rise;
    for (int port = 0; port < PORTS; port++) begin
      if (port_value(previous, port) !== port_value(value, port)) begin
        if (core == "early") begin
          changes[port]++;
        end
        if (after > WINDOW * 1ps) begin
          window_errors++;
          if (window_errors <= MAX_REPORTS) begin
            $display("scan clock: %s changed at %0.3f ns, %0.3f ns after the last scan_clk rising edge (%s core)",
              PORT_NAMES[port], $realtime, after, core);
          end
        end
      end
    end
  endtask

  always @(early_out) begin
    if (checking) begin
      check_change("early", early_seen, early_out);
    end
    early_seen = early_out;
  end

  always @(late_out) begin
    if (checking) begin
      check_change("late", late_seen, late_out);
    end
    late_seen = late_out;
  end

  // Compare the two cores between the edges
  always @(posedge scan_clk) begin
    #(COMPARE_DELAY * 1ps);
    if (checking) begin
      phase_checks++;
      for (int port = 0; port < PORTS; port++) begin
        if (port_value(early_out, port) !== port_value(late_out, port)) begin
          phase_errors++;
          if (phase_errors <= MAX_REPORTS) begin
            $display("scan clock: %s differs between the two input phases at %0.3f ns: %h against %h",
              PORT_NAMES[port], $realtime, port_value(early_out, port), port_value(late_out, port));
          end
        end
      end
    end
  end

  // Step to the drive point of the next scan_clk cycle
  task automatic tick();
    @(posedge scan_clk);
    #(DRIVE_DELAY * 1ps);
  endtask

  // AXI4-Lite transfers on the first core, one at a time
  // A ready output seen at the drive point is what the next rising edge
  // samples, so the transfer is taken at that edge.
  task automatic wait_for(int port, string what);
    int ticks = 0;
    while (port_value(early_out, port) !== 32'd1) begin
      tick();
      ticks++;
      if (ticks > HANDSHAKE_TICKS) begin
        response_error($sformatf("no %s within %0d scan_clk cycles", what, HANDSHAKE_TICKS));
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
      input logic [1:0] expected_response);
    early.axil_awaddr = address;
    early.axil_wdata = data;
    early.axil_wstrb = strobe;
    early.axil_awvalid = 1'b1;
    early.axil_wvalid = 1'b1;
    wait_for(AWREADY, $sformatf("axil_awready for the write to %h", address));
    tick();
    early.axil_awvalid = 1'b0;
    early.axil_wvalid = 1'b0;
    early.axil_bready = 1'b1;
    wait_for(BVALID, $sformatf("axil_bvalid for the write to %h", address));
    if (early_out.axil_bresp !== expected_response) begin
      response_error($sformatf("write to %h answered %b, expected %b", address, early_out.axil_bresp,
        expected_response));
    end
    tick();
    early.axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
      input logic [1:0] expected_response = OKAY);
    early.axil_araddr = address;
    early.axil_arvalid = 1'b1;
    wait_for(ARREADY, $sformatf("axil_arready for the read of %h", address));
    tick();
    early.axil_arvalid = 1'b0;
    early.axil_rready = 1'b1;
    wait_for(RVALID, $sformatf("axil_rvalid for the read of %h", address));
    data = early_out.axil_rdata;
    if (early_out.axil_rresp !== expected_response) begin
      response_error($sformatf("read of %h answered %b, expected %b", address, early_out.axil_rresp,
        expected_response));
    end
    tick();
    early.axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      response_error($sformatf("register %h read %h, expected %h", address, data, expected));
    end else begin
      $display("scan clock: register %h read back %h", address, data);
    end
  endtask

  // Samples on every cycle of the capture phase
  task automatic drive_samples();
    logic [15:0] state = 16'hACE1;
    while (!finished) begin
      tick();
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      early.smp_valid = 1'b1;
      early.smp_i = state[7:0];
      early.smp_q = state[15:8];
    end
    early.smp_valid = 1'b0;
  endtask

  // Take readout words with rd_ready low one cycle in four
  task automatic read_stream();
    int ticks = 0;
    int words = 0;
    logic nonzero = 1'b0;
    while (!finished) begin
      tick();
      ticks++;
      early.rd_ready = (ticks % 4) != 3;
      if (early.rd_ready && early_out.rd_valid === 1'b1) begin
        if (early_out.rd_abort === 1'b1) begin
          aborts++;
          if (early_out.rd_data !== 32'd0 || early_out.rd_last !== 1'b1) begin
            response_error($sformatf("abort word %h with rd_last %b", early_out.rd_data, early_out.rd_last));
          end
          if (words != 0) begin
            response_error($sformatf("frame cut by an abort word after %0d words", words));
          end
          words = 0;
        end else begin
          if ($isunknown({early_out.rd_data, early_out.rd_last})) begin
            response_error($sformatf("readout word %0d is %h with rd_last %b", words, early_out.rd_data,
              early_out.rd_last));
          end
          if (words == 0 && early_out.rd_data[15:4] !== 12'(frames)) begin
            response_error($sformatf("frame header %h has sequence %0d, expected %0d", early_out.rd_data,
              early_out.rd_data[15:4], frames));
          end
          if (words > 0 && early_out.rd_data !== 32'd0) begin
            nonzero = 1'b1;
          end
          words++;
          if (early_out.rd_last === 1'b1) begin
            if (words != FRAME_WORDS) begin
              response_error($sformatf("frame of %0d words, expected %0d", words, FRAME_WORDS));
            end
            if (!nonzero) begin
              response_error("frame with every bin zero");
            end
            frames++;
            $display("scan clock: frame %0d read out, %0d words", frames, words);
            words = 0;
            nonzero = 1'b0;
          end
        end
      end
    end
    early.rd_ready = 1'b0;
  endtask

  // Wait for a condition on the first core for at most a number of cycles
  task automatic wait_ticks_for(int port, int limit, string what);
    int ticks = 0;
    while (port_value(early_out, port) !== 32'd1 && ticks < limit) begin
      tick();
      ticks++;
    end
    if (port_value(early_out, port) !== 32'd1) begin
      response_error($sformatf("no %s within %0d scan_clk cycles", what, limit));
    end else begin
      $display("scan clock: %s after %0d scan_clk cycles", what, ticks);
    end
  endtask

  // Registers, a load, the source change that ends the first integration and
  // the frame interrupt
  task automatic exercise_registers();
    logic [31:0] data;
    logic        frame_done;
    int          ticks;

    expect_read(REG_ID, ID_VALUE);
    axi_write(REG_SPECTRA, 32'd2, 4'hF, OKAY);
    expect_read(REG_SPECTRA, 32'd2);
    axi_write(REG_OFFSET, 32'h1234_5678, 4'hF, OKAY);
    axi_write(REG_OFFSET, 32'hA5A5_A5A5, 4'b0101, OKAY);
    expect_read(REG_OFFSET, 32'h12A5_56A5);

    // Clear the offset again before the load, since an offset of 4,773 bins
    // would move every bin out of the spectrum
    axi_write(REG_OFFSET, 32'd0, 4'hF, OKAY);
    axi_write(REG_IRQ_ENABLE, 32'h9, 4'hF, OKAY);
    expect_read(REG_IRQ_ENABLE, 32'h9);
    axi_write(REG_UNMAPPED, 32'hFFFF_FFFF, 4'hF, SLVERR);
    axi_read(REG_UNMAPPED, data, SLVERR);

    // Request a load, which clk_core takes at the next spectrum boundary
    axi_write(REG_LOAD, 32'd1, 4'hF, OKAY);
    expect_read(REG_LOAD, 32'd1);
    ticks = 0;
    do begin
      axi_read(REG_LOAD, data);
      ticks += 8;
    end while (data === 32'd1 && ticks < LOAD_TICKS);
    if (data !== 32'd0) begin
      response_error($sformatf("LOAD reads %h after %0d scan_clk cycles, expected the load taken", data, ticks));
    end else begin
      $display("scan clock: load taken");
    end
    axi_read(REG_IRQ_STATUS, data);
    if (data !== 32'h8) begin
      response_error($sformatf("IRQ_STATUS reads %h after the load, expected 00000008", data));
    end
    if (early_out.irq !== 1'b1) begin
      response_error("irq low after the load");
    end
    axi_write(REG_IRQ_STATUS, 32'h8, 4'hF, OKAY);
    repeat (2) tick();
    if (early_out.irq !== 1'b0) begin
      response_error("irq still high after the load bit was cleared");
    end
    axi_read(REG_LOAD_SPECTRUM, data);
    if ($isunknown(data)) begin
      response_error($sformatf("LOAD_SPECTRUM reads %h", data));
    end

    // Change to the strobe source, so that the next boundary ends the integration
    ticks = 0;
    while (ticks < SOURCE_AFTER_TICKS) begin
      tick();
      ticks++;
    end
    axi_write(REG_CONTROL, 32'd1, 4'hF, OKAY);
    expect_read(REG_CONTROL, 32'd1);
    tick();
    early.integ_strobe = 1'b1;
    tick();
    early.integ_strobe = 1'b0;
    wait_ticks_for(IRQ, FRAME_TICKS, "frame interrupt");
    axi_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b1) begin
      response_error($sformatf("IRQ_STATUS reads %h after the dump, expected bit 0 set", data));
    end
    axi_write(REG_IRQ_STATUS, 32'hF, 4'hF, OKAY);

    // Read the first frame out
    ticks = 0;
    while (frames == 0 && ticks < FRAME_TICKS) begin
      tick();
      ticks++;
    end
    if (frames == 0) begin
      response_error($sformatf("no whole frame within %0d scan_clk cycles", FRAME_TICKS));
    end
    axi_read(REG_SPECTRUM, data);
    if ($isunknown(data) || data == 32'd0) begin
      response_error($sformatf("SPECTRUM reads %h", data));
    end else begin
      $display("scan clock: %0d spectra reached the back end", data);
    end
  endtask

  initial begin
    // Reset in functional mode, since test mode holds every synchronized reset released
    $display("scan clock: resets asserted in functional mode for %0d clk_cfg cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    #1.7ns;
    rst_n = 1'b1;
    repeat (SWEEP_CYCLES) @(posedge clk_core);

    // Enter capture mode while scan_clk is low, so that no clock edge is made
    @(negedge scan_clk);
    #(DRIVE_DELAY * 1ps);
    test_mode = 1'b1;
    checking = 1'b1;
    $display("scan clock: test_mode high at %0t, scan_en low, the functional clocks still running", $time);

    fork
      drive_samples();
      read_stream();
      begin
        repeat (4) tick();
        exercise_registers();
        repeat (8) tick();
        finished = 1'b1;
      end
    join

    repeat (4) tick();
    checking = 1'b0;
    if (aborts != 1) begin
      response_error($sformatf("%0d abort words, expected the one after the reset", aborts));
    end
    $display("scan clock: output changes of the first core by port:");
    for (int port = 0; port < PORTS; port++) begin
      $display("scan clock:   %s %0d", PORT_NAMES[port], changes[port]);
    end
    $display("scan clock: %0d comparisons of the two cores, %0d frames", phase_checks, frames);
    if (window_errors + phase_errors + response_errors == 0) begin
      $display("SCAN CLOCK PASS");
      $finish;
    end else begin
      $display("SCAN CLOCK FAIL: %0d output changes off the scan_clk rising edge, %0d differences between the input phases, %0d wrong or missing responses",
        window_errors, phase_errors, response_errors);
      $fatal(1);
    end
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("SCAN CLOCK FAIL: watchdog");
    $fatal(1);
  end

endmodule
