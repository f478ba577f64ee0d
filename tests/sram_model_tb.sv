// SRAM model testbench

`timescale 1ns / 1ps

module sram_model_tb;

  localparam int MACROS = 2;
  localparam logic [31:0] UNKNOWN = {32{1'bx}};

  // Clocks: either port may run late, and port 0 may be gated
  logic base_clock = 1'b0;
  logic late_clock;
  logic clk0_enable = 1'b1;
  logic clk0_enable_latch;
  logic clk0_late = 1'b0;
  logic clk1_late = 1'b0;
  logic clk0;
  logic clk1;

  always #5 base_clock = ~base_clock;

  assign #0.3 late_clock = base_clock;

  always_latch begin
    if (!base_clock) begin
      clk0_enable_latch = clk0_enable;
    end
  end

  assign clk0 = (clk0_late ? late_clock : base_clock) && clk0_enable_latch;
  assign clk1 = clk1_late ? late_clock : base_clock;

  // Macro pins, driven alike for both macros
  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0 = 4'h0;
  logic [8:0]  addr0 = '0;
  logic [31:0] din0 = '0;
  logic        csb1 = 1'b1;
  logic [8:0]  addr1 = '0;
  logic [31:0] dout0 [MACROS];
  logic [31:0] dout1 [MACROS];

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram_512 (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0[0]),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1[0])
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram_256 (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0[7:0]),
    .din0   (din0),
    .dout0  (dout0[1]),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1[7:0]),
    .dout1  (dout1[1])
  );

  // Capture registers on the rising edge after each read
  logic [31:0] capture0 [MACROS];
  logic [31:0] capture1 [MACROS];

  always @(posedge clk0) begin
    capture0 <= dout0;
  end

  always @(posedge clk1) begin
    capture1 <= dout1;
  end

  // Expected contents of each macro; written tracks known words
  logic [31:0] expected_memory [MACROS][512];
  bit          written [MACROS][512];

  int  checks = 0;
  int  failures = 0;
  int  unknown_skipped = 0;
  bit  two_state = 1'b0;
  logic probe;

  function automatic int word_of(int macro, int address);
    return macro == 0 ? address % 512 : address % 256;
  endfunction

  function automatic string macro_name(int macro);
    return macro == 0 ? "512x32" : "256x32";
  endfunction

  // Compare one word; an unknown expectation needs four states
  task automatic check_word(string what, int macro, logic [31:0] actual, logic [31:0] expected, bit unknown);
    if (unknown) begin
      if (two_state) begin
        unknown_skipped++;
        return;
      end
      checks++;
      if (actual !== UNKNOWN) begin
        failures++;
        $display("FAIL %0t %s %s: got %h, expected all x", $time, macro_name(macro), what, actual);
      end
      return;
    end
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %0t %s %s: got %h, expected %h", $time, macro_name(macro), what, actual, expected);
    end
  endtask

  function automatic logic [31:0] merge_bytes(logic [31:0] old_word, logic [31:0] new_word, logic [3:0] mask);
    logic [31:0] result;
    result = old_word;
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) begin
        result[8 * i +: 8] = new_word[8 * i +: 8];
      end
    end
    return result;
  endfunction

  // Expected read data of each port for the cycle being run, and for the one before
  logic [31:0] read0_expected [MACROS];
  logic [31:0] read1_expected [MACROS];
  bit          read0_unknown [MACROS];
  bit          read1_unknown [MACROS];
  logic [31:0] last0_expected [MACROS];
  logic [31:0] last1_expected [MACROS];
  bit          last0_unknown [MACROS];
  bit          last1_unknown [MACROS];
  bit          last0_valid = 1'b0;
  bit          last1_valid = 1'b0;

  // Run one cycle: port 0 writes (mask), reads or rests; port 1 reads or rests.
  // The data of the cycle before is checked at the capture registers, and this
  // cycle's data must hold over the rising edge and change after the falling edge.
  task automatic cycle(bit write0, bit read0, int address0, logic [31:0] data0, logic [3:0] mask0,
                       bit read1, int address1, bit collide_expected = 1'b0);
    logic [31:0] before0 [MACROS];
    logic [31:0] before1 [MACROS];
    csb0 = !(write0 || read0);
    web0 = !write0;
    wmask0 = mask0;
    addr0 = 9'(address0);
    din0 = data0;
    csb1 = !read1;
    addr1 = 9'(address1);

    for (int m = 0; m < MACROS; m++) begin
      int word0 = word_of(m, address0);
      int word1 = word_of(m, address1);
      read0_unknown[m] = !read0 || !written[m][word0];
      read0_expected[m] = expected_memory[m][word0];
      read1_unknown[m] = !read1 || !written[m][word1] || (write0 && word0 == word1);
      read1_expected[m] = expected_memory[m][word1];
      if (read1 && write0 && word0 == word1 && !collide_expected) begin
        $fatal(1, "testbench: unplanned collision at word %0d", word1);
      end
    end

    @(posedge base_clock);
    #2;
    for (int m = 0; m < MACROS; m++) begin
      if (last0_valid) begin
        check_word("port 0 capture", m, capture0[m], last0_expected[m], last0_unknown[m]);
      end
      if (last1_valid) begin
        check_word("port 1 capture", m, capture1[m], last1_expected[m], last1_unknown[m]);
      end
      before0[m] = dout0[m];
      before1[m] = dout1[m];
    end

    // Commit the write at the falling edge of this cycle
    if (write0) begin
      for (int m = 0; m < MACROS; m++) begin
        int word0 = word_of(m, address0);
        logic [31:0] old_word = written[m][word0] ? expected_memory[m][word0] : 32'h0;
        if (!written[m][word0] && mask0 != 4'hF) begin
          $fatal(1, "testbench: masked write to a word never written");
        end
        expected_memory[m][word0] = merge_bytes(old_word, data0, mask0);
        written[m][word0] = 1'b1;
      end
    end

    @(negedge base_clock);
    #2;
    for (int m = 0; m < MACROS; m++) begin
      if (clk0_enable) begin
        check_word("port 0 data", m, dout0[m], read0_expected[m], read0_unknown[m]);
      end
      check_word("port 1 data", m, dout1[m], read1_expected[m], read1_unknown[m]);
      if (last1_valid && !last1_unknown[m]) begin
        check_word("port 1 held over the rising edge", m, before1[m], last1_expected[m], 1'b0);
      end
      if (last0_valid && !last0_unknown[m]) begin
        check_word("port 0 held over the rising edge", m, before0[m], last0_expected[m], 1'b0);
      end
      last0_expected[m] = read0_expected[m];
      last1_expected[m] = read1_expected[m];
      last0_unknown[m] = read0_unknown[m];
      last1_unknown[m] = read1_unknown[m];
    end
    last0_valid = clk0_enable;
    last1_valid = 1'b1;
  endtask

  task automatic write_word(int address, logic [31:0] data, logic [3:0] mask = 4'hF);
    cycle(1'b1, 1'b0, address, data, mask, 1'b0, 0);
  endtask

  task automatic read_port1(int address);
    cycle(1'b0, 1'b0, 0, 32'h0, 4'h0, 1'b1, address);
  endtask

  task automatic read_port0(int address);
    cycle(1'b0, 1'b1, address, 32'h0, 4'h0, 1'b0, 0);
  endtask

  task automatic idle();
    cycle(1'b0, 1'b0, 0, 32'h0, 4'h0, 1'b0, 0);
  endtask

  task automatic report(string step);
    $display("sram_model_tb: %s done, %0d checks, %0d failures", step, checks, failures);
  endtask

  int addresses [8] = '{0, 1, 37, 128, 255, 256, 300, 511};

  initial begin
    two_state = $test$plusargs("two_state");
    probe = 1'bx;
    #1;
    if (!two_state && !$isunknown(probe)) begin
      $fatal(1, "sram_model_tb: the simulator has two states; run with +two_state");
    end
    if (two_state) begin
      $display("sram_model_tb: two-state run, checks of unknown values are counted and not run");
    end

    repeat (2) idle();

    // Unwritten words read unknown
    read_port1(5);
    read_port0(6);
    report("unwritten words");

    // Write whole words, then read them back on both ports
    foreach (addresses[i]) begin
      write_word(addresses[i], 32'hA5000000 | (addresses[i] * 32'h00010203));
    end
    foreach (addresses[i]) begin
      read_port1(addresses[i]);
    end
    foreach (addresses[i]) begin
      read_port0(addresses[i]);
    end
    report("write and read");

    // Write every byte mask over a known word
    for (int mask = 0; mask < 16; mask++) begin
      write_word(64 + mask, 32'hFFFFFFFF);
      write_word(64 + mask, 32'h11223344 + mask, 4'(mask));
    end
    for (int mask = 0; mask < 16; mask++) begin
      read_port1(64 + mask);
    end
    report("byte masks");

    // Write one word while port 1 reads another, then read the new word at once
    cycle(1'b1, 1'b0, 90, 32'hCAFE0090, 4'hF, 1'b1, 37);
    cycle(1'b1, 1'b0, 91, 32'hCAFE0091, 4'hF, 1'b1, 90);
    read_port1(91);
    report("write beside read");

    // A read that meets a write to its word is unknown, and the write lands
    cycle(1'b1, 1'b0, 37, 32'h0BAD0037, 4'hF, 1'b1, 37, 1'b1);
    read_port1(37);
    cycle(1'b1, 1'b0, 300, 32'h0BAD0300, 4'h3, 1'b1, 300, 1'b1);
    read_port1(300);
    report("read meeting a write");

    // Port 1 deselected: data holds over the rising edge, then follows the kit (unknown)
    read_port1(1);
    idle();
    idle();
    read_port1(128);
    read_port1(1);
    report("port 1 deselected");

    // A stopped port 0 clock leaves no pending write behind
    write_word(200, 32'h00C0FFEE);
    clk0_enable = 1'b0;
    read_port1(200);
    read_port1(200);
    read_port1(255);
    clk0_enable = 1'b1;
    read_port1(200);
    report("stopped port 0 clock");

    // Skewed clocks: port 0 late, then early
    clk0_late = 1'b1;
    cycle(1'b1, 1'b0, 210, 32'h5EE00210, 4'hF, 1'b1, 210, 1'b1);
    cycle(1'b1, 1'b0, 211, 32'h5EE00211, 4'hF, 1'b1, 210);
    read_port1(211);
    clk0_late = 1'b0;
    clk1_late = 1'b1;
    cycle(1'b1, 1'b0, 212, 32'h5EE00212, 4'hF, 1'b1, 212, 1'b1);
    cycle(1'b1, 1'b0, 213, 32'h5EE00213, 4'hF, 1'b1, 212);
    read_port1(213);
    clk1_late = 1'b0;
    idle();
    report("skewed clocks");

    if (failures != 0 || checks == 0) begin
      $fatal(1, "sram_model_tb: FAIL, %0d of %0d checks failed", failures, checks);
    end
    if (two_state) begin
      $display("sram_model_tb: PASS, %0d checks, %0d checks of unknown values not run in two states", checks, unknown_skipped);
    end else begin
      $display("sram_model_tb: PASS, %0d checks", checks);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $fatal(1, "sram_model_tb: watchdog");
  end

endmodule
