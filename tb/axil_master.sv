// AXI4-Lite master and protocol checker

module axil_master
  import spadebill_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  output logic [11:0] axil_awaddr,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  input  logic [1:0]  axil_bresp,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  output logic [11:0] axil_araddr,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic        irq
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 400;

  bit random_delays = 1'b1;
  bit checking = 1'b0;

  // Edge counts; clk_cfg rises on the odd clk_core edges
  longint core_edges = 0;
  longint release_edges = 0;

  // clk_core edges that accepted the last write and read, and the idle acceptance latency
  longint write_edge = 0;
  longint read_edge = 0;
  int write_latency = 0;
  int read_latency = 0;

  // Protocol state
  int writes_open = 0;
  int reads_open = 0;
  bit write_response_held = 1'b0;
  bit read_response_held = 1'b0;
  bit [1:0] held_bresp = '0;
  bit [33:0] held_read = '0;

  bench_random random = new(32'hA11C_0002);

  initial begin
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  end

  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  always @(posedge clk_cfg or negedge rst_cfg_n)
    if (!rst_cfg_n)
      release_edges <= 0;
    else
      release_edges <= release_edges + 1;

  // Wait for the point half a clk_core period before the next clk_cfg edge
  task automatic tick();
    do
      @(negedge clk_core);
    while (clk_cfg !== 1'b0);
  endtask

  // Write one register; the address and data come in either order after random delays
  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                       output bit [1:0] response, input bit immediate = 1'b0);
    int address_delay;
    int data_delay;
    int response_delay;
    bit early_ready;
    int cycle;

    address_delay = random_delays ? random.range(0, 3) : 0;
    data_delay = random_delays ? random.range(0, 3) : 0;
    response_delay = random_delays ? random.range(0, 2) : 0;
    early_ready = random_delays && random.chance(30);

    // Present address and data
    if (!immediate)
      tick();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_bready = early_ready;
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      axil_awvalid = cycle >= address_delay;
      axil_wvalid = cycle >= data_delay;
      #1ns;
      if (axil_awvalid && axil_wvalid && axil_awready === 1'b1 && axil_wready === 1'b1)
        break;
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("write to %03h not accepted", address));
    end
    write_edge = core_edges + 1;
    if (!random_delays)
      write_latency = cycle;

    // Take the response, which rises in the next cycle
    for (cycle = 0; ; cycle++) begin
      tick();
      if (cycle == 0) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_awaddr = random.next();
        axil_wdata = random.next();
        axil_wstrb = random.next();
      end
      axil_bready = early_ready || cycle >= response_delay;
      #1ns;
      if (cycle == 0 && axil_bvalid !== 1'b1)
        bench_fail($sformatf("bvalid did not rise in the cycle after the write to %03h was accepted", address));
      if (axil_bvalid === 1'b1 && axil_bready) begin
        response = axil_bresp;
        break;
      end
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("no response to the write to %03h", address));
    end
  endtask

  // Read one register after random delays
  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                      input bit immediate = 1'b0);
    int address_delay;
    int response_delay;
    bit early_ready;
    int cycle;

    address_delay = random_delays ? random.range(0, 3) : 0;
    response_delay = random_delays ? random.range(0, 2) : 0;
    early_ready = random_delays && random.chance(30);

    // Present the address
    if (!immediate)
      tick();
    axil_araddr = address;
    axil_rready = early_ready;
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      axil_arvalid = cycle >= address_delay;
      #1ns;
      if (axil_arvalid && axil_arready === 1'b1)
        break;
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("read of %03h not accepted", address));
    end
    read_edge = core_edges + 1;
    if (!random_delays)
      read_latency = cycle;

    // Take the data, which come in the next cycle
    for (cycle = 0; ; cycle++) begin
      tick();
      if (cycle == 0) begin
        axil_arvalid = 1'b0;
        axil_araddr = random.next();
      end
      axil_rready = early_ready || cycle >= response_delay;
      #1ns;
      if (cycle == 0 && axil_rvalid !== 1'b1)
        bench_fail($sformatf("rvalid did not rise in the cycle after the read of %03h was accepted", address));
      if (axil_rvalid === 1'b1 && axil_rready) begin
        data = axil_rdata;
        response = axil_rresp;
        break;
      end
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("no data for the read of %03h", address));
    end
  endtask

  // Write twice, holding bready low for a while so that the second write meets a waiting response
  task automatic write_behind_response(input bit [11:0] first_address, input bit [31:0] first_data,
                                       input bit [11:0] second_address, input bit [31:0] second_data,
                                       input int hold_cycles, output bit [1:0] first_response,
                                       output bit [1:0] second_response);
    int cycle;

    // First write, accepted at once
    tick();
    axil_awaddr = first_address;
    axil_wdata = first_data;
    axil_wstrb = 4'hF;
    axil_bready = 1'b0;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      #1ns;
      if (axil_awready === 1'b1 && axil_wready === 1'b1)
        break;
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("write to %03h not accepted", first_address));
    end

    // Second write presented while bready stays low
    tick();
    axil_awaddr = second_address;
    axil_wdata = second_data;
    for (cycle = 0; cycle < hold_cycles; cycle++) begin
      if (cycle > 0)
        tick();
      #1ns;
      if (axil_bvalid !== 1'b1)
        bench_fail("write response dropped while bready was 0");
      if (axil_awready === 1'b1 || axil_wready === 1'b1)
        bench_fail("second write accepted while the first response waited");
    end
    first_response = axil_bresp;

    // Take the first response, then the second write and its response
    tick();
    axil_bready = 1'b1;
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      #1ns;
      if (axil_awready === 1'b1 && axil_wready === 1'b1)
        break;
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("write to %03h not accepted after the first response", second_address));
    end
    write_edge = core_edges + 1;
    tick();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      #1ns;
      if (axil_bvalid === 1'b1) begin
        second_response = axil_bresp;
        break;
      end
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("no response to the write to %03h", second_address));
    end
  endtask

  // Read twice, holding rready low for a while so that the second read meets waiting data
  task automatic read_behind_data(input bit [11:0] first_address, input bit [11:0] second_address,
                                  input int hold_cycles, output bit [31:0] first_data,
                                  output bit [31:0] second_data);
    int cycle;

    // First read, accepted at once
    tick();
    axil_araddr = first_address;
    axil_rready = 1'b0;
    axil_arvalid = 1'b1;
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      #1ns;
      if (axil_arready === 1'b1)
        break;
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("read of %03h not accepted", first_address));
    end

    // Second read presented while rready stays low
    tick();
    axil_araddr = second_address;
    for (cycle = 0; cycle < hold_cycles; cycle++) begin
      if (cycle > 0)
        tick();
      #1ns;
      if (axil_rvalid !== 1'b1)
        bench_fail("read data dropped while rready was 0");
      if (axil_arready === 1'b1)
        bench_fail("second read accepted while the first data waited");
    end
    first_data = axil_rdata;

    // Take the first data, then the second read and its data
    tick();
    axil_rready = 1'b1;
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      #1ns;
      if (axil_arready === 1'b1)
        break;
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("read of %03h not accepted after the first data", second_address));
    end
    read_edge = core_edges + 1;
    tick();
    axil_arvalid = 1'b0;
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      #1ns;
      if (axil_rvalid === 1'b1) begin
        second_data = axil_rdata;
        break;
      end
      if (cycle > TIMEOUT_CYCLES)
        bench_fail($sformatf("no data for the read of %03h", second_address));
    end
  endtask

  // Write so that the slave, idle, accepts at a given clk_core edge
  task automatic write_at(input bit [11:0] address, input bit [31:0] data, input longint target,
                          output longint accepted);
    bit [1:0] response;
    bit saved;

    saved = random_delays;
    random_delays = 1'b0;
    if (target % 2 == 0)
      target++;
    tick();
    while (core_edges + 1 + 2 * write_latency < target)
      tick();
    write(address, data, 4'hF, response, 1'b1);
    accepted = write_edge;
    random_delays = saved;
    if (response != 2'b00)
      bench_fail($sformatf("write to %03h gave response %0d", address, response));
  endtask

  // Read so that the slave, idle, accepts at a given clk_core edge
  task automatic read_at(input bit [11:0] address, input longint target, output bit [31:0] data,
                         output longint accepted);
    bit [1:0] response;
    bit saved;

    saved = random_delays;
    random_delays = 1'b0;
    if (target % 2 == 0)
      target++;
    tick();
    while (core_edges + 1 + 2 * read_latency < target)
      tick();
    read(address, data, response, 1'b1);
    accepted = read_edge;
    random_delays = saved;
    if (response != 2'b00)
      bench_fail($sformatf("read of %03h gave response %0d", address, response));
  endtask

  // Check the slave before every clk_cfg edge
  always @(negedge clk_core) begin : protocol
    bit in_reset;

    if (clk_cfg === 1'b0) begin
      #1ns;
      in_reset = rst_cfg_n !== 1'b1 || release_edges < 2;
      if (!checking) begin
        write_response_held = 1'b0;
        read_response_held = 1'b0;
      end else if (in_reset) begin
        if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0)
          bench_fail($sformatf("AXI outputs awready %b wready %b arready %b bvalid %b rvalid %b while clk_cfg is in reset",
                               axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
        writes_open = 0;
        reads_open = 0;
        write_response_held = 1'b0;
        read_response_held = 1'b0;
      end else begin
        if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq}))
          bench_fail("an AXI ready, response valid or irq is unknown");
        if (axil_awready !== axil_wready)
          bench_fail("awready and wready differ");
        if (axil_awready && !(axil_awvalid && axil_wvalid))
          bench_fail("awready without both awvalid and wvalid");
        if (axil_awready && axil_bvalid)
          bench_fail("write accepted while a write response waits");
        if (axil_arready && !axil_arvalid)
          bench_fail("arready without arvalid");
        if (axil_arready && axil_rvalid)
          bench_fail("read accepted while read data wait");

        // Responses hold until taken
        if (write_response_held && (axil_bvalid !== 1'b1 || axil_bresp !== held_bresp))
          bench_fail("write response changed before bready");
        if (read_response_held && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== held_read))
          bench_fail("read data changed before rready");
        if (axil_bvalid && writes_open == 0)
          bench_fail("bvalid without an accepted write");
        if (axil_rvalid && reads_open == 0)
          bench_fail("rvalid without an accepted read");
        if (axil_rvalid && $isunknown({axil_rresp, axil_rdata}))
          bench_fail("read data unknown while rvalid is 1");

        // Count transfers at the coming edge
        if (axil_bvalid && axil_bready)
          writes_open--;
        if (axil_rvalid && axil_rready)
          reads_open--;
        if (axil_awready && axil_awvalid && axil_wvalid)
          writes_open++;
        if (axil_arready && axil_arvalid)
          reads_open++;
        write_response_held = axil_bvalid && !axil_bready;
        held_bresp = axil_bresp;
        read_response_held = axil_rvalid && !axil_rready;
        held_read = {axil_rresp, axil_rdata};
      end
    end
  end

endmodule
