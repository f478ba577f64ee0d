// Lock-step testbench of two cores

// Reference core and the names in messages
// The script sets them for a pair other than release 1.2 and the revision.
`ifndef LOCKSTEP_REFERENCE
`define LOCKSTEP_REFERENCE spadebill_release_1_2
`endif
`ifndef LOCKSTEP_REFERENCE_NAME
`define LOCKSTEP_REFERENCE_NAME "release 1.2"
`endif
`ifndef LOCKSTEP_SECOND_NAME
`define LOCKSTEP_SECOND_NAME "revision"
`endif

module lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONTROL       = 12'h004;
  localparam bit [11:0] REG_SPECTRA       = 12'h008;
  localparam bit [11:0] REG_SCALE         = 12'h00C;
  localparam bit [11:0] REG_OFFSET        = 12'h010;
  localparam bit [11:0] REG_SLOPE         = 12'h014;
  localparam bit [11:0] REG_OFFSET_RATE   = 12'h018;
  localparam bit [11:0] REG_SLOPE_RATE    = 12'h01C;
  localparam bit [11:0] REG_LOAD          = 12'h020;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h040;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h044;
  localparam int REGISTERS = 18;

  // Clock timing of the bench, in ps
  localparam longint CORE_PERIOD_PS = 11111;
  localparam longint CORE_LOW_PS = 5555;
  localparam longint CORE_HIGH_PS = CORE_PERIOD_PS - CORE_LOW_PS;
  localparam longint READOUT_PERIOD_PS = 16000;
  localparam longint READOUT_PHASE_PS = 3217;
  localparam longint EDGE_GUARD_PS = 50;

  // Xorshift generator, one for each stimulus process
  class lockstep_random;
    bit [63:0] state;

    function new(bit [31:0] seed, bit [31:0] stream);
      state = {seed ^ 32'h9E37_79B9, stream ^ 32'h7F4A_7C15};
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Run settings
  int unsigned seed = 1;
  longint cycles = 200_000;
  longint report_every = 0;
  int reset_every = 20_000;
  int min_frames = -1;
  int min_spectra = -1;
  int min_resets = -1;
  string plant = "";
  longint plant_from = 0;

  // Ports driven into both cores
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_rd = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        rst_rd_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic        integ_strobe = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_rready = 1'b0;
  logic        rd_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // Compared outputs of one core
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
  } port_values;

  localparam int PORTS = 13;

  // Outputs of release 1.2
  logic        release_axil_awready;
  logic        release_axil_wready;
  logic [1:0]  release_axil_bresp;
  logic        release_axil_bvalid;
  logic        release_axil_arready;
  logic [31:0] release_axil_rdata;
  logic [1:0]  release_axil_rresp;
  logic        release_axil_rvalid;
  logic        release_irq;
  logic [31:0] release_rd_data;
  logic        release_rd_last;
  logic        release_rd_abort;
  logic        release_rd_valid;
  logic [7:0]  release_scan_out;

  // Outputs of the revision
  logic        revision_axil_awready;
  logic        revision_axil_wready;
  logic [1:0]  revision_axil_bresp;
  logic        revision_axil_bvalid;
  logic        revision_axil_arready;
  logic [31:0] revision_axil_rdata;
  logic [1:0]  revision_axil_rresp;
  logic        revision_axil_rvalid;
  logic        revision_irq;
  logic [31:0] revision_rd_data;
  logic        revision_rd_last;
  logic        revision_rd_abort;
  logic        revision_rd_valid;
  logic [7:0]  revision_scan_out;

  // Generate clk_core and clk_cfg in one process, so that their rising edges coincide
  initial begin : core_clocks
    forever begin
      #(CORE_LOW_PS * 1ps);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(CORE_HIGH_PS * 1ps);
      clk_core = 1'b0;
    end
  end

  // Start clk_rd at an odd phase, since it is asynchronous to the others
  initial begin : readout_clock
    #(READOUT_PHASE_PS * 1ps);
    forever begin
      clk_rd = 1'b1;
      #(READOUT_PERIOD_PS / 2 * 1ps);
      clk_rd = 1'b0;
      #(READOUT_PERIOD_PS / 2 * 1ps);
    end
  end

  initial begin : shift_clock
    forever
      #20ns scan_clk = !scan_clk;
  end

  `LOCKSTEP_REFERENCE u_release (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_rd       (clk_rd),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_rd_n     (rst_rd_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .integ_strobe (integ_strobe),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (release_axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (release_axil_wready),
    .axil_bresp   (release_axil_bresp),
    .axil_bvalid  (release_axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (release_axil_arready),
    .axil_rdata   (release_axil_rdata),
    .axil_rresp   (release_axil_rresp),
    .axil_rvalid  (release_axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (release_irq),
    .rd_data      (release_rd_data),
    .rd_last      (release_rd_last),
    .rd_abort     (release_rd_abort),
    .rd_valid     (release_rd_valid),
    .rd_ready     (rd_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (release_scan_out)
  );

  spadebill u_revision (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_rd       (clk_rd),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_rd_n     (rst_rd_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .integ_strobe (integ_strobe),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (revision_axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (revision_axil_wready),
    .axil_bresp   (revision_axil_bresp),
    .axil_bvalid  (revision_axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (revision_axil_arready),
    .axil_rdata   (revision_axil_rdata),
    .axil_rresp   (revision_axil_rresp),
    .axil_rvalid  (revision_axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (revision_irq),
    .rd_data      (revision_rd_data),
    .rd_last      (revision_rd_last),
    .rd_abort     (revision_rd_abort),
    .rd_valid     (revision_rd_valid),
    .rd_ready     (rd_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (revision_scan_out)
  );

  // Gather the compared outputs
  // scan_out is left out: the revision's chains hold other registers, so it
  // differs by construction, and it carries nothing in functional mode.
  port_values release_ports;
  port_values revision_ports;

  assign release_ports = {release_axil_awready, release_axil_wready, release_axil_bresp, release_axil_bvalid,
                          release_axil_arready, release_axil_rdata, release_axil_rresp, release_axil_rvalid,
                          release_irq, release_rd_data, release_rd_last, release_rd_abort, release_rd_valid};
  assign revision_ports = {revision_axil_awready, revision_axil_wready, revision_axil_bresp,
                           revision_axil_bvalid, revision_axil_arready, revision_axil_rdata,
                           revision_axil_rresp, revision_axil_rvalid, revision_irq, revision_rd_data,
                           revision_rd_last, revision_rd_abort, revision_rd_valid};

  // Plant a one-cycle delay on one output of the revision
  // The case target uses it to see the comparison fail. The register port
  // is delayed by a clk_cfg cycle and a readout port by a clk_rd cycle.
  port_values cfg_delayed;
  port_values readout_delayed;
  port_values revision_seen;
  bit plant_active = 1'b0;

  always @(posedge clk_cfg)
    cfg_delayed <= revision_ports;

  always @(posedge clk_rd)
    readout_delayed <= revision_ports;

  always @* begin
    revision_seen = revision_ports;
    if (plant_active) begin
      case (plant)
        "axil_awready": revision_seen.axil_awready = cfg_delayed.axil_awready;
        "axil_wready":  revision_seen.axil_wready = cfg_delayed.axil_wready;
        "axil_bresp":   revision_seen.axil_bresp = cfg_delayed.axil_bresp;
        "axil_bvalid":  revision_seen.axil_bvalid = cfg_delayed.axil_bvalid;
        "axil_arready": revision_seen.axil_arready = cfg_delayed.axil_arready;
        "axil_rdata":   revision_seen.axil_rdata = cfg_delayed.axil_rdata;
        "axil_rresp":   revision_seen.axil_rresp = cfg_delayed.axil_rresp;
        "axil_rvalid":  revision_seen.axil_rvalid = cfg_delayed.axil_rvalid;
        "irq":          revision_seen.irq = cfg_delayed.irq;
        "rd_data":      revision_seen.rd_data = readout_delayed.rd_data;
        "rd_last":      revision_seen.rd_last = readout_delayed.rd_last;
        "rd_abort":     revision_seen.rd_abort = readout_delayed.rd_abort;
        "rd_valid":     revision_seen.rd_valid = readout_delayed.rd_valid;
        default: ;
      endcase
    end
  end

  // Edge counts of each clock
  longint core_edges = 0;
  longint cfg_edges = 0;
  longint readout_edges = 0;

  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  always @(posedge clk_cfg)
    cfg_edges <= cfg_edges + 1;

  always @(posedge clk_rd)
    readout_edges <= readout_edges + 1;

  // Recent stimulus events, printed with a difference
  string events[$];

  function automatic void note(string text);
    events.push_back($sformatf("%0.3f ns, clk_core cycle %0d: %s", $realtime, core_edges, text));
    if (events.size() > 12)
      void'(events.pop_front());
  endfunction

  string transfers[$];

  function automatic void note_transfer(string text);
    transfers.push_back($sformatf("%0.3f ns, clk_core cycle %0d: %s", $realtime, core_edges, text));
    if (transfers.size() > 6)
      void'(transfers.pop_front());
  endfunction

  // Activity of each port on the release side
  string port_names[PORTS] = '{"axil_awready", "axil_wready", "axil_bresp", "axil_bvalid", "axil_arready",
                               "axil_rdata", "axil_rresp", "axil_rvalid", "irq", "rd_data", "rd_last",
                               "rd_abort", "rd_valid"};
  int port_widths[PORTS] = '{1, 1, 2, 1, 1, 32, 2, 1, 1, 32, 1, 1, 1};
  logic [31:0] last_value[PORTS];
  bit [31:0] rose[PORTS];
  bit [31:0] fell[PORTS];
  longint changes[PORTS];
  longint comparisons = 0;
  int differences = 0;

  function automatic string show(int width, logic [31:0] value);
    if (width == 1)
      return $sformatf("%b", value[0]);
    if (width == 2)
      return $sformatf("%b", value[1:0]);
    return $sformatf("%h", value);
  endfunction

  // Compare one port, and note its toggles on the release side
  function automatic void compare_port(int index, string clock_name, longint edge_count, logic [31:0] released,
                                       logic [31:0] revised);
    logic [31:0] previous;

    previous = last_value[index];
    for (int bit_index = 0; bit_index < port_widths[index]; bit_index++) begin
      if (previous[bit_index] === 1'b0 && released[bit_index] === 1'b1)
        rose[index][bit_index] = 1'b1;
      if (previous[bit_index] === 1'b1 && released[bit_index] === 1'b0)
        fell[index][bit_index] = 1'b1;
    end
    if (previous !== released)
      changes[index]++;
    last_value[index] = released;

    if (released !== revised) begin
      differences++;
      if (differences == 1) begin
        $display("LOCKSTEP FAIL at %0.3f ns: %s differs at %s edge %0d, seed %0d", $realtime, port_names[index],
                 clock_name, edge_count, seed);
        $display("lockstep: edges before this time: clk_core %0d, clk_cfg %0d, clk_rd %0d", core_edges, cfg_edges,
                 readout_edges);
      end
      $display("lockstep: difference %s at %s edge %0d: %s %s, %s %s", port_names[index], clock_name, edge_count,
               `LOCKSTEP_REFERENCE_NAME, show(port_widths[index], released), `LOCKSTEP_SECOND_NAME,
               show(port_widths[index], revised));
    end
  endfunction

  function automatic void compare_all(string clock_name, longint edge_count);
    port_values released;
    port_values revised;

    released = release_ports;
    revised = revision_seen;
    comparisons++;
    compare_port(0, clock_name, edge_count, 32'(released.axil_awready), 32'(revised.axil_awready));
    compare_port(1, clock_name, edge_count, 32'(released.axil_wready), 32'(revised.axil_wready));
    compare_port(2, clock_name, edge_count, 32'(released.axil_bresp), 32'(revised.axil_bresp));
    compare_port(3, clock_name, edge_count, 32'(released.axil_bvalid), 32'(revised.axil_bvalid));
    compare_port(4, clock_name, edge_count, 32'(released.axil_arready), 32'(revised.axil_arready));
    compare_port(5, clock_name, edge_count, released.axil_rdata, revised.axil_rdata);
    compare_port(6, clock_name, edge_count, 32'(released.axil_rresp), 32'(revised.axil_rresp));
    compare_port(7, clock_name, edge_count, 32'(released.axil_rvalid), 32'(revised.axil_rvalid));
    compare_port(8, clock_name, edge_count, 32'(released.irq), 32'(revised.irq));
    compare_port(9, clock_name, edge_count, released.rd_data, revised.rd_data);
    compare_port(10, clock_name, edge_count, 32'(released.rd_last), 32'(revised.rd_last));
    compare_port(11, clock_name, edge_count, 32'(released.rd_abort), 32'(revised.rd_abort));
    compare_port(12, clock_name, edge_count, 32'(released.rd_valid), 32'(revised.rd_valid));
    if (differences > 0) begin
      $display("lockstep: stimulus events before the difference:");
      foreach (events[e])
        $display("lockstep:   %s", events[e]);
      $display("lockstep: last AXI transfers:");
      foreach (transfers[t])
        $display("lockstep:   %s", transfers[t]);
      $display("LOCKSTEP FAIL: %0d ports differ", differences);
      $error("lock-step difference");
      $finish;
    end
  endfunction

  // Compare at every rising edge of each clock
  // Inputs change only between edges and registers update after the edge,
  // so the values seen here are those that the edge samples. The comparison
  // is in four states: an X or Z on one side against a 0 or 1 on the other is
  // a difference, and the same unknown bit on both sides is not, as before
  // the power-up resets, when both cores hold unknown registers.
  always @(posedge clk_core)
    compare_all("clk_core", core_edges + 1);

  always @(posedge clk_cfg)
    compare_all("clk_cfg", cfg_edges + 1);

  always @(posedge clk_rd)
    compare_all("clk_rd", readout_edges + 1);

  // Exercise counts, from the release side
  longint spectra = 0;
  longint frames = 0;
  longint aborted_frames = 0;
  longint words_taken = 0;
  longint dumps = 0;
  longint overruns = 0;
  longint lost_frames = 0;
  longint loads = 0;
  longint irq_rises = 0;
  longint readout_valid_rises = 0;
  longint core_resets = 0;
  longint cfg_resets = 0;
  longint readout_resets = 0;
  longint writes = 0;
  longint reads = 0;
  longint error_responses = 0;
  longint withdrawn = 0;
  longint samples = 0;
  longint strobes = 0;
  logic previous_frame_toggle;
  logic previous_overrun_toggle;
  logic previous_lost_toggle;
  logic previous_load_done_toggle;
  logic previous_irq;
  logic previous_rd_valid;

  always @(posedge clk_core) begin
    if (u_release.update_valid === 1'b1 && u_release.update_first === 1'b1)
      spectra++;
    if (smp_valid && rst_core_n)
      samples++;
    if (integ_strobe)
      strobes++;
    if (u_release.frame_toggle !== previous_frame_toggle && previous_frame_toggle !== 1'bx
        && u_release.frame_toggle !== 1'bx && u_release.core_rst_n === 1'b1)
      dumps++;
    if (u_release.overrun_toggle !== previous_overrun_toggle && previous_overrun_toggle !== 1'bx
        && u_release.overrun_toggle !== 1'bx && u_release.core_rst_n === 1'b1)
      overruns++;
    if (u_release.lost_toggle !== previous_lost_toggle && previous_lost_toggle !== 1'bx
        && u_release.lost_toggle !== 1'bx && u_release.core_rst_n === 1'b1)
      lost_frames++;
    if (u_release.load_done_toggle !== previous_load_done_toggle && previous_load_done_toggle !== 1'bx
        && u_release.load_done_toggle !== 1'bx && u_release.core_rst_n === 1'b1)
      loads++;
    previous_frame_toggle = u_release.frame_toggle;
    previous_overrun_toggle = u_release.overrun_toggle;
    previous_lost_toggle = u_release.lost_toggle;
    previous_load_done_toggle = u_release.load_done_toggle;
  end

  always @(posedge clk_cfg) begin
    if (release_irq === 1'b1 && previous_irq === 1'b0)
      irq_rises++;
    previous_irq = release_irq;
  end

  // Header flags of the frames, STROBE down to SATURATED
  longint header_flags[4];
  bit header_next = 1'b1;

  always @(posedge clk_rd) begin
    if (rst_rd_n !== 1'b1)
      header_next = 1'b1;
    if (rst_rd_n === 1'b1 && release_rd_valid === 1'b1 && rd_ready) begin
      words_taken++;
      if (header_next && release_rd_abort !== 1'b1)
        for (int flag = 0; flag < 4; flag++)
          if (release_rd_data[flag] === 1'b1)
            header_flags[flag]++;
      header_next = release_rd_last === 1'b1;
      if (release_rd_abort === 1'b1)
        aborted_frames++;
      else if (release_rd_last === 1'b1)
        frames++;
    end
    if (release_rd_valid === 1'b1 && previous_rd_valid === 1'b0)
      readout_valid_rises++;
    previous_rd_valid = release_rd_valid;
  end

`ifdef LOCKSTEP_RANDOM_DELAY_WORDS
  // Start the F3 and F4 words of both cores at random
  // Macro words and flip-flop memory words are not reset, and an unknown on
  // both sides would compare equal, so each side draws its own power-up
  // words. A power-up word that reached a port would then be a difference.
  localparam int F3_WORDS = 128;
  localparam int F4_WORDS = 64;
  localparam int MACRO_WORDS = 256;
  logic [31:0] second_f3_start[F3_WORDS];
  logic [31:0] second_f4_start[F4_WORDS];
  bit delay_words_drawn = 1'b0;

  initial begin : draw_delay_words
    lockstep_random reference_words;
    lockstep_random second_words;
    int unsigned word_seed;

    word_seed = 1;
    void'($value$plusargs("seed=%d", word_seed));
    reference_words = new(word_seed, 5);
    second_words = new(word_seed, 6);
    for (int word = 0; word < MACRO_WORDS; word++) begin
      u_release.u_fft64.u_f3.u_macro.mem[word] = reference_words.next();
      u_release.u_fft64.u_f4.u_macro.mem[word] = reference_words.next();
    end
    foreach (second_f3_start[word])
      second_f3_start[word] = second_words.next();
    foreach (second_f4_start[word])
      second_f4_start[word] = second_words.next();
    delay_words_drawn = 1'b1;
  end

  // Load each flip-flop word by force and release, since it has a writer of its own
  for (genvar word = 0; word < F3_WORDS; word++) begin : g_f3_start
    initial begin
      wait (delay_words_drawn);
      force u_revision.u_fft64.u_f3.g_word[word].word = second_f3_start[word];
      release u_revision.u_fft64.u_f3.g_word[word].word;
    end
  end

  for (genvar word = 0; word < F4_WORDS; word++) begin : g_f4_start
    initial begin
      wait (delay_words_drawn);
      force u_revision.u_fft64.u_f4.g_word[word].word = second_f4_start[word];
      release u_revision.u_fft64.u_f4.g_word[word].word;
    end
  end
`endif

`ifdef LOCKSTEP_FFT_WATCH
  // Watch the fine FFTs inside both cores
  // Their data may differ while out_valid is low after a core reset, which
  // must never reach a port, so those cycles are only counted. out_valid and
  // out_index on every cycle, and the data while out_valid is high, must be
  // equal. The plant f3_word_ports leaves the watch out, so that the upset
  // must reach a port.
  longint fft_valid_outputs = 0;
  longint fft_hidden_differences = 0;

  always @(posedge clk_core) begin
    if (plant != "f3_word_ports"
        && (u_release.u_fft64.out_valid !== u_revision.u_fft64.out_valid
            || u_release.u_fft64.out_index !== u_revision.u_fft64.out_index
            || (u_release.u_fft64.out_valid === 1'b1
                && {u_release.u_fft64.out_re, u_release.u_fft64.out_im}
                   !== {u_revision.u_fft64.out_re, u_revision.u_fft64.out_im}))) begin
      $display("LOCKSTEP FAIL at %0.3f ns: the fine FFT's output differs at clk_core edge %0d, seed %0d", $realtime,
               core_edges + 1, seed);
      $display("lockstep: difference fine FFT: %s valid %b index %0d data %h %h, %s valid %b index %0d data %h %h",
               `LOCKSTEP_REFERENCE_NAME, u_release.u_fft64.out_valid, u_release.u_fft64.out_index,
               u_release.u_fft64.out_re, u_release.u_fft64.out_im, `LOCKSTEP_SECOND_NAME,
               u_revision.u_fft64.out_valid, u_revision.u_fft64.out_index, u_revision.u_fft64.out_re,
               u_revision.u_fft64.out_im);
      $display("lockstep: stimulus events before the difference:");
      foreach (events[e])
        $display("lockstep:   %s", events[e]);
      $error("lock-step difference");
      $finish;
    end
    if (u_release.u_fft64.out_valid === 1'b1)
      fft_valid_outputs++;
    else if ({u_release.u_fft64.out_re, u_release.u_fft64.out_im}
             !== {u_revision.u_fft64.out_re, u_revision.u_fft64.out_im})
      fft_hidden_differences++;
  end

  // Plant an upset of one F3 word in the second core
  // The case target uses it to see the watch fail. Word 5 is inverted once,
  // between edges, at the planted cycle.
  initial begin : plant_f3_upset
    logic [31:0] upset;

    wait ((plant == "f3_word" || plant == "f3_word_ports") && plant_active);
    @(negedge clk_core);
    upset = ~u_revision.u_fft64.u_f3.g_word[5].word;
    force u_revision.u_fft64.u_f3.g_word[5].word = upset;
    release u_revision.u_fft64.u_f3.g_word[5].word;
    $display("lockstep: planted upset of F3 word 5 at clk_core cycle %0d", core_edges);
  end
`endif

  // Times clear of every clock edge
  // An asynchronous input that changed on an edge would meet a race that the
  // two cores may settle in different orders, so resets move only between
  // edges.
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic bit near_edge(longint time_ps);
    longint core_phase;
    longint readout_phase;

    core_phase = time_ps % CORE_PERIOD_PS;
    if (core_phase < EDGE_GUARD_PS || CORE_PERIOD_PS - core_phase < EDGE_GUARD_PS
        || (core_phase > CORE_LOW_PS - EDGE_GUARD_PS && core_phase < CORE_LOW_PS + EDGE_GUARD_PS))
      return 1'b1;
    readout_phase = (time_ps - READOUT_PHASE_PS + READOUT_PERIOD_PS) % (READOUT_PERIOD_PS / 2);
    return readout_phase < EDGE_GUARD_PS || READOUT_PERIOD_PS / 2 - readout_phase < EDGE_GUARD_PS;
  endfunction

  task automatic wait_clear_of_edges(input longint delay_ps);
    #(delay_ps * 1ps);
    while (near_edge(now_ps()))
      #(EDGE_GUARD_PS * 1ps);
  endtask

  // Samples, valid gaps and strobes
  // The stimulus runs in segments, each with its own valid pattern, signal
  // and strobe rate. The first cycles after each core reset have gaps half
  // of the time.
  lockstep_random sample_random;
  int cosine[1024];
  int valid_mode = 0;
  int valid_percent = 100;
  int burst_left = 0;
  bit burst_on = 1'b1;
  int signal_mode = 0;
  int tone_bins[2];
  int tone_amplitudes[2];
  int tone_phases[2];
  int noise_amplitude = 4;
  int strobe_per_mille = 0;
  longint segment_end = 0;
  int release_gaps = 0;

  initial begin : cosine_table
    for (int n = 0; n < 1024; n++)
      cosine[n] = int'($floor(128.0 * $cos(2.0 * 3.141592653589793 * real'(n) / 1024.0) + 0.5));
  end

  function automatic int clip8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic void new_segment();
    int choice;

    choice = sample_random.range(0, 99);
    if (choice < 45)
      valid_mode = 0;
    else if (choice < 70)
      valid_mode = 1;
    else if (choice < 90)
      valid_mode = 2;
    else
      valid_mode = 3;
    valid_percent = (valid_mode == 3) ? sample_random.range(5, 40) : sample_random.range(50, 99);
    choice = sample_random.range(0, 99);
    signal_mode = (choice < 55) ? 0 : (choice < 75) ? 1 : (choice < 90) ? 2 : 3;
    for (int t = 0; t < 2; t++) begin
      tone_bins[t] = sample_random.range(0, 1023);
      tone_amplitudes[t] = sample_random.range(0, 90);
    end
    noise_amplitude = sample_random.range(0, 20);
    choice = sample_random.range(0, 99);
    strobe_per_mille = (choice < 35) ? 0 : (choice < 75) ? sample_random.range(1, 3) : sample_random.range(4, 40);
    segment_end = core_edges + sample_random.range(2_000, 40_000);
    note($sformatf("segment: valid mode %0d at %0d%%, signal %0d, strobes %0d per mille", valid_mode,
                   valid_percent, signal_mode, strobe_per_mille));
  endfunction

  function automatic bit next_valid();
    if (release_gaps > 0) begin
      release_gaps--;
      return sample_random.chance(50);
    end
    case (valid_mode)
      0: return 1'b1;
      1, 3: return sample_random.chance(valid_percent);
      default: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = burst_on ? sample_random.range(1, 400) : sample_random.range(1, 60);
        end
        burst_left--;
        return burst_on;
      end
    endcase
  endfunction

  function automatic void next_sample(output logic [7:0] sample_i, output logic [7:0] sample_q);
    int value_i;
    int value_q;

    case (signal_mode)
      0: begin
        value_i = 0;
        value_q = 0;
        for (int t = 0; t < 2; t++) begin
          value_i += tone_amplitudes[t] * cosine[tone_phases[t]] / 128;
          value_q += tone_amplitudes[t] * cosine[(tone_phases[t] + 768) % 1024] / 128;
          tone_phases[t] = (tone_phases[t] + tone_bins[t]) % 1024;
        end
        value_i += sample_random.range(-noise_amplitude, noise_amplitude);
        value_q += sample_random.range(-noise_amplitude, noise_amplitude);
      end
      1: begin
        value_i = sample_random.range(-128, 127);
        value_q = sample_random.range(-128, 127);
      end
      2: begin
        value_i = sample_random.chance(50) ? 127 : -128;
        value_q = sample_random.chance(50) ? 127 : -128;
      end
      default: begin
        value_i = sample_random.range(-2, 2);
        value_q = sample_random.range(-2, 2);
      end
    endcase
    sample_i = 8'(clip8(value_i));
    sample_q = 8'(clip8(value_q));
  endfunction

  // Drive the sample port half a period before each clk_core edge
  always @(negedge clk_core) begin : drive_samples
    logic [7:0] sample_i;
    logic [7:0] sample_q;

    if (sample_random != null) begin
      if (core_edges >= segment_end)
        new_segment();
      next_sample(sample_i, sample_q);
      smp_valid = next_valid();
      smp_i = sample_i;
      smp_q = sample_q;
      integ_strobe = int'(sample_random.next() % 1000) < strobe_per_mille;
      scan_in = 8'(sample_random.next());
    end
  end

  // Readout receiver
  // rd_ready follows segments too: always ready, random stalls, and long
  // stalls that make the core skip boundaries.
  lockstep_random readout_random;
  int ready_mode = 0;
  int stall_percent = 0;
  longint ready_segment_end = 0;
  int stall_left = 0;

  always @(negedge clk_rd) begin : drive_ready
    int choice;

    if (readout_random != null) begin
      if (readout_edges >= ready_segment_end) begin
        choice = readout_random.range(0, 99);
        ready_mode = (choice < 40) ? 0 : (choice < 75) ? 1 : (choice < 92) ? 2 : 3;
        stall_percent = readout_random.range(2, 60);
        ready_segment_end = readout_edges + readout_random.range(1_000, 30_000);
        note($sformatf("readout: ready mode %0d, stall %0d%%", ready_mode, stall_percent));
      end
      case (ready_mode)
        0: rd_ready = 1'b1;
        1: rd_ready = !readout_random.chance(stall_percent);
        2: begin
          if (stall_left > 0) begin
            stall_left--;
            rd_ready = 1'b0;
          end else begin
            rd_ready = 1'b1;
            if (readout_random.chance(1))
              stall_left = readout_random.range(50, 3_000);
          end
        end
        default: rd_ready = readout_random.chance(5);
      endcase
    end
  end

  // AXI4-Lite master
  // It follows release 1.2's handshakes, which the comparison holds equal to
  // the revision's, and drops a transfer when the register reset cuts it. A
  // few transfers are withdrawn before they are taken, which the protocol
  // forbids, so that the slaves also meet a master that breaks it.
  lockstep_random axi_random;
  bit reconfigure = 1'b1;

  // Wait for the point half a clk_core period before the next clk_cfg edge
  task automatic tick();
    do
      @(negedge clk_core);
    while (clk_cfg !== 1'b0);
  endtask

  function automatic bit cfg_cut();
    return rst_cfg_n !== 1'b1;
  endfunction

  function automatic int short_delay();
    return axi_random.chance(80) ? axi_random.range(0, 3) : axi_random.range(4, 24);
  endfunction

  task automatic idle_bus();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = axi_random.chance(50);
    axil_rready = axi_random.chance(50);
    axil_awaddr = 12'(axi_random.next());
    axil_wdata = axi_random.next();
    axil_wstrb = 4'(axi_random.next());
    axil_araddr = 12'(axi_random.next());
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe);
    int address_delay;
    int data_delay;
    int response_delay;
    bit early_ready;
    int withdraw_at;
    int cycle;

    address_delay = short_delay();
    data_delay = short_delay();
    response_delay = short_delay();
    early_ready = axi_random.chance(30);
    withdraw_at = axi_random.chance(3) ? axi_random.range(0, 6) : -1;
    tick();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_bready = early_ready;

    // Address and data in either order
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      if (cfg_cut()) begin
        idle_bus();
        return;
      end
      if (cycle == withdraw_at) begin
        withdrawn++;
        note_transfer($sformatf("write %03h withdrawn before it was taken", address));
        idle_bus();
        return;
      end
      axil_awvalid = cycle >= address_delay;
      axil_wvalid = cycle >= data_delay;
      #1ns;
      if (axil_awvalid && axil_wvalid && release_axil_awready === 1'b1 && release_axil_wready === 1'b1)
        break;
    end
    writes++;
    note_transfer($sformatf("write %03h data %08h strobe %b", address, data, strobe));

    // Response, with bready after a delay
    for (cycle = 0; ; cycle++) begin
      tick();
      if (cycle == 0) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_awaddr = 12'(axi_random.next());
        axil_wdata = axi_random.next();
        axil_wstrb = 4'(axi_random.next());
      end
      if (cfg_cut()) begin
        idle_bus();
        return;
      end
      axil_bready = early_ready || cycle >= response_delay;
      #1ns;
      if (release_axil_bvalid === 1'b1 && axil_bready) begin
        if (release_axil_bresp !== 2'b00)
          error_responses++;
        note_transfer($sformatf("write %03h response %b", address, release_axil_bresp));
        break;
      end
    end
  endtask

  task automatic axi_read(input bit [11:0] address);
    int address_delay;
    int response_delay;
    bit early_ready;
    int withdraw_at;
    int cycle;

    address_delay = short_delay();
    response_delay = short_delay();
    early_ready = axi_random.chance(30);
    withdraw_at = axi_random.chance(3) ? axi_random.range(0, 6) : -1;
    tick();
    axil_araddr = address;
    axil_rready = early_ready;
    for (cycle = 0; ; cycle++) begin
      if (cycle > 0)
        tick();
      if (cfg_cut()) begin
        idle_bus();
        return;
      end
      if (cycle == withdraw_at) begin
        withdrawn++;
        note_transfer($sformatf("read %03h withdrawn before it was taken", address));
        idle_bus();
        return;
      end
      axil_arvalid = cycle >= address_delay;
      #1ns;
      if (axil_arvalid && release_axil_arready === 1'b1)
        break;
    end
    reads++;
    note_transfer($sformatf("read %03h", address));
    for (cycle = 0; ; cycle++) begin
      tick();
      if (cycle == 0) begin
        axil_arvalid = 1'b0;
        axil_araddr = 12'(axi_random.next());
      end
      if (cfg_cut()) begin
        idle_bus();
        return;
      end
      axil_rready = early_ready || cycle >= response_delay;
      #1ns;
      if (release_axil_rvalid === 1'b1 && axil_rready) begin
        if (release_axil_rresp !== 2'b00)
          error_responses++;
        note_transfer($sformatf("read %03h data %08h response %b", address, release_axil_rdata, release_axil_rresp));
        break;
      end
    end
  endtask

  // Register values that keep integrations short and bins on the band
  function automatic bit [31:0] spectra_value();
    int choice;

    choice = axi_random.range(0, 99);
    if (choice < 75)
      return axi_random.range(0, 5);
    if (choice < 95)
      return axi_random.range(6, 24);
    return axi_random.next();
  endfunction

  function automatic bit [31:0] doppler_value(bit [11:0] address);
    int choice;

    choice = axi_random.range(0, 99);
    if (choice < 10)
      return 0;
    if (choice < 20)
      return axi_random.next();
    case (address)
      REG_OFFSET: return (choice < 60) ? 32'(axi_random.range(-1 << 26, 1 << 26))
                                       : 32'(axi_random.range(-1 << 20, 1 << 20));
      REG_SLOPE: return 32'(axi_random.range(-1 << 25, 1 << 25));
      default: return 32'(axi_random.range(-1 << 12, 1 << 12));
    endcase
  endfunction

  function automatic bit [3:0] random_strobe();
    return axi_random.chance(60) ? 4'hF : 4'(axi_random.next());
  endfunction

  function automatic bit [11:0] unmapped_address();
    if (axi_random.chance(50))
      return 12'(axi_random.range(18, 31) * 4 + axi_random.range(0, 3));
    return 12'(axi_random.range(32, 1023) * 4 + axi_random.range(0, 3));
  endfunction

  // Settings after a register reset, in a random order, sometimes skipped
  task automatic configure();
    int order[6];
    int swap;
    int other;

    order = '{0, 1, 2, 3, 4, 5};
    for (int i = 5; i > 0; i--) begin
      other = axi_random.range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    note("configure the registers");
    foreach (order[i]) begin
      if (cfg_cut())
        return;
      case (order[i])
        0: axi_write(REG_SPECTRA, axi_random.range(2, 4), 4'hF);
        1: axi_write(REG_SCALE, axi_random.chance(50) ? 32'h3FF : 32'(axi_random.next()), 4'hF);
        2: axi_write(REG_CONTROL, axi_random.chance(80) ? 0 : 1, 4'hF);
        3: axi_write(REG_IRQ_ENABLE, axi_random.range(1, 15), 4'hF);
        4: begin
          axi_write(REG_OFFSET, doppler_value(REG_OFFSET), 4'hF);
          axi_write(REG_SLOPE, doppler_value(REG_SLOPE), 4'hF);
          axi_write(REG_OFFSET_RATE, doppler_value(REG_OFFSET_RATE), 4'hF);
          axi_write(REG_SLOPE_RATE, doppler_value(REG_SLOPE_RATE), 4'hF);
        end
        default: axi_write(REG_LOAD, 1, 4'hF);
      endcase
    end
  endtask

  // One random transfer to any register, or to an unmapped address
  task automatic random_transfer();
    int choice;
    bit [11:0] address;

    choice = axi_random.range(0, 99);
    if (choice < 55) begin
      choice = axi_random.range(0, 99);
      if (choice < 10)
        axi_write(REG_CONTROL, axi_random.chance(85) ? 0 : 1, random_strobe());
      else if (choice < 22)
        axi_write(REG_SPECTRA, spectra_value(), random_strobe());
      else if (choice < 28)
        axi_write(REG_SCALE, axi_random.chance(60) ? 32'h3FF : axi_random.next(), random_strobe());
      else if (choice < 48) begin
        address = REG_OFFSET + 12'(4 * axi_random.range(0, 3));
        axi_write(address, doppler_value(address), random_strobe());
      end else if (choice < 60)
        axi_write(REG_LOAD, axi_random.chance(80) ? 1 : axi_random.next(), random_strobe());
      else if (choice < 74)
        axi_write(REG_IRQ_STATUS, axi_random.next(), random_strobe());
      else if (choice < 84)
        axi_write(REG_IRQ_ENABLE, axi_random.next(), random_strobe());
      else if (choice < 94)
        axi_write(12'(4 * axi_random.range(0, REGISTERS - 1)), axi_random.next(), random_strobe());
      else
        axi_write(unmapped_address(), axi_random.next(), random_strobe());
    end else begin
      if (axi_random.chance(94))
        axi_read(12'(4 * axi_random.range(0, REGISTERS - 1) + axi_random.range(0, 3)));
      else
        axi_read(unmapped_address());
    end
  endtask

  task automatic run_axi();
    int gap;

    forever begin
      if (cfg_cut()) begin
        idle_bus();
        while (cfg_cut())
          tick();
        reconfigure = axi_random.chance(85);
        repeat (axi_random.range(0, 6))
          tick();
      end
      if (reconfigure) begin
        reconfigure = 1'b0;
        configure();
      end else begin
        random_transfer();
      end
      gap = axi_random.range(0, 99);
      if (gap < 40)
        gap = 0;
      else if (gap < 85)
        gap = axi_random.range(1, 10);
      else
        gap = axi_random.range(10, 400);
      repeat (gap) begin
        tick();
        if (axi_random.chance(20))
          idle_bus();
      end
    end
  endtask

  // Resets
  // Each event asserts one reset or several, at a random point or at a
  // chosen point of the data path: a gap, a branch of a block, the first
  // bins of a spectrum, a dump or a frame in the readout.
  lockstep_random reset_random;
  localparam int POINTS = 6;
  string point_names[POINTS] = '{"at random", "after a step", "in a gap", "after a first bin", "in a dump",
                                 "in a frame"};
  longint point_counts[POINTS];

  task automatic wait_for_point(output string point);
    int choice;
    int branch;
    longint limit;

    choice = reset_random.range(0, 99);
    limit = core_edges + 20_000;
    if (choice < 30) begin
      point = "at a random time";
      point_counts[0]++;
      return;
    end
    if (choice < 45) begin
      branch = reset_random.range(0, 15);
      point = $sformatf("after a step at branch %0d", branch);
      point_counts[1]++;
      do
        @(posedge clk_core);
      while (!(u_release.u_pfb.sample_valid === 1'b1 && u_release.u_pfb.position[3:0] === 4'(branch))
             && core_edges < limit);
      return;
    end
    if (choice < 55) begin
      point = "in a gap of smp_valid";
      point_counts[2]++;
      do
        @(posedge clk_core);
      while (smp_valid !== 1'b0 && core_edges < limit);
      return;
    end
    if (choice < 70) begin
      branch = reset_random.range(0, 40);
      point = $sformatf("%0d cycles after the first bin of a spectrum", branch);
      point_counts[3]++;
      do
        @(posedge clk_core);
      while (!(u_release.update_valid === 1'b1 && u_release.update_first === 1'b1) && core_edges < limit);
      repeat (branch)
        @(posedge clk_core);
      return;
    end
    if (choice < 85) begin
      point = "during a dump";
      point_counts[4]++;
      do
        @(posedge clk_core);
      while (u_release.dump_running !== 1'b1 && core_edges < limit);
      repeat (reset_random.range(0, 1_000))
        @(posedge clk_core);
      return;
    end
    point = "with a frame in the readout";
    point_counts[5]++;
    do
      @(posedge clk_rd);
    while (release_rd_valid !== 1'b1 && core_edges < limit);
    repeat (reset_random.range(0, 1_025))
      @(posedge clk_rd);
  endtask

  task automatic reset_event();
    int choice;
    bit core;
    bit cfg;
    bit readout;
    string point;
    longint hold_ps;
    string names;

    choice = reset_random.range(0, 99);
    core = choice < 45 || choice >= 90;
    cfg = (choice >= 45 && choice < 65) || (choice >= 90 && reset_random.chance(50));
    readout = (choice >= 65 && choice < 90) || (choice >= 90 && reset_random.chance(50));
    wait_for_point(point);
    wait_clear_of_edges(reset_random.range(1, 11_000));
    names = "";
    if (core) begin
      rst_core_n = 1'b0;
      core_resets++;
      names = {names, " rst_core_n"};
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      cfg_resets++;
      names = {names, " rst_cfg_n"};
    end
    if (readout) begin
      rst_rd_n = 1'b0;
      readout_resets++;
      names = {names, " rst_rd_n"};
    end
    note($sformatf("asserted%s %s", names, point));

    // Hold for a short pulse or for some cycles, and release each apart
    choice = reset_random.range(0, 99);
    hold_ps = (choice < 10) ? reset_random.range(200, 5_000) : (choice < 80) ? reset_random.range(1, 40) * CORE_PERIOD_PS
                                                            : reset_random.range(40, 2_000) * CORE_PERIOD_PS;
    wait_clear_of_edges(hold_ps);
    if (readout) begin
      rst_rd_n = 1'b1;
      note("released rst_rd_n");
      if (reset_random.chance(50))
        wait_clear_of_edges(reset_random.range(1, 100) * 1_000);
    end
    if (cfg) begin
      rst_cfg_n = 1'b1;
      note("released rst_cfg_n");
      if (reset_random.chance(50))
        wait_clear_of_edges(reset_random.range(1, 100) * 1_000);
    end
    if (core) begin
      if (reset_random.chance(50))
        release_gaps = reset_random.range(1, 64);
      rst_core_n = 1'b1;
      note($sformatf("released rst_core_n, %0d cycles of random gaps", release_gaps));
    end
  endtask

  task automatic run_resets();
    forever begin
      repeat (reset_random.range(reset_every / 4, reset_every * 7 / 4))
        @(posedge clk_core);
      reset_event();
    end
  endtask

  // Progress and the final summary
  function automatic void report(string label);
    $display("lockstep: seed %0d %s clk_core cycle %0d (%0.1f us): %0d spectra, %0d frames, %0d aborted, %0d dumps, %0d overruns, %0d lost, %0d loads, irq rose %0d times, resets core %0d cfg %0d rd %0d, AXI %0d writes %0d reads",
             seed, label, core_edges, $realtime / 1000.0, spectra, frames, aborted_frames, dumps, overruns,
             lost_frames, loads, irq_rises, core_resets, cfg_resets, readout_resets, writes, reads);
  endfunction

  initial begin : main
    int fails;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("report_every=%d", report_every));
    void'($value$plusargs("reset_every=%d", reset_every));
    void'($value$plusargs("min_frames=%d", min_frames));
    void'($value$plusargs("min_spectra=%d", min_spectra));
    void'($value$plusargs("min_resets=%d", min_resets));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("plant_from=%d", plant_from));

    // Ask for activity in proportion to the length, unless told otherwise
    if (report_every <= 0)
      report_every = (cycles >= 10) ? cycles / 10 : 1;
    if (min_frames < 0)
      min_frames = int'(cycles / 50_000);
    if (min_spectra < 0)
      min_spectra = int'(cycles / 5_000);
    if (min_resets < 0)
      min_resets = int'(cycles / 500_000);
    $display("lockstep: seed %0d, %0d clk_core cycles, a reset event every %0d cycles on average", seed, cycles,
             reset_every);
    if (plant != "" && plant != "f3_word" && plant != "f3_word_ports")
      $display("lockstep: planted one-cycle delay on the %s's %s from clk_core cycle %0d", `LOCKSTEP_SECOND_NAME,
               plant, plant_from);
    foreach (last_value[p]) begin
      last_value[p] = 'x;
      rose[p] = '0;
      fell[p] = '0;
      changes[p] = 0;
    end

    // Assert every reset with a falling edge, so that it acts on flip-flops whose clocks are gated
    #1ns;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rd_n = 1'b0;
    core_resets++;
    cfg_resets++;
    readout_resets++;
    sample_random = new(seed, 1);
    readout_random = new(seed, 2);
    axi_random = new(seed, 3);
    reset_random = new(seed, 4);
    new_segment();

    // Release the readout and register domains, then the core with gaps
    repeat (20)
      @(negedge clk_core);
    wait_clear_of_edges(reset_random.range(1, 8_000));
    rst_rd_n = 1'b1;
    wait_clear_of_edges(reset_random.range(1, 30_000));
    rst_cfg_n = 1'b1;
    note("released rst_rd_n and rst_cfg_n");
    fork
      run_axi();
    join_none
    repeat (200)
      @(negedge clk_core);
    wait_clear_of_edges(reset_random.range(1, 11_000));
    release_gaps = reset_random.range(0, 64);
    rst_core_n = 1'b1;
    note($sformatf("released rst_core_n, %0d cycles of random gaps", release_gaps));
    fork
      run_resets();
    join_none

    // Run, with progress
    while (core_edges < cycles) begin
      @(posedge clk_core);
      if (plant != "" && core_edges >= plant_from)
        plant_active = 1'b1;
      if (core_edges % report_every == 0)
        report("at");
    end

    // Summary by port
    report("end:");
    $display("lockstep: seed %0d %0d comparisons of %0d ports, %0d samples taken, %0d strobes, %0d words read, %0d AXI error responses, %0d transfers withdrawn",
             seed, comparisons, PORTS, samples, strobes, words_taken, error_responses, withdrawn);
    $display("lockstep: seed %0d frame headers with STROBE %0d, OVERRUN %0d, DROP %0d, SATURATED %0d", seed,
             header_flags[3], header_flags[2], header_flags[1], header_flags[0]);
    foreach (point_counts[p])
      $display("lockstep: seed %0d reset events %s: %0d", seed, point_names[p], point_counts[p]);
`ifdef LOCKSTEP_FFT_WATCH
    $display("lockstep: seed %0d FFT outputs equal on %0d valid cycles, data apart on %0d cycles with out_valid low",
             seed, fft_valid_outputs, fft_hidden_differences);
`endif
    fails = 0;
    for (int p = 0; p < PORTS; p++) begin
      int both;
      both = $countones(rose[p] & fell[p]);
      $display("lockstep: seed %0d port %s changed %0d times, %0d of %0d bits rose and fell", seed, port_names[p],
               changes[p], both, port_widths[p]);
      if (changes[p] == 0) begin
        $display("lockstep: %s never changed, so the comparison proved nothing there", port_names[p]);
        fails++;
      end
    end

    // The run must have reached the outputs
    if (frames < min_frames) begin
      $display("lockstep: only %0d frames were read out, fewer than %0d", frames, min_frames);
      fails++;
    end
    if (spectra < min_spectra) begin
      $display("lockstep: only %0d spectra, fewer than %0d", spectra, min_spectra);
      fails++;
    end
    if (irq_rises == 0 || readout_valid_rises == 0) begin
      $display("lockstep: irq rose %0d times and rd_valid %0d times", irq_rises, readout_valid_rises);
      fails++;
    end
    if (core_resets < min_resets + 1 || cfg_resets < min_resets + 1 || readout_resets < min_resets + 1) begin
      $display("lockstep: fewer than %0d resets of a domain after power-up (core %0d, cfg %0d, rd %0d with it)",
               min_resets, core_resets, cfg_resets, readout_resets);
      fails++;
    end
    if (fails > 0) begin
      $display("LOCKSTEP FAIL: seed %0d exercised too little (%0d shortfalls)", seed, fails);
      $error("lock-step run too weak");
    end else begin
      $display("LOCKSTEP PASS: seed %0d, %0d clk_core cycles, no difference", seed, cycles);
    end
    $finish;
  end

endmodule
