// Spadebill top-level testbench

module spadebill_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import spadebill_model_pkg::*;
  import spadebill_tb_pkg::*;

  // Filter taps of the design, which the bench may not read from the design itself
  localparam int PFB_TAPS = 4;

  localparam int BINS = 1024;
  localparam int FRAME_WORDS = 1025;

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
  localparam bit [11:0] REG_LOAD_SPECTRUM = 12'h024;
  localparam bit [11:0] REG_SPECTRUM      = 12'h028;
  localparam bit [11:0] REG_SEQUENCE      = 12'h02C;
  localparam bit [11:0] REG_OVERRUN_COUNT = 12'h030;
  localparam bit [11:0] REG_DROP_COUNT    = 12'h034;
  localparam bit [11:0] REG_LOST_COUNT    = 12'h038;
  localparam bit [11:0] REG_STATUS        = 12'h03C;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h040;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h044;

  localparam bit [31:0] IRQ_FRAME   = 32'h1;
  localparam bit [31:0] IRQ_OVERRUN = 32'h2;
  localparam bit [31:0] IRQ_LOST    = 32'h4;
  localparam bit [31:0] IRQ_LOAD    = 32'h8;

  // Ports of the design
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
  logic [11:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;
  logic        irq;
  logic [31:0] rd_data;
  logic        rd_last;
  logic        rd_abort;
  logic        rd_valid;
  logic        rd_ready;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  real period_ns = 11.111;
  longint core_high_ps = 5556;
  longint core_low_ps = 5555;

  // Generate clk_core and clk_cfg in one process, so that their rising edges coincide
  initial begin : core_clocks
    bit cfg_level;

    cfg_level = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.111;
    core_high_ps = longint'(period_ns * 500.0);
    core_low_ps = longint'(period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps);
      cfg_level = !cfg_level;
      clk_core = 1'b1;
      clk_cfg = cfg_level;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
    end
  end

  // Start clk_rd at an odd phase, since it is asynchronous to the others
  localparam longint READOUT_PERIOD_PS = 16000;

  initial begin : readout_clock
    #3.217ns;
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

  // Assert every reset with a falling edge, so that it acts on flip-flops whose clocks are gated
  initial begin : reset_edges
    #1ns;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rd_n = 1'b0;
  end

  spadebill dut (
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
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_abort     (rd_abort),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  axil_master u_axil (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq)
  );

  readout_monitor u_readout (
    .clk_rd   (clk_rd),
    .rst_rd_n (rst_rd_n),
    .rd_data  (rd_data),
    .rd_last  (rd_last),
    .rd_abort (rd_abort),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready)
  );

  // Edge counts
  longint core_edges = 0;
  longint core_release_edges = 0;

  always @(posedge clk_core)
    core_edges <= core_edges + 1;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_release_edges <= 0;
    else
      core_release_edges <= core_release_edges + 1;

  realtime core_edge_time = 0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  bench_random random = new(32'h0BE7_C0DE);

  // One period of a tone at a bin centre
  real cosine[BINS];
  real sine[BINS];

  initial begin : tone_tables
    for (int n = 0; n < BINS; n++) begin
      cosine[n] = $cos(2.0 * 3.141592653589793 * real'(n) / real'(BINS));
      sine[n] = $sin(2.0 * 3.141592653589793 * real'(n) / real'(BINS));
    end
  end

  // Samples and strobe

  int noise_amplitude = 0;
  int tone_bins[$];
  real tone_amplitudes[$];
  bit full_scale = 1'b0;
  bit constant_on = 1'b0;
  int constant_i = 0;
  int constant_q = 0;
  int step_at = -1;
  int step_shift = 0;
  int valid_percent = 100;
  int strobe_percent = 0;
  bit strobe_at[int];

  // Register settings that the core copies when its reset ends
  int mirror_source = 0;
  int mirror_count = 16;
  bit [9:0] mirror_scale = 10'h3FF;

  bench_epoch epochs[$];
  bench_epoch current = null;

  function automatic int clip8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic int round_real(real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
  endfunction

  // Sample n of the current stimulus
  function automatic void make_sample(int n, output logic [7:0] sample_i, output logic [7:0] sample_q);
    real re;
    real im;
    int value_i;
    int value_q;
    int phase;

    re = 0.0;
    im = 0.0;
    foreach (tone_bins[t]) begin
      phase = ((tone_bins[t] - 512) * n) & (BINS - 1);
      re += tone_amplitudes[t] * cosine[phase];
      im += tone_amplitudes[t] * sine[phase];
    end
    value_i = round_real(re);
    value_q = round_real(im);
    if (noise_amplitude > 0) begin
      value_i += random.range(-noise_amplitude, noise_amplitude);
      value_q += random.range(-noise_amplitude, noise_amplitude);
    end
    if (full_scale) begin
      value_i = random.chance(50) ? 127 : -128;
      value_q = random.chance(50) ? 127 : -128;
    end
    if (constant_on) begin
      value_i = constant_i;
      value_q = constant_q;
    end
    if (step_at >= 0 && n < step_at) begin
      value_i = value_i >>> step_shift;
      value_q = value_q >>> step_shift;
    end
    sample_i = 8'(clip8(value_i));
    sample_q = 8'(clip8(value_q));
  endfunction

  // Note the spectrum that a strobe in this cycle tags
  function automatic void record_tag(bit takes_sample);
    int taken;
    int frame;

    taken = current.samples + (takes_sample ? 1 : 0);
    if (taken == 0)
      return;
    frame = (taken - 1) / BINS;
    if (takes_sample && (taken - 1) % BINS == 0)
      current.tags[frame] = 1'b1;
    else
      current.tags[frame + 1] = 1'b1;
  endfunction

  // Drive the sample port half a period before each clk_core edge
  always @(negedge clk_core) begin : drive_samples
    bit valid;
    bit takes;
    bit strobe;
    logic [7:0] sample_i;
    logic [7:0] sample_q;

    valid = valid_percent >= 100 || random.chance(valid_percent);
    takes = valid && rst_core_n === 1'b1 && core_release_edges >= 2 && current != null;
    if (takes) begin
      make_sample(current.samples, sample_i, sample_q);
    end else begin
      sample_i = 8'(random.next());
      sample_q = 8'(random.next());
    end
    strobe = (strobe_percent > 0 && random.chance(strobe_percent))
             || (takes && strobe_at.exists(current.samples));
    smp_valid = valid;
    smp_i = sample_i;
    smp_q = sample_q;
    integ_strobe = strobe;
    if (strobe && rst_core_n === 1'b1 && core_release_edges >= 2 && current != null)
      record_tag(takes);

    // The model takes the sample that the next edge takes
    if (takes) begin
      current.model.push_sample(sample_i, sample_q);
      if (current.samples == 0)
        current.sample_zero_edge = core_edges + 1;
      if (current.samples % BINS == BINS - 1)
        current.frame_last_edges.push_back(core_edges + 1);
      current.samples++;
    end
  end

  // Frame checks

  int complete_frames = 0;
  int aborted_frames = 0;
  int last_aborted_words = -1;
  bit load_in_flight = 1'b0;
  int last_load_polls = 0;
  int idle_write_latency = 0;

  function automatic string flag_text(bit [31:0] header);
    string text;
    text = "";
    if (header[3])
      text = {text, " STROBE"};
    if (header[2])
      text = {text, " OVERRUN"};
    if (header[1])
      text = {text, " DROP"};
    if (header[0])
      text = {text, " SATURATED"};
    return text;
  endfunction

  // Overrun flag that the rules give for an integration
  function automatic bit expected_overrun(bench_epoch epoch, int first, int count, int source);
    if (source == 0)
      return count > epoch.count;
    for (int spectrum = first + 1; spectrum < first + count; spectrum++)
      if (epoch.tags.exists(spectrum))
        return 1'b1;
    return 1'b0;
  endfunction

  // Each tone must be the largest word within 80 bins, which covers the neighbouring channels
  function automatic void check_tones(bench_epoch epoch, readout_frame frame, int sequence_number);
    int peak;
    int best;

    foreach (epoch.tone_words[t]) begin
      peak = epoch.tone_words[t];
      best = peak;
      for (int word = peak - 80; word <= peak + 80; word++)
        if (word >= 0 && word < BINS && frame.words[word + 1] > frame.words[best + 1])
          best = word;
      if (best != peak) begin
        bench_fail($sformatf("frame %0d: the tone of bin %0d peaks at word %0d (%0d) instead of its own word (%0d)",
                             sequence_number, peak, best, frame.words[best + 1], frame.words[peak + 1]));
        return;
      end
    end
  endfunction

  // Compare a frame with the model and with the integration rules
  function automatic void check_frame(readout_frame frame);
    bench_epoch epoch;
    bit [31:0] expected[FRAME_WORDS];
    bit [31:0] header;
    int count;
    int sequence_number;
    int first;
    int gap;
    int period;
    bit strobe;
    bit overrun;
    int mismatches;

    if (frame.words.size() == 0) begin
      aborted_frames++;
      last_aborted_words = 0;
      $display("%0.3f ns: abort word taken with no frame open", frame.end_time);
      return;
    end
    if (frame.epoch >= epochs.size())
      bench_fail($sformatf("frame received for core epoch %0d, which has not started", frame.epoch));
    epoch = epochs[frame.epoch];
    header = frame.words[0];
    count = int'(header[31:16]);
    sequence_number = int'(header[15:4]);

    // Count frames that a readout reset took before any of their words, at most one for each reset
    if (sequence_number != epoch.next_sequence % 4096) begin
      gap = (sequence_number - epoch.next_sequence) & 4095;
      if (gap > epoch.readout_resets)
        bench_fail($sformatf("frame has SEQUENCE %0d where %0d was expected, after %0d readout resets",
                             sequence_number, epoch.next_sequence % 4096, epoch.readout_resets));
      if (epoch.source != 0 || epoch.change_pending)
        bench_fail("frames were lost where the bench cannot tell which spectra they held");
      $display("%0d frame(s) lost to the readout reset, %0d spectra each", gap, epoch.count);
      epoch.next_first += gap * epoch.count;
      epoch.next_sequence += gap;
      epoch.frames_lost += gap;
    end
    epoch.readout_resets = 0;
    first = epoch.next_first;
    if (epoch.count_from.exists(first))
      epoch.count = epoch.count_from[first];
    if (epoch.first_period_from.exists(first))
      epoch.first_period = epoch.first_period_from[first];
    if (count == 0)
      bench_fail($sformatf("frame %0d has SPECTRA 0", sequence_number));

    // Integration rules
    if (epoch.change_pending && first + count >= epoch.change_low) begin
      if (first + count <= epoch.change_high) begin
        // The candidate of the change ended the integration
        overrun = expected_overrun(epoch, first, count, epoch.source);
        strobe = epoch.source == 1;
      end else begin
        // The candidate of the change was skipped, and the new source ended the integration
        if (epoch.change_low != epoch.change_high)
          bench_fail($sformatf("frame %0d runs past the change of source, whose boundary the bench knows only within %0d to %0d",
                               sequence_number, epoch.change_low, epoch.change_high));
        if (epoch.change_source == 1 && !epoch.tags.exists(first + count))
          bench_fail($sformatf("frame %0d: integration of spectra %0d to %0d does not end before a tagged spectrum",
                               sequence_number, first, first + count - 1));
        if (epoch.change_source == 0 && (first + count - epoch.change_low) % epoch.count != 0)
          bench_fail($sformatf("frame %0d ends %0d spectra after the change of source, not a multiple of %0d",
                               sequence_number, first + count - epoch.change_low, epoch.count));
        overrun = 1'b1;
        strobe = epoch.change_source == 1;
        $display("  the candidate of the change of source before spectrum %0d was skipped", epoch.change_low);
      end
      epoch.source = epoch.change_source;
      epoch.change_pending = 1'b0;
    end else if (epoch.source == 0) begin
      period = (epoch.first_period > 0) ? epoch.first_period : epoch.count;
      if (count < period || (count - period) % epoch.count != 0)
        bench_fail($sformatf("frame %0d: SPECTRA %0d is not %0d and a multiple of the spectra count %0d",
                             sequence_number, count, period, epoch.count));
      overrun = count > period;
      strobe = 1'b0;
      if (overrun)
        epoch.skipped += (count - period) / epoch.count;
      epoch.first_period = 0;
    end else begin
      if (!epoch.tags.exists(first + count))
        bench_fail($sformatf("frame %0d: integration of spectra %0d to %0d does not end before a tagged spectrum",
                             sequence_number, first, first + count - 1));
      overrun = expected_overrun(epoch, first, count, 1);
      strobe = 1'b1;
    end

    // Every word against the model
    if (!epoch.model.expected_frame(first, count, sequence_number, strobe, overrun, expected))
      bench_fail($sformatf("frame %0d holds spectra %0d to %0d, beyond the samples driven",
                           sequence_number, first, first + count - 1));
    mismatches = 0;
    foreach (frame.words[w]) begin
      if (frame.words[w] !== expected[w]) begin
        if (mismatches < 8)
          $display("  frame %0d word %0d (%s): expected %08h, got %08h", sequence_number, w,
                   (w == 0) ? "header" : $sformatf("bin %0d", w - 1), expected[w], frame.words[w]);
        mismatches++;
      end
    end
    if (mismatches > 0)
      bench_fail($sformatf("frame %0d (spectra %0d to %0d, epoch %0d): %0d of %0d words differ from the model",
                           sequence_number, first, first + count - 1, epoch.number, mismatches,
                           frame.words.size()));

    if (frame.aborted) begin
      aborted_frames++;
      last_aborted_words = frame.words.size();
      $display("frame %0d cut after %0d words, which match the model (spectra %0d to %0d)%s",
               sequence_number, frame.words.size(), first, first + count - 1,
               frame.after_readout_reset ? ", lost to the readout reset" : "");
      if (frame.after_readout_reset)
        epoch.frames_lost++;
    end else begin
      if (first >= epoch.tone_from)
        check_tones(epoch, frame, sequence_number);
      complete_frames++;
      epoch.frames_checked++;
      epoch.saturated_frames += header[0];
      epoch.dropped_frames += header[1];
      $display("frame %0d checked: spectra %0d to %0d%s", sequence_number, first, first + count - 1,
               flag_text(header));
    end
    epoch.next_first = first + count;
    epoch.next_sequence++;
  endfunction

  initial begin : check_frames
    readout_frame frame;

    forever begin
      @(negedge clk_rd);
      while (u_readout.frames.size() > 0) begin
        while (load_in_flight)
          @(negedge clk_core);
        frame = u_readout.frames.pop_front();
        check_frame(frame);
      end
    end
  end

  // Register access

  function automatic string register_name(bit [11:0] address);
    case (address & 12'hFFC)
      REG_ID:            return "ID";
      REG_CONTROL:       return "CONTROL";
      REG_SPECTRA:       return "SPECTRA";
      REG_SCALE:         return "SCALE";
      REG_OFFSET:        return "OFFSET";
      REG_SLOPE:         return "SLOPE";
      REG_OFFSET_RATE:   return "OFFSET_RATE";
      REG_SLOPE_RATE:    return "SLOPE_RATE";
      REG_LOAD:          return "LOAD";
      REG_LOAD_SPECTRUM: return "LOAD_SPECTRUM";
      REG_SPECTRUM:      return "SPECTRUM";
      REG_SEQUENCE:      return "SEQUENCE";
      REG_OVERRUN_COUNT: return "OVERRUN_COUNT";
      REG_DROP_COUNT:    return "DROP_COUNT";
      REG_LOST_COUNT:    return "LOST_COUNT";
      REG_STATUS:        return "STATUS";
      REG_IRQ_STATUS:    return "IRQ_STATUS";
      REG_IRQ_ENABLE:    return "IRQ_ENABLE";
      default:           return $sformatf("address %03h", address);
    endcase
  endfunction

  // Keep the settings that the core copies at its reset
  function automatic void note_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] merged;

    case (address & 12'hFFC)
      REG_CONTROL:
        if (strobe[0])
          mirror_source = data[0];
      REG_SPECTRA: begin
        merged = mirror_count;
        if (strobe[0])
          merged[7:0] = data[7:0];
        if (strobe[1])
          merged[15:8] = data[15:8];
        mirror_count = (merged[15:0] < 2) ? 2 : merged[15:0];
      end
      REG_SCALE: begin
        merged = mirror_scale;
        if (strobe[0])
          merged[7:0] = data[7:0];
        if (strobe[1])
          merged[15:8] = data[15:8];
        mirror_scale = merged[9:0];
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit [1:0] response;

    u_axil.write(address, data, strobe, response);
    if (response != 2'b00)
      bench_fail($sformatf("write to %s gave response %0d", register_name(address), response));
    note_write(address, data, strobe);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;

    u_axil.read(address, data, response);
    if (response != 2'b00)
      bench_fail($sformatf("read of %s gave response %0d", register_name(address), response));
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string when,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;

    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("%s reads %08h %s, expected %08h (mask %08h)", register_name(address), value, when,
                           expected, mask));
  endtask

  // Check irq a few clk_cfg cycles after the registers that drive it settled
  task automatic expect_irq(input bit level, input string when);
    repeat (3)
      u_axil.tick();
    if (irq !== level)
      bench_fail($sformatf("irq is %b %s, expected %b", irq, when, level));
  endtask

  function automatic bit [31:0] offset_of(real shift);
    return 32'(round_real(shift * 65536.0));
  endfunction

  function automatic bit [31:0] slope_of(real slope);
    longint value;

    value = longint'(slope * 2147483648.0);
    if (value > 64'sd2147483647)
      value = 64'sd2147483647;
    return value[31:0];
  endfunction

  // Resets

  function automatic void new_epoch();
    current = new(epochs.size(), PFB_TAPS, mirror_scale, mirror_source, mirror_count);
    epochs.push_back(current);
  endfunction

  // Hold every reset, then release the register and readout domains
  task automatic power_up();
    repeat (20)
      @(negedge clk_core);
    u_axil.checking = 1'b1;
    u_readout.checking = 1'b1;
    @(posedge clk_rd);
    #1ns;
    rst_rd_n = 1'b1;
    u_axil.tick();
    rst_cfg_n = 1'b1;
    repeat (3)
      u_axil.tick();
    $display("register and readout resets released, core held in reset");
  endtask

  // Release the core reset; the third clk_core edge after it takes sample 0
  task automatic release_core();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    new_epoch();
    $display("core reset released: epoch %0d, source %0d, spectra count %0d, SCALE %03h", current.number,
             current.source, current.count, current.scale);
  endtask

  // Assert the core reset, just after a clk_rd edge when a word may be presented
  task automatic assert_core_reset(input bit align_to_readout);
    if (align_to_readout) begin
      @(posedge clk_rd);
      #1ns;
    end
    rst_core_n = 1'b0;
    u_readout.note_core_reset();
    $display("core reset asserted with %0d words of the open frame taken, rd_valid %b", u_readout.open_words(),
             rd_valid);
  endtask

  task automatic core_reset(input int hold_cycles, input bit align_to_readout);
    assert_core_reset(align_to_readout);
    repeat (hold_cycles)
      @(negedge clk_core);
    release_core();
  endtask

  task automatic readout_reset(input int hold_cycles, input bit align_to_readout);
    if (align_to_readout) begin
      @(posedge clk_rd);
      #1ns;
    end
    rst_rd_n = 1'b0;
    current.readout_resets++;
    u_readout.ready_mode = READY_ALWAYS;
    $display("readout reset asserted with %0d words of the open frame taken", u_readout.open_words());
    repeat (hold_cycles)
      @(posedge clk_rd);
    #1ns;
    rst_rd_n = 1'b1;
  endtask

  // Reset the register domain, and present a write in the first cycle after the reset ends
  task automatic cfg_reset(input int hold_cycles, input bit align_to_cfg, input bit [11:0] address,
                           input bit [31:0] data);
    longint release_edge;
    longint limit;
    bit [1:0] response;
    bit saved;

    if (align_to_cfg)
      u_axil.tick();
    rst_cfg_n = 1'b0;
    mirror_source = 0;
    mirror_count = 16;
    mirror_scale = 10'h3FF;
    $display("register reset asserted at clk_core edge %0d", core_edges);
    repeat (hold_cycles)
      u_axil.tick();
    rst_cfg_n = 1'b1;
    release_edge = u_axil.core_edges + 1;

    // The synchronizer releases after two clk_cfg edges, and the write is then taken as usual
    saved = u_axil.random_delays;
    u_axil.random_delays = 1'b0;
    u_axil.write(address, data, 4'hF, response, 1'b1);
    u_axil.random_delays = saved;
    limit = release_edge + 4 + 2 * longint'(idle_write_latency);
    if (u_axil.write_edge > limit)
      bench_fail($sformatf("write presented as the register reset ended was accepted at edge %0d, later than %0d",
                           u_axil.write_edge, limit));
    if (response != 2'b00)
      bench_fail($sformatf("write to %s after the register reset gave response %0d", register_name(address),
                           response));
    note_write(address, data, 4'hF);
    $display("register reset released; write to %s accepted %0d clk_core edges later", register_name(address),
             u_axil.write_edge - release_edge);
  endtask

  // Measure the slave's write latency with a harmless write of the current IRQ_ENABLE
  task automatic measure_write_latency();
    bit [31:0] value;
    bit [1:0] response;
    bit saved;

    reg_read(REG_IRQ_ENABLE, value);
    saved = u_axil.random_delays;
    u_axil.random_delays = 1'b0;
    u_axil.write(REG_IRQ_ENABLE, value, 4'hF, response);
    u_axil.random_delays = saved;
    if (response != 2'b00)
      bench_fail($sformatf("write to IRQ_ENABLE gave response %0d", response));
    idle_write_latency = u_axil.write_latency;
  endtask

  // Waiting

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  task automatic wait_samples(input int samples);
    while (current.samples < samples)
      @(negedge clk_core);
  endtask

  task automatic wait_until_edge(input longint target);
    while (core_edges + 1 < target)
      @(negedge clk_core);
  endtask

  // Wait until the current epoch has this many checked frames
  task automatic wait_frames(input int frames, input int spectra_limit = 30);
    longint limit;

    limit = core_edges + longint'(spectra_limit) * BINS;
    while (current.frames_checked < frames) begin
      @(negedge clk_core);
      if (core_edges > limit)
        bench_fail($sformatf("%0d of %0d frames checked after %0d spectra", current.frames_checked, frames,
                             spectra_limit));
    end
  endtask

  task automatic wait_aborted(input int count);
    longint limit;

    limit = core_edges + 8 * BINS;
    while (aborted_frames < count) begin
      @(negedge clk_core);
      if (core_edges > limit)
        bench_fail("no aborted frame arrived after the reset");
    end
  endtask

  // Wait until the frames checked cover a spectrum
  task automatic wait_covered(input int spectrum);
    longint limit;

    limit = core_edges + longint'(spectrum - current.next_first + 12) * BINS;
    while (current.next_first <= spectrum) begin
      @(negedge clk_core);
      if (core_edges > limit)
        bench_fail($sformatf("frames do not reach spectrum %0d", spectrum));
    end
  endtask

  // Wait until the readout has drained and no dump runs
  task automatic wait_idle();
    bit [31:0] status;
    longint limit;

    limit = core_edges + 12 * BINS;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[1] && u_readout.open_words() == 0 && rd_valid === 1'b0)
        break;
      if (core_edges > limit)
        bench_fail("dump path did not go idle");
    end
  endtask

  // Samples and spectrum boundaries

  function automatic longint boundary_edge(int spectrum);
    return current.sample_zero_edge + current.boundary_phase
           + longint'(BINS) * longint'(spectrum - current.boundary_spectrum);
  endfunction

  // First spectrum whose boundary comes after an edge
  function automatic int spectrum_after(longint target);
    longint relative;

    relative = target - current.sample_zero_edge - current.boundary_phase;
    if (relative < 0)
      return current.boundary_spectrum;
    return int'(relative / BINS) + 1 + current.boundary_spectrum;
  endfunction

  task automatic wait_load_taken(output int spectrum);
    bit [31:0] value;
    int polls;

    polls = 0;
    forever begin
      reg_read(REG_LOAD, value);
      if (value[31:1] != 0)
        bench_fail($sformatf("LOAD reads %08h", value));
      if (!value[0])
        break;
      polls++;
      if (polls > 800)
        bench_fail("LOAD.PENDING still reads 1 long after the request");
    end
    reg_read(REG_LOAD_SPECTRUM, value);
    spectrum = int'(value);
    last_load_polls = polls;
  endtask

  // Load the four Doppler values, at a given clk_core edge when at_edge is not negative
  task automatic load_doppler(input bit [31:0] offset, input bit [31:0] slope, input bit [31:0] offset_rate,
                              input bit [31:0] slope_rate, input longint at_edge, output int spectrum,
                              input int requests = 1);
    bit [31:0] earlier;
    longint accepted;
    bit saved;

    saved = u_axil.random_delays;
    if (at_edge >= 0)
      u_axil.random_delays = 1'b0;
    reg_write(REG_OFFSET, offset);
    reg_write(REG_SLOPE, slope);
    reg_write(REG_OFFSET_RATE, offset_rate);
    reg_write(REG_SLOPE_RATE, slope_rate);
    reg_read(REG_SPECTRUM, earlier);
    load_in_flight = 1'b1;
    if (at_edge >= 0)
      u_axil.write_at(REG_LOAD, 32'h1, at_edge, accepted);
    else
      reg_write(REG_LOAD, 32'h1);
    for (int request = 1; request < requests; request++)
      reg_write(REG_LOAD, 32'h1);
    wait_load_taken(spectrum);
    if (spectrum < int'(earlier) - 1 || spectrum > int'(earlier) + 3)
      bench_fail($sformatf("LOAD_SPECTRUM %0d is far from SPECTRUM %0d read before the request", spectrum,
                           earlier));
    current.model.load_at(spectrum, offset, slope, offset_rate, slope_rate);
    load_in_flight = 1'b0;
    u_axil.random_delays = saved;
    $display("load taken at spectrum %0d: O %0d, S %0d, dO %0d, dS %0d", spectrum, $signed(offset),
             $signed(slope), $signed(offset_rate), $signed(slope_rate));
  endtask

  // Find the boundary phase from SPECTRUM, then the spectrum a boundary starts from a load between two
  task automatic calibrate_boundaries(input bit [31:0] offset, input bit [31:0] slope,
                                      input bit [31:0] offset_rate, input bit [31:0] slope_rate,
                                      output int spectrum);
    bit [31:0] first_value;
    bit [31:0] value;
    longint old_edge;
    longint new_edge;
    int index;
    int polls;
    bit saved;

    saved = u_axil.random_delays;
    u_axil.random_delays = 1'b0;

    // Poll SPECTRUM across one step
    reg_read(REG_SPECTRUM, first_value);
    old_edge = u_axil.read_edge;
    polls = 0;
    forever begin
      reg_read(REG_SPECTRUM, value);
      if (value != first_value)
        break;
      old_edge = u_axil.read_edge;
      polls++;
      if (polls > 1000)
        bench_fail("SPECTRUM does not advance");
    end
    new_edge = u_axil.read_edge;
    if (value != first_value + 1)
      bench_fail($sformatf("SPECTRUM stepped from %0d to %0d", first_value, value));
    current.boundary_phase = ((old_edge + new_edge) / 2 - current.sample_zero_edge) % BINS;
    current.boundary_spectrum = 0;
    $display("SPECTRUM stepped to %0d between clk_core edges %0d and %0d", value, old_edge, new_edge);

    // Request a load half a spectrum before a boundary
    index = spectrum_after(u_axil.core_edges + 700);
    load_doppler(offset, slope, offset_rate, slope_rate, boundary_edge(index) - 512, spectrum);
    if (last_load_polls == 0)
      bench_fail("LOAD.PENDING read 0 right after a request made half a spectrum before the boundary");
    current.boundary_spectrum = spectrum - index;
    $display("spectrum boundaries at phase %0d of the sample count; the load went to the boundary of spectrum %0d",
             current.boundary_phase, spectrum);
    u_axil.random_delays = saved;
  endtask

  // DROP_COUNT lies between the drops of the spectra around the one in progress
  task automatic check_drop_count();
    bit [31:0] earlier;
    bit [31:0] later;
    bit [31:0] drops;
    longint lower;
    longint upper;

    do begin
      reg_read(REG_SPECTRUM, earlier);
      reg_read(REG_DROP_COUNT, drops);
      reg_read(REG_SPECTRUM, later);
    end while (earlier != later);
    lower = current.model.total_drops(0, int'(earlier) - 1);
    upper = current.model.total_drops(0, int'(earlier) + 1);
    if (drops < lower || drops > upper)
      bench_fail($sformatf("DROP_COUNT %0d at SPECTRUM %0d, expected %0d to %0d", drops, earlier, lower, upper));
    $display("DROP_COUNT %0d at SPECTRUM %0d lies within %0d to %0d", drops, earlier, lower, upper);
  endtask

  // No interrupt event appears for a while
  task automatic expect_quiet(input int cycles, input string cause);
    longint stop;
    bit [31:0] value;

    stop = core_edges + cycles;
    while (core_edges < stop) begin
      reg_read(REG_IRQ_STATUS, value);
      if (value != 0)
        bench_fail($sformatf("IRQ_STATUS reads %08h after %s with no event", value, cause));
      if (irq !== 1'b0)
        bench_fail($sformatf("irq is %b after %s with no event", irq, cause));
    end
  endtask

  // Runs

  // R7: sustained samples through eight integrations with the throughput figure, and tones in their bins
  task automatic run_workload();
    longint cycles;
    longint samples;
    real msps;
    int spectra;
    bit [31:0] value;

    reg_write(REG_SPECTRA, 2);
    reg_write(REG_IRQ_ENABLE, IRQ_FRAME);
    noise_amplitude = 6;
    tone_bins = '{520, 140};
    tone_amplitudes = '{50.0, 20.0};
    strobe_percent = 2;
    u_readout.ready_mode = READY_RANDOM;
    u_readout.stall_percent = 10;
    release_core();
    current.tone_words = '{520, 140};
    current.tone_from = 1;
    wait_frames(8, 30);

    // Throughput over the spectra of the checked frames
    spectra = current.next_first;
    samples = longint'(BINS) * spectra;
    cycles = current.frame_last_edges[spectra - 1] - current.sample_zero_edge + 1;
    msps = real'(samples) / real'(cycles) * 1000.0 / period_ns;
    $display("%0d samples in %0d spectra over %0d clk_core cycles", samples, spectra, cycles);
    $display("FIGURE sustained_msps %0.4f", msps);
    if (msps < 90.0)
      bench_fail($sformatf("sustained rate %0.4f MS/s is under 90.0", msps));

    // Counters after the run
    check_drop_count();
    reg_expect(REG_OVERRUN_COUNT, 0, "with the readout keeping up");
    reg_expect(REG_LOST_COUNT, 0, "with no readout reset");
    reg_read(REG_SEQUENCE, value);
    if (value < 8)
      bench_fail($sformatf("SEQUENCE reads %0d after eight integrations", value));
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, "after dumps", IRQ_FRAME);
    expect_irq(1'b1, "with FRAME set and enabled");
  endtask

  // R1, R6 and second review case 1: folded slopes at every integration boundary, shifts across DC
  // and both band edges, loads on and next to a spectrum boundary, and the advance by dO and dS
  task automatic run_doppler();
    int taken;
    int spectrum;
    int previous_step;
    int step;
    longint target;
    longint accepted;
    bit [31:0] value;

    reg_write(REG_SPECTRA, 2);
    reg_write(REG_IRQ_ENABLE, IRQ_LOAD);
    noise_amplitude = 5;
    tone_bins = '{5, 509, 1019};
    tone_amplitudes = '{30.0, 30.0, 30.0};
    u_readout.ready_mode = READY_RANDOM;
    u_readout.stall_percent = 5;
    release_core();
    wait_core_cycles(2 * BINS);

    // Fold the band onto words 0 to 10 with O = 0 and S = -0.99, so that updates meet 1 to 8 cycles apart
    calibrate_boundaries(offset_of(0.0), slope_of(-0.99), 0, 0, taken);
    wait_until_edge(boundary_edge(taken + 4) + 16);

    // Fold with O = -10, so that bin 1,023 ends every spectrum on word 0
    load_doppler(offset_of(-10.0), slope_of(-0.99), 0, 0, -1, taken);
    wait_until_edge(boundary_edge(taken + 4) + 16);

    // Shift across DC and past the upper edge, rising every spectrum
    load_doppler(offset_of(4.5), 0, offset_of(0.375), 0, -1, taken);
    wait_until_edge(boundary_edge(taken + 4) + 16);

    // Shift across DC and past the lower edge, falling every spectrum
    load_doppler(offset_of(-6.25), 0, offset_of(-0.5), 0, -1, taken);
    wait_until_edge(boundary_edge(taken + 3) + 16);

    // Aim loads at and next to a boundary, swapping S between +0.5 and -0.5
    previous_step = 0;
    for (int distance = -12; distance <= 6; distance += 2) begin
      spectrum = spectrum_after(u_axil.core_edges + 700);
      target = boundary_edge(spectrum) + distance;
      load_doppler(0, slope_of((distance % 4 == 0) ? 0.5 : -0.5), offset_of(0.125), slope_of(0.0001), target,
                   taken);
      step = taken - spectrum;
      $display("load accepted %0d edges from the boundary of spectrum %0d was taken at spectrum %0d",
               u_axil.write_edge - boundary_edge(spectrum), spectrum, taken);
      if (step != 0 && step != 1)
        bench_fail($sformatf("load accepted %0d edges from the boundary of spectrum %0d was taken at spectrum %0d",
                             u_axil.write_edge - boundary_edge(spectrum), spectrum, taken));
      if (step < previous_step)
        bench_fail("a later request was taken at an earlier boundary");
      previous_step = step;
    end

    // Two requests before the first is taken load once; later shadow values stay unused
    load_doppler(offset_of(20.0), slope_of(-0.25), 0, 0, -1, taken, 2);
    reg_write(REG_OFFSET, offset_of(-300.0));
    reg_write(REG_SLOPE, slope_of(0.75));
    wait_until_edge(boundary_edge(taken + 3) + 16);
    reg_expect(REG_LOAD_SPECTRUM, taken, "two spectra after a double request");
    reg_expect(REG_LOAD, 0, "with no request");

    // Shadow writes that straddle a boundary change nothing until the request
    spectrum = spectrum_after(core_edges + 300);
    wait_until_edge(boundary_edge(spectrum) - 12);
    u_axil.random_delays = 1'b0;
    reg_write(REG_OFFSET, offset_of(-3.75));
    reg_write(REG_SLOPE, slope_of(0.125));
    reg_write(REG_OFFSET_RATE, offset_of(0.0625));
    reg_write(REG_SLOPE_RATE, slope_of(-0.001));
    u_axil.random_delays = 1'b1;
    $display("shadows written from 12 edges before to %0d edges after the boundary of spectrum %0d",
             u_axil.write_edge - boundary_edge(spectrum), spectrum);
    wait_until_edge(boundary_edge(spectrum + 1) + 16);
    load_doppler(offset_of(-3.75), slope_of(0.125), offset_of(0.0625), slope_of(-0.001), -1, taken);
    wait_until_edge(boundary_edge(taken + 2) + 16);

    // A shadow written while the load is pending is copied with its new value
    spectrum = spectrum_after(u_axil.core_edges + 400);
    u_axil.random_delays = 1'b0;
    reg_write(REG_OFFSET, offset_of(50.0));
    reg_write(REG_SLOPE, 0);
    reg_write(REG_OFFSET_RATE, 0);
    reg_write(REG_SLOPE_RATE, 0);
    load_in_flight = 1'b1;
    u_axil.write_at(REG_LOAD, 32'h1, boundary_edge(spectrum) + 60, accepted);
    reg_write(REG_OFFSET, offset_of(-40.25));
    wait_load_taken(taken);
    if (taken != spectrum + 1)
      bench_fail($sformatf("load requested 60 edges after the boundary of spectrum %0d was taken at spectrum %0d",
                           spectrum, taken));
    current.model.load_at(taken, offset_of(-40.25), 0, 0, 0);
    load_in_flight = 1'b0;
    u_axil.random_delays = 1'b1;
    $display("load taken at spectrum %0d with the offset written while it was pending", taken);
    wait_until_edge(boundary_edge(taken + 2) + 16);

    // Advance O and S for ten spectra
    load_doppler(offset_of(-100.0), slope_of(0.0003), offset_of(7.5), slope_of(-0.00002), -1, taken);
    wait_until_edge(boundary_edge(taken + 10) + 16);
    check_drop_count();
    wait_covered(taken + 9);

    // LOAD interrupt
    reg_expect(REG_IRQ_STATUS, IRQ_LOAD, "after loads", IRQ_LOAD);
    expect_irq(1'b1, "with LOAD set and enabled");
    reg_write(REG_IRQ_STATUS, IRQ_LOAD);
    reg_expect(REG_IRQ_STATUS, 0, "after clearing LOAD", IRQ_LOAD);
    expect_irq(1'b0, "after clearing LOAD");
    reg_read(REG_DROP_COUNT, value);
    if (value == 0)
      bench_fail("DROP_COUNT is 0 after shifts past both band edges");
    if (current.dropped_frames == 0)
      bench_fail("no frame had DROP set");
  endtask

  // Saturating sums, full-scale samples and filter saturation, with gaps in smp_valid
  task automatic run_saturation();
    int taken;
    int saturated;

    // Full-scale DC saturates the filter sums and puts 2^31 on word 512 every spectrum
    reg_write(REG_SPECTRA, 3);
    constant_on = 1'b1;
    constant_i = -128;
    constant_q = 127;
    u_readout.ready_mode = READY_RANDOM;
    u_readout.stall_percent = 5;
    release_core();
    wait_frames(2);
    if (current.saturated_frames < 1)
      bench_fail("SATURATED is not set with 2^31 on one word for three spectra");
    saturated = current.saturated_frames;

    // Fold full-scale noise onto the lowest words
    constant_on = 1'b0;
    full_scale = 1'b1;
    load_doppler(0, slope_of(-0.99), 0, 0, -1, taken);
    wait_covered(taken + 5);

    // Split full-scale DC three to one between words 512 and 513, with gaps in smp_valid
    full_scale = 1'b0;
    constant_on = 1'b1;
    constant_i = 127;
    constant_q = -128;
    valid_percent = 75;
    load_doppler(offset_of(0.25), 0, 0, 0, -1, taken);
    wait_covered(taken + 5);
    valid_percent = 100;
    if (current.saturated_frames < saturated + 1)
      bench_fail("SATURATED is not set with three quarters of 2^31 on one word for three spectra");
    check_drop_count();
  endtask

  // SCALE settings other than all ones, saturation inside the FFT, and tones in their own bins
  task automatic run_scaling();
    bit [9:0] scales[4] = '{10'h3F0, 10'h000, 10'h155, 10'h2AA};

    reg_write(REG_SPECTRA, 2);
    u_readout.ready_mode = READY_RANDOM;
    u_readout.stall_percent = 5;
    foreach (scales[setting]) begin
      if (setting > 0) begin
        assert_core_reset(1'b1);
        wait_core_cycles(8);
      end
      reg_write(REG_SCALE, 32'(scales[setting]));
      tone_bins.delete();
      tone_amplitudes.delete();
      case (setting)
        0: begin
          // Small tones in both halves of their coarse channels
          noise_amplitude = 0;
          tone_bins = '{140, 300, 724, 912};
          tone_amplitudes = '{4.0, 4.0, 4.0, 4.0};
        end
        1: begin
          // Full-scale noise through unscaled stages saturates butterflies and twiddle products
          full_scale = 1'b1;
        end
        2: begin
          full_scale = 1'b0;
          noise_amplitude = 12;
          tone_bins = '{700};
          tone_amplitudes = '{60.0};
        end
        default: begin
          noise_amplitude = 20;
          tone_bins = '{300};
          tone_amplitudes = '{90.0};
        end
      endcase
      release_core();
      if (setting == 0)
        current.tone_words = '{140, 300, 724, 912};
      current.tone_from = 1;
      wait_frames(2, 12);
    end
  endtask

  // Cases 2 and 6: strobes at and one cycle after a frame's first sample, a power step at the
  // strobe, an overrun under the strobe, and a change to the count source with the strobe low
  task automatic run_strobe();
    int spectrum;

    reg_write(REG_CONTROL, 1);
    reg_write(REG_SPECTRA, 2);
    noise_amplitude = 10;
    tone_bins = '{520};
    tone_amplitudes = '{30.0};
    step_at = 6 * BINS + 1;
    step_shift = 3;

    // Strobes by the sample taken in the same cycle
    strobe_at[0] = 1'b1;
    strobe_at[3 * BINS] = 1'b1;
    strobe_at[6 * BINS + 1] = 1'b1;
    for (int n = 9 * BINS - 4; n <= 9 * BINS - 2; n++)
      strobe_at[n] = 1'b1;
    for (int n = 12 * BINS - 1; n <= 12 * BINS + 1; n++)
      strobe_at[n] = 1'b1;
    strobe_at[16 * BINS] = 1'b1;
    release_core();

    // Gaps in smp_valid while strobes are given
    wait_samples(8 * BINS);
    valid_percent = 85;
    wait_samples(14 * BINS);
    valid_percent = 100;
    wait_frames(5, 30);
    if (!current.tags.exists(3) || !current.tags.exists(7) || !current.tags.exists(9)
        || !current.tags.exists(12) || !current.tags.exists(13) || !current.tags.exists(16))
      bench_fail("the bench did not tag the spectra it meant to");

    // Change to the count source while the strobe stays low; the next spectrum boundary ends the
    // integration
    calibrate_boundaries(0, 0, 0, 0, spectrum);
    spectrum = spectrum_after(core_edges + 300);
    wait_until_edge(boundary_edge(spectrum) + 300);
    reg_write(REG_CONTROL, 0);
    current.change_pending = 1'b1;
    current.change_source = 0;
    current.change_low = spectrum + 1;
    current.change_high = spectrum + 1;
    $display("source changed to count in spectrum %0d", spectrum);
    wait_covered(spectrum + 4);

    // Change back to the strobe source in the first spectrum of an integration, and tag a spectrum
    // four frames on
    spectrum += 1;
    while (boundary_edge(spectrum) < core_edges + 300)
      spectrum += 2;
    wait_until_edge(boundary_edge(spectrum) + 300);
    reg_write(REG_CONTROL, 1);
    current.change_pending = 1'b1;
    current.change_source = 1;
    current.change_low = spectrum + 1;
    current.change_high = spectrum + 1;
    strobe_at[BINS * (current.samples / BINS + 4)] = 1'b1;
    $display("source changed to strobe in spectrum %0d", spectrum);
    wait_covered(spectrum + 2);
  endtask

  // Skipped boundaries: counters, header flags and the overrun interrupt
  task automatic run_overrun();
    int frames;
    int spectrum;
    bit [31:0] value;

    reg_write(REG_SPECTRA, 2);
    reg_write(REG_IRQ_ENABLE, IRQ_OVERRUN);
    noise_amplitude = 8;
    tone_bins = '{520};
    tone_amplitudes = '{30.0};
    u_readout.ready_mode = READY_RANDOM;
    u_readout.stall_percent = 5;
    release_core();
    wait_frames(2);
    reg_expect(REG_IRQ_STATUS, 0, "before any overrun", IRQ_OVERRUN);
    expect_irq(1'b0, "before any overrun");

    for (int episode = 0; episode < 2; episode++) begin
      // Stall the readout so that boundaries are skipped
      u_readout.ready_mode = READY_STALLED;
      wait_core_cycles((episode == 0) ? 4 * BINS + 300 : 7 * BINS);
      reg_expect(REG_STATUS, 32'h2, "with the dump stalled by the readout", 32'h2);
      reg_read(REG_OVERRUN_COUNT, value);
      if (value == 0)
        bench_fail("OVERRUN_COUNT is 0 with the readout stalled for four spectra");
      $display("readout released with OVERRUN_COUNT %0d", value);
      u_readout.ready_mode = READY_RANDOM;
      frames = current.frames_checked;
      wait_frames(frames + 3);
      reg_expect(REG_IRQ_STATUS, IRQ_OVERRUN, "after skipped boundaries", IRQ_OVERRUN);
      expect_irq(1'b1, "with OVERRUN set and enabled");

      // Clear the flag
      reg_write(REG_IRQ_STATUS, IRQ_OVERRUN);
      reg_expect(REG_IRQ_STATUS, 0, "after clearing OVERRUN", IRQ_OVERRUN);
      expect_irq(1'b0, "after clearing OVERRUN");
    end
    if (current.skipped < 2)
      bench_fail($sformatf("only %0d boundaries were skipped", current.skipped));

    // Counters once the readout keeps up
    frames = current.frames_checked;
    wait_frames(frames + 2);
    reg_expect(REG_OVERRUN_COUNT, current.skipped, "after the overrun frames were checked");
    reg_expect(REG_SEQUENCE, current.next_sequence, "right after a frame");
    reg_expect(REG_STATUS, current.next_sequence % 2, "right after a frame", 32'h1);

    // A new count is taken at the next candidate; candidates fall before even spectra
    calibrate_boundaries(0, 0, 0, 0, spectrum);
    spectrum = spectrum_after(core_edges + 300);
    if (spectrum % 2 != 0)
      spectrum++;
    wait_until_edge(boundary_edge(spectrum) + 400);
    reg_write(REG_SPECTRA, 3);
    current.count_from[spectrum + 2] = 3;
    $display("SPECTRA set to 3 during the integration from spectrum %0d", spectrum);
    wait_covered(spectrum + 7);

    // A count written before a skipped candidate is taken there
    spectrum += 2;
    while (boundary_edge(spectrum) < core_edges + 300)
      spectrum += 3;
    wait_until_edge(boundary_edge(spectrum) + 100);
    u_readout.ready_mode = READY_STALLED;
    wait_until_edge(boundary_edge(spectrum + 1) + 100);
    reg_write(REG_SPECTRA, 2);
    current.count_from[spectrum] = 2;
    current.first_period_from[spectrum] = 3;
    $display("SPECTRA set to 2 during the integration from spectrum %0d, with the readout stalled", spectrum);
    wait_until_edge(boundary_edge(spectrum + 6) + 100);
    u_readout.ready_mode = READY_RANDOM;
    wait_covered(spectrum + 12);
    reg_expect(REG_OVERRUN_COUNT, current.skipped, "after the count changed at a skipped candidate");
  endtask

  // Cut a frame by a core reset once the receiver holds a number of its words
  task automatic cut_by_core_reset(input int words, input int hold_cycles, input bit check_registers);
    int aborted;
    longint limit;

    u_readout.stall_at = words;
    u_readout.ready_mode = READY_STALL_AT;
    limit = core_edges + 8 * BINS;
    while (!(u_readout.open_words() == words && rd_valid === 1'b1)) begin
      @(negedge clk_rd);
      if (core_edges > limit)
        bench_fail($sformatf("the receiver never held %0d words with the next one presented", words));
    end
    aborted = aborted_frames;
    assert_core_reset(1'b1);

    // Counters read their reset values while the core is in reset
    if (check_registers) begin
      reg_expect(REG_STATUS, 32'h4, "while the core is in reset", 32'h4);
      reg_expect(REG_SPECTRUM, 0, "while the core is in reset");
      reg_expect(REG_SEQUENCE, 0, "while the core is in reset");
      reg_expect(REG_OVERRUN_COUNT, 0, "while the core is in reset");
      reg_expect(REG_LOST_COUNT, 0, "while the core is in reset");
      reg_expect(REG_DROP_COUNT, 0, "while the core is in reset");
    end
    wait_core_cycles(hold_cycles);
    u_readout.ready_mode = READY_RANDOM;
    u_readout.stall_percent = 30;
    release_core();
    wait_aborted(aborted + 1);
    if (last_aborted_words != words + 1)
      bench_fail($sformatf("frame cut with %0d words taken and one presented ended after %0d words", words,
                           last_aborted_words));
  endtask

  // R2, R4, R5 and case 3: core reset in mid-dump, while the dump path is idle, and after overruns
  // just before a boundary, each with sample 0 taken in the first cycle after the reset ends
  task automatic run_reset_core();
    int aborted;
    int spectrum;
    bit [31:0] value;

    reg_write(REG_SPECTRA, 2);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    noise_amplitude = 8;
    tone_bins = '{520};
    tone_amplitudes = '{30.0};
    u_readout.ready_mode = READY_RANDOM;
    u_readout.stall_percent = 10;
    release_core();
    wait_frames(2);

    // Case 3: with 1,024 words accepted the abort word is word 1,025
    cut_by_core_reset(1023, 30, 1'b1);
    wait_frames(2);

    // R4: cut at word 300 while rd_ready stalls
    cut_by_core_reset(299, 10, 1'b0);
    wait_frames(2);

    // R2: reset while the dump path is idle gives no phantom words
    u_readout.ready_mode = READY_ALWAYS;
    wait_idle();
    aborted = aborted_frames;
    core_reset(8, 1'b0);
    wait_frames(2);
    if (aborted_frames != aborted)
      bench_fail("an abort word followed a core reset with no frame open");

    // R5: overruns, then a reset just before a boundary raises no event
    u_readout.ready_mode = READY_STALLED;
    do begin
      wait_core_cycles(BINS);
      reg_read(REG_OVERRUN_COUNT, value);
    end while (value < 3 || value % 2 == 0);
    $display("readout released with OVERRUN_COUNT %0d", value);
    u_readout.ready_mode = READY_ALWAYS;
    wait_frames(current.frames_checked + 2);
    calibrate_boundaries(0, 0, 0, 0, spectrum);
    wait_idle();
    if (current.next_sequence % 2 == 0) begin
      wait_frames(current.frames_checked + 1);
      wait_idle();
    end
    reg_write(REG_IRQ_STATUS, 32'hF);
    reg_expect(REG_IRQ_STATUS, 0, "after clearing every flag");
    spectrum = spectrum_after(core_edges + 200);
    wait_until_edge(boundary_edge(spectrum) - 2);
    core_reset(12, 1'b0);
    expect_quiet(1500, "a core reset that followed overruns");
    reg_expect(REG_OVERRUN_COUNT, 0, "after the core reset");
    reg_expect(REG_LOST_COUNT, 0, "after the core reset");
    wait_frames(2);
  endtask

  // Keep a register reset clear of candidate boundaries, which fall before every third spectrum
  task automatic avoid_candidate(input int margin);
    int spectrum;

    spectrum = spectrum_after(core_edges - 16);
    while (boundary_edge(spectrum) <= core_edges + margin) begin
      if (spectrum % 3 == 0)
        wait_until_edge(boundary_edge(spectrum) + 16);
      spectrum++;
    end
  endtask

  // R5: register reset in mid-traffic, mid-dump, while idle, after overruns and just before a
  // candidate boundary, each with a write in the first cycle after the reset ends
  task automatic run_reset_cfg();
    bit [31:0] earlier;
    bit [31:0] later;
    bit [31:0] value;
    int candidate;

    reg_write(REG_SPECTRA, 3);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    noise_amplitude = 8;
    tone_bins = '{520};
    tone_amplitudes = '{30.0};
    u_readout.ready_mode = READY_RANDOM;
    u_readout.stall_percent = 5;
    release_core();
    wait_core_cycles(2 * BINS);
    measure_write_latency();

    // Running Doppler values that every register reset must leave alone
    calibrate_boundaries(offset_of(2.5), slope_of(0.001), offset_of(0.1), 0, candidate);
    wait_frames(1);

    // Mid-traffic
    avoid_candidate(120);
    cfg_reset(6, 1'b1, REG_SPECTRA, 3);
    reg_expect(REG_ID, 32'h5342_0001, "after the register reset");
    reg_expect(REG_CONTROL, 0, "after the register reset");
    reg_expect(REG_SCALE, 32'h3FF, "after the register reset");
    reg_expect(REG_OFFSET, 0, "after the register reset");
    reg_expect(REG_SLOPE, 0, "after the register reset");
    reg_expect(REG_OFFSET_RATE, 0, "after the register reset");
    reg_expect(REG_SLOPE_RATE, 0, "after the register reset");
    reg_expect(REG_LOAD, 0, "after the register reset");
    reg_expect(REG_IRQ_STATUS, 0, "after the register reset");
    reg_expect(REG_IRQ_ENABLE, 0, "after the register reset");
    reg_expect(REG_SPECTRA, 3, "after the first write");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    wait_frames(current.frames_checked + 1);

    // Mid-dump
    while (u_readout.open_words() < 200)
      @(negedge clk_rd);
    avoid_candidate(120);
    cfg_reset(6, 1'b1, REG_SPECTRA, 3);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    wait_frames(current.frames_checked + 2);

    // While the dump path is idle
    wait_idle();
    avoid_candidate(120);
    cfg_reset(6, 1'b1, REG_SPECTRA, 3);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    wait_frames(current.frames_checked + 1);

    // R5: after overruns, no event appears once the reset ends
    u_readout.ready_mode = READY_STALLED;
    wait_core_cycles(7 * BINS);
    u_readout.ready_mode = READY_ALWAYS;
    wait_frames(current.frames_checked + 2);
    wait_idle();
    reg_read(REG_OVERRUN_COUNT, earlier);
    if (earlier == 0)
      bench_fail("no boundary was skipped with the readout stalled for seven spectra");
    reg_write(REG_IRQ_STATUS, 32'hF);
    avoid_candidate(120);
    cfg_reset(6, 1'b1, REG_SPECTRA, 3);
    reg_write(REG_IRQ_ENABLE, 32'hF);
    reg_read(REG_IRQ_STATUS, value);
    reg_read(REG_OVERRUN_COUNT, later);
    if (value != 0 && !(value == IRQ_OVERRUN && later != earlier))
      bench_fail($sformatf("IRQ_STATUS reads %08h after the register reset, OVERRUN_COUNT %0d then %0d", value,
                           earlier, later));
    expect_irq(1'b0, "after the register reset");

    // R5: reset around a candidate boundary; the active count stays 3
    for (int distance = -4; distance <= 2; distance += 2) begin
      candidate = spectrum_after(core_edges + 600);
      while (candidate % 3 != 0)
        candidate++;
      wait_until_edge(boundary_edge(candidate) + distance);
      cfg_reset(6, 1'b0, REG_SPECTRA, 3);
      reg_write(REG_IRQ_ENABLE, 32'hF);
      $display("register reset %0d edges from the candidate boundary before spectrum %0d", distance, candidate);
      wait_until_edge(boundary_edge(candidate) + 200);
    end
    wait_frames(current.frames_checked + 3);
  endtask

  // R2, R3, R5 and case 5: readout reset in mid-dump, with the last word in the FIFO, while idle,
  // and after overruns just before a boundary, with rd_ready high from the first cycle after it
  task automatic run_reset_rd();
    int aborted;
    int spectrum;
    bit [31:0] status;
    bit [31:0] earlier;
    bit [31:0] later;
    bit [31:0] value;
    longint limit;

    reg_write(REG_SPECTRA, 2);
    reg_write(REG_IRQ_ENABLE, IRQ_LOST);
    noise_amplitude = 8;
    tone_bins = '{520};
    tone_amplitudes = '{30.0};
    u_readout.ready_mode = READY_RANDOM;
    u_readout.stall_percent = 5;
    release_core();
    wait_frames(2);

    // R3: cut the dump at bin 414; the next integration in that buffer must start clean
    u_readout.stall_at = 415;
    u_readout.ready_mode = READY_STALL_AT;
    while (!(u_readout.open_words() == 415 && rd_valid === 1'b1))
      @(negedge clk_rd);
    aborted = aborted_frames;
    readout_reset(5, 1'b1);
    wait_aborted(aborted + 1);
    reg_expect(REG_LOST_COUNT, 1, "after a readout reset in mid-dump");
    reg_expect(REG_IRQ_STATUS, IRQ_LOST, "after a readout reset in mid-dump", IRQ_LOST);
    expect_irq(1'b1, "with LOST set and enabled");
    reg_write(REG_IRQ_STATUS, IRQ_LOST);
    expect_irq(1'b0, "after clearing LOST");
    wait_frames(current.frames_checked + 3);

    // Case 5: the last word is in the FIFO but not yet read
    u_readout.stall_at = 1015;
    u_readout.ready_mode = READY_STALL_AT;
    while (!(u_readout.open_words() == 1015 && rd_valid === 1'b1))
      @(negedge clk_rd);
    limit = core_edges + 4 * BINS;
    do begin
      reg_read(REG_STATUS, status);
      if (core_edges > limit)
        bench_fail("the dump did not finish with ten words left in the FIFO");
    end while (status[1]);
    wait_core_cycles(40);
    aborted = aborted_frames;
    readout_reset(5, 1'b1);
    wait_aborted(aborted + 1);
    reg_expect(REG_LOST_COUNT, 2, "after a readout reset with the frame's last word unread");
    wait_frames(current.frames_checked + 2);

    // R2: reset while the dump path is idle gives one abort word and loses nothing
    wait_idle();
    aborted = aborted_frames;
    readout_reset(5, 1'b1);
    wait_aborted(aborted + 1);
    if (last_aborted_words != 0)
      bench_fail("the abort word after an idle readout reset closed a frame");
    wait_core_cycles(100);
    reg_expect(REG_LOST_COUNT, 2, "after a readout reset with no frame outstanding");
    wait_frames(current.frames_checked + 2);

    // R5: after overruns, a reset just before a boundary raises only LOST
    calibrate_boundaries(0, 0, 0, 0, spectrum);
    wait_idle();
    u_readout.ready_mode = READY_STALLED;
    limit = core_edges + 8 * BINS;
    do begin
      wait_core_cycles(BINS);
      reg_read(REG_OVERRUN_COUNT, earlier);
      if (core_edges > limit)
        bench_fail("no boundary was skipped with the readout stalled");
    end while (earlier == 0 || rd_valid !== 1'b1);
    reg_write(REG_IRQ_STATUS, 32'hF);
    spectrum = spectrum_after(core_edges + 200);
    wait_until_edge(boundary_edge(spectrum) - 3);
    aborted = aborted_frames;
    readout_reset(5, 1'b0);
    wait_aborted(aborted + 1);
    reg_read(REG_OVERRUN_COUNT, later);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[2])
      bench_fail("IRQ_STATUS.LOST is 0 after losing a frame");
    if (value[1] && later == earlier)
      bench_fail("IRQ_STATUS.OVERRUN set by the readout reset with no boundary skipped");
    reg_expect(REG_LOST_COUNT, 3, "after the readout reset that followed overruns");
    wait_frames(current.frames_checked + 2);
  endtask

  // Offset of a coming clk_rd edge after the clk_core edge before it, in picoseconds
  function automatic longint readout_phase(longint readout_edge);
    longint edge_ps;
    longint core_ps;

    edge_ps = longint'(u_readout.edge_time * 1000.0) + (readout_edge - u_readout.edges) * READOUT_PERIOD_PS;
    core_ps = longint'(core_edge_time * 1000.0);
    return (edge_ps - core_ps) % (core_low_ps + core_high_ps);
  endfunction

  // Take a frame's last word at a clk_rd edge near a phase, and assert the readout reset a quarter
  // period after the edge that lies a number of edges from it
  task automatic lost_window_trial(input longint phase_ps, input int position, inout bit [31:0] lost_count,
                                   inout int failures);
    longint period_ps;
    longint take_edge;
    longint distance;
    longint best_distance;
    longint limit;
    longint reset_ps;
    longint reset_phase;
    int aborted;
    int lost_before;
    bit lost;
    bit [31:0] count;
    bit [31:0] status;
    string trial;

    // Hold the last word of the next frame
    u_readout.take_edge = 0;
    u_readout.stall_at = FRAME_WORDS - 1;
    u_readout.ready_mode = READY_TAKE_AT;
    limit = core_edges + 8 * BINS;
    while (!(u_readout.open_words() == FRAME_WORDS - 1 && rd_valid === 1'b1)) begin
      @(negedge clk_rd);
      if (core_edges > limit)
        bench_fail("no frame reached its last word");
    end

    // Choose the taking edge at least five edges on, nearest the phase
    period_ps = core_low_ps + core_high_ps;
    best_distance = period_ps;
    take_edge = 0;
    for (longint candidate = u_readout.edges + 5; candidate < u_readout.edges + 37; candidate++) begin
      distance = readout_phase(candidate) - phase_ps;
      if (distance < 0)
        distance = -distance;
      if (period_ps - distance < distance)
        distance = period_ps - distance;
      if (distance < best_distance) begin
        best_distance = distance;
        take_edge = candidate;
      end
    end
    u_readout.take_edge = take_edge;
    trial = $sformatf("last word at clk_rd edge %0d, %0.3f ns after a clk_core edge; reset after edge %0d (%0d)",
                      take_edge, real'(readout_phase(take_edge)) / 1000.0, take_edge + position, position);

    // Assert the reset between two clk_rd edges, so that the taking edge is clearly before or after it
    do begin
      @(posedge clk_rd);
      #(READOUT_PERIOD_PS / 4 * 1ps);
    end while (u_readout.edges < take_edge + position);
    reset_ps = longint'(u_readout.edge_time * 1000.0) + READOUT_PERIOD_PS / 4;
    reset_phase = (reset_ps - longint'(core_edge_time * 1000.0)) % period_ps;
    trial = {trial, $sformatf(" at %0.3f ns, %0.3f ns after a clk_core edge", real'(reset_ps) / 1000.0,
                              real'(reset_phase) / 1000.0)};
    aborted = aborted_frames;
    lost_before = current.frames_lost;
    readout_reset(3, 1'b0);
    wait_aborted(aborted + 1);

    // The frame is lost exactly when its last word was not taken before the reset
    lost = position < 0;
    if (!lost && u_readout.last_word_edge != take_edge)
      bench_fail($sformatf("%s: the last word was taken at edge %0d", trial, u_readout.last_word_edge));
    if (lost && last_aborted_words != FRAME_WORDS - 1)
      bench_fail($sformatf("%s: the frame was cut after %0d words", trial, last_aborted_words));
    if (current.frames_lost - lost_before != int'(lost))
      bench_fail($sformatf("%s: the checker counted %0d frames lost", trial, current.frames_lost - lost_before));

    // Let the write side and the register domain settle, then read the count and the flag
    wait_core_cycles(32);
    reg_read(REG_LOST_COUNT, count);
    reg_read(REG_IRQ_STATUS, status);
    if (count - lost_count != 32'(lost) || status[2] != lost) begin
      failures++;
      $display("LOST WINDOW MISMATCH %s: LOST_COUNT advanced by %0d and IRQ_STATUS.LOST is %0d, expected %0d and %0d",
               trial, count - lost_count, status[2], lost, lost);
    end else begin
      $display("lost window trial passed, %s: LOST_COUNT advanced by %0d, IRQ_STATUS.LOST %0d", trial,
               count - lost_count, status[2]);
    end
    lost_count = count;
    current.readout_resets = 0;

    // Clear LOST for the next trial
    reg_write(REG_IRQ_STATUS, IRQ_LOST);
    reg_expect(REG_IRQ_STATUS, 0, "after clearing LOST", IRQ_LOST);
  endtask

  // D1: a readout reset from three clk_rd edges before to seven after the edge that takes a frame's
  // last word, at three phases of that edge against clk_core
  task automatic run_lost_window();
    longint phases_ps[3] = '{1000, 4700, 8400};
    bit [31:0] lost_count;
    int failures;
    int trials;

    reg_write(REG_SPECTRA, 2);
    noise_amplitude = 8;
    tone_bins = '{520};
    tone_amplitudes = '{30.0};
    release_core();
    lost_count = 0;
    failures = 0;
    trials = 0;
    foreach (phases_ps[p]) begin
      $display("lost window at phase %0.3f ns of the taking edge after a clk_core edge", real'(phases_ps[p]) / 1000.0);
      for (int position = -3; position <= 7; position++) begin
        lost_window_trial(phases_ps[p], position, lost_count, failures);
        trials++;
      end
    end
    u_readout.ready_mode = READY_ALWAYS;
    if (failures > 0)
      bench_fail($sformatf("%0d of %0d lost window trials gave a wrong LOST_COUNT or IRQ_STATUS.LOST", failures,
                           trials));
    else
      $display("%0d lost window trials passed", trials);
  endtask

  // Every register: reset values, byte strobes, access orders, the same-edge rules, unmapped
  // addresses, W1C and irq
  bit [31:0] register_value[bit [11:0]];

  function automatic bit [31:0] register_mask(bit [11:0] address);
    case (address)
      REG_CONTROL:    return 32'h1;
      REG_SPECTRA:    return 32'hFFFF;
      REG_SCALE:      return 32'h3FF;
      REG_IRQ_ENABLE: return 32'hF;
      default:        return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Expected value of a writable register after a write through byte strobes
  function automatic bit [31:0] merge_write(bit [11:0] address, bit [31:0] old_value, bit [31:0] data,
                                            bit [3:0] strobe);
    bit [31:0] value;

    value = old_value;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      if (strobe[byte_index])
        value[8 * byte_index +: 8] = data[8 * byte_index +: 8];
    value &= register_mask(address);
    if (address == REG_SPECTRA && value < 2)
      value = 2;
    return value;
  endfunction

  task automatic check_reset_values(input bit core_in_reset, input string when);
    reg_expect(REG_ID, 32'h5342_0001, when);
    reg_expect(REG_CONTROL, 0, when);
    reg_expect(REG_SPECTRA, 16, when);
    reg_expect(REG_SCALE, 32'h3FF, when);
    reg_expect(REG_OFFSET, 0, when);
    reg_expect(REG_SLOPE, 0, when);
    reg_expect(REG_OFFSET_RATE, 0, when);
    reg_expect(REG_SLOPE_RATE, 0, when);
    reg_expect(REG_LOAD, 0, when);
    reg_expect(REG_LOAD_SPECTRUM, 0, when);
    reg_expect(REG_SPECTRUM, 0, when);
    reg_expect(REG_SEQUENCE, 0, when);
    reg_expect(REG_OVERRUN_COUNT, 0, when);
    reg_expect(REG_DROP_COUNT, 0, when);
    reg_expect(REG_LOST_COUNT, 0, when);
    reg_expect(REG_STATUS, core_in_reset ? 32'h4 : 32'h0, when);
    reg_expect(REG_IRQ_STATUS, 0, when);
    reg_expect(REG_IRQ_ENABLE, 0, when);
  endtask

  task automatic run_axi();
    bit [11:0] writable[8] = '{REG_CONTROL, REG_SPECTRA, REG_SCALE, REG_OFFSET, REG_SLOPE, REG_OFFSET_RATE,
                               REG_SLOPE_RATE, REG_IRQ_ENABLE};
    bit [11:0] read_only[8] = '{REG_ID, REG_LOAD_SPECTRUM, REG_SPECTRUM, REG_SEQUENCE, REG_OVERRUN_COUNT,
                                REG_DROP_COUNT, REG_LOST_COUNT, REG_STATUS};
    bit [11:0] unmapped[8] = '{12'h048, 12'h04C, 12'h0FC, 12'h100, 12'h144, 12'h400, 12'h808, 12'hFFC};
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [3:0] strobe;
    bit [1:0] response;
    bit [1:0] second_response;
    int same_edge;
    int taken;
    longint accepted;
    longint low;
    longint high;
    longint limit;
    longint target;

    // Reset values with the core held in reset
    check_reset_values(1'b1, "after reset with the core held in reset");
    foreach (writable[r])
      register_value[writable[r]] = (writable[r] == REG_SPECTRA) ? 16 : (writable[r] == REG_SCALE) ? 32'h3FF : 0;

    // Writes to read-only registers change nothing
    foreach (read_only[r]) begin
      u_axil.write(read_only[r], 32'hFFFF_FFFF, 4'hF, response);
      if (response != 2'b00)
        bench_fail($sformatf("write to read-only %s gave response %0d", register_name(read_only[r]), response));
    end
    check_reset_values(1'b1, "after writes to read-only registers");
    $display("reset values and read-only registers checked");

    // Byte strobes on every writable register, in random orders, with address bits 1 and 0 set at random
    for (int access = 0; access < 80; access++) begin
      address = writable[random.range(0, 7)];
      if (random.chance(50)) begin
        data = random.next();
        strobe = 4'(random.next());
        if (address == REG_SPECTRA && data[15:0] < 2)
          data[15:8] = 8'h5A;
        if (address == REG_SPECTRA && strobe[1:0] == 2'b01 && register_value[address][15:8] == 0)
          strobe[1] = 1'b1;
        if (address == REG_SPECTRA && strobe[1:0] == 2'b10 && register_value[address][7:0] < 2)
          strobe[0] = 1'b1;
        u_axil.write(address | 12'(random.range(0, 3)), data, strobe, response);
        if (response != 2'b00)
          bench_fail($sformatf("write to %s gave response %0d", register_name(address), response));
        register_value[address] = merge_write(address, register_value[address], data, strobe);
      end else begin
        u_axil.read(address | 12'(random.range(0, 3)), value, response);
        if (response != 2'b00 || value !== register_value[address])
          bench_fail($sformatf("%s reads %08h (response %0d), expected %08h", register_name(address), value,
                               response, register_value[address]));
      end
    end
    foreach (writable[r])
      reg_expect(writable[r], register_value[writable[r]], "after writes through byte strobes");
    $display("byte strobes checked on every writable register");

    // SPECTRA stores 2 for a write of 0 or 1
    reg_write(REG_SPECTRA, 0);
    reg_expect(REG_SPECTRA, 2, "after a write of 0");
    reg_write(REG_SPECTRA, 1);
    reg_expect(REG_SPECTRA, 2, "after a write of 1");
    register_value[REG_SPECTRA] = 2;

    // Unmapped addresses give SLVERR, read 0 and write nothing
    foreach (unmapped[u]) begin
      u_axil.read(unmapped[u], value, response);
      if (response != 2'b10 || value != 0)
        bench_fail($sformatf("read of unmapped %03h gave %08h, response %0d", unmapped[u], value, response));
      u_axil.write(unmapped[u], 32'hFFFF_FFFF, 4'hF, response);
      if (response != 2'b10)
        bench_fail($sformatf("write to unmapped %03h gave response %0d", unmapped[u], response));
    end
    foreach (writable[r])
      reg_expect(writable[r], register_value[writable[r]], "after writes to unmapped addresses");
    reg_expect(REG_IRQ_STATUS, 0, "after writes to unmapped addresses");
    reg_expect(REG_LOAD, 0, "after writes to unmapped addresses");
    $display("unmapped addresses checked");

    // A read and a write of one register accepted at one edge: the read returns the old value
    same_edge = 0;
    u_axil.random_delays = 1'b0;
    for (int trial = 0; trial < 12; trial++) begin
      address = writable[3 + trial % 5];
      old_value = register_value[address];
      data = random.next();
      fork
        begin
          u_axil.write(address, data, 4'hF, response);
        end
        begin
          repeat (trial % 3)
            u_axil.tick();
          u_axil.read(address, value, response);
        end
      join
      register_value[address] = merge_write(address, old_value, data, 4'hF);
      if (u_axil.read_edge <= u_axil.write_edge) begin
        if (u_axil.read_edge == u_axil.write_edge)
          same_edge++;
        if (value !== old_value)
          bench_fail($sformatf("read of %s accepted %0s the write returned %08h, expected the old %08h",
                               register_name(address), (u_axil.read_edge == u_axil.write_edge) ? "at the edge of" : "before",
                               value, old_value));
      end else if (value !== register_value[address]) begin
        bench_fail($sformatf("read of %s accepted after the write returned %08h, expected %08h",
                             register_name(address), value, register_value[address]));
      end
    end
    u_axil.random_delays = 1'b1;
    if (same_edge == 0)
      bench_fail("a read and a write presented together were never accepted at one edge");
    $display("read and write at one edge checked %0d times", same_edge);

    // Reads and writes of different registers at once, with random delays
    fork
      begin
        for (int n = 0; n < 16; n++) begin
          data = random.next();
          u_axil.write(REG_OFFSET_RATE, data, 4'hF, response);
          register_value[REG_OFFSET_RATE] = data;
        end
      end
      begin
        bit [31:0] read_value;
        bit [1:0] read_response;
        for (int n = 0; n < 16; n++) begin
          u_axil.read(REG_ID, read_value, read_response);
          if (read_value != 32'h5342_0001 || read_response != 2'b00)
            bench_fail($sformatf("ID reads %08h during writes", read_value));
        end
      end
    join
    reg_expect(REG_OFFSET_RATE, register_value[REG_OFFSET_RATE], "after concurrent accesses");

    // A second request waits while the response of the first is held
    u_axil.write_behind_response(REG_OFFSET, 32'h1357_9BDF, REG_SLOPE, 32'h2468_ACE0, 5, response, second_response);
    if (response != 2'b00 || second_response != 2'b00)
      bench_fail($sformatf("writes behind a held response gave responses %0d and %0d", response, second_response));
    register_value[REG_OFFSET] = 32'h1357_9BDF;
    register_value[REG_SLOPE] = 32'h2468_ACE0;
    u_axil.read_behind_data(REG_OFFSET, REG_SLOPE, 5, value, data);
    if (value != 32'h1357_9BDF || data != 32'h2468_ACE0)
      bench_fail($sformatf("reads behind held data returned %08h and %08h", value, data));
    $display("requests behind a held response checked");

    // A LOAD request acts only with its byte enabled
    reg_write(REG_LOAD, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_LOAD, 0, "after a request without its byte enabled");

    // Run the core; irq follows FRAME and its enable
    reg_write(REG_SCALE, 32'h3FF);
    reg_write(REG_CONTROL, 0);
    reg_write(REG_SPECTRA, 2);
    reg_write(REG_OFFSET, 0);
    reg_write(REG_SLOPE, 0);
    reg_write(REG_OFFSET_RATE, 0);
    reg_write(REG_SLOPE_RATE, 0);
    reg_write(REG_IRQ_ENABLE, 0);
    noise_amplitude = 8;
    tone_bins = '{520};
    tone_amplitudes = '{30.0};
    release_core();
    reg_expect(REG_STATUS, 0, "after the core reset ended", 32'h4);
    wait_frames(1);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, "after a dump", IRQ_FRAME);
    expect_irq(1'b0, "with FRAME set but not enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_FRAME);
    expect_irq(1'b1, "with FRAME set and enabled");
    reg_write(REG_IRQ_STATUS, 32'hF, 4'b1110);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, "after a clear without its byte enabled", IRQ_FRAME);
    reg_write(REG_IRQ_STATUS, 0);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, "after writing 0", IRQ_FRAME);
    reg_write(REG_IRQ_STATUS, IRQ_FRAME);
    reg_expect(REG_IRQ_STATUS, 0, "after clearing FRAME", IRQ_FRAME);
    expect_irq(1'b0, "after clearing FRAME");
    reg_write(REG_IRQ_ENABLE, 0);

    // A LOAD request with its byte enabled, then the LOAD flag
    load_doppler(offset_of(1.5), 0, 0, 0, -1, taken);
    reg_expect(REG_IRQ_STATUS, IRQ_LOAD, "after a load", IRQ_LOAD);
    reg_write(REG_IRQ_STATUS, IRQ_LOAD);
    reg_expect(REG_IRQ_STATUS, 0, "after clearing LOAD", IRQ_LOAD);

    // The readout reset shows in STATUS
    u_readout.ready_mode = READY_ALWAYS;
    wait_idle();
    @(posedge clk_rd);
    #1ns;
    rst_rd_n = 1'b0;
    current.readout_resets++;
    reg_expect(REG_STATUS, 32'h8, "while the readout is in reset", 32'h8);
    @(posedge clk_rd);
    #1ns;
    rst_rd_n = 1'b1;
    wait_core_cycles(20);
    reg_expect(REG_STATUS, 32'h0, "after the readout reset", 32'h8);
    reg_expect(REG_LOST_COUNT, 0, "after a readout reset with the dump path idle");
    current.readout_resets = 0;

    // W1C in the edge of the event: with the readout stalled every candidate is skipped, so the
    // overrun event repeats every 2,048 clk_core edges
    u_readout.ready_mode = READY_STALLED;
    u_axil.random_delays = 1'b0;
    reg_write(REG_IRQ_STATUS, 32'hF);
    low = u_axil.core_edges;
    limit = core_edges + 8 * BINS;
    forever begin
      reg_read(REG_IRQ_STATUS, value);
      if (value[1])
        break;
      low = u_axil.read_edge;
      if (core_edges > limit)
        bench_fail("no overrun with the readout stalled");
    end
    high = u_axil.read_edge - 2;
    $display("overrun event at a clk_cfg edge from %0d to %0d", low, high);

    // Narrow the event edge: a read at edge R returns 1 once the event edge lies before R
    while (low < high) begin
      reg_write(REG_IRQ_STATUS, IRQ_OVERRUN);
      target = low + 2;
      while (target < core_edges + 200)
        target += 2048;
      u_axil.read_at(REG_IRQ_STATUS, target, value, accepted);
      if (accepted != target)
        bench_fail($sformatf("read aimed at edge %0d was accepted at %0d", target, accepted));
      if (value[1])
        high = low;
      else
        low += 2;
    end
    $display("overrun event at clk_cfg edges %0d + 2,048 n", low);

    // Clear before, at and after the event edge; the event wins at its own edge
    for (int distance = -2; distance <= 2; distance += 2) begin
      reg_write(REG_IRQ_STATUS, IRQ_OVERRUN);
      target = low + distance;
      while (target < core_edges + 200)
        target += 2048;
      u_axil.write_at(REG_IRQ_STATUS, IRQ_OVERRUN, target, accepted);
      if (accepted != target)
        bench_fail($sformatf("write aimed at edge %0d was accepted at %0d", target, accepted));
      wait_core_cycles(20);
      reg_read(REG_IRQ_STATUS, value);
      if (value[1] != (distance <= 0))
        bench_fail($sformatf("IRQ_STATUS.OVERRUN is %0d after a clear %0d edges from the event", value[1],
                             distance));
    end
    $display("clearing OVERRUN before, at and after the event checked");
    u_axil.random_delays = 1'b1;
  endtask

  // Main

  longint watchdog_ns = 3_000_000;

  initial begin : watchdog
    forever begin
      #10us;
      if ($realtime > real'(watchdog_ns))
        bench_fail($sformatf("watchdog: the run is still going after %0d ns", watchdog_ns));
    end
  end

  initial begin : main
    string name;
    int seed;
    int lost_frames;

    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    if ($value$plusargs("seed=%d", seed))
      random = new(seed);
    $display("run %s, clk_core period %0.3f ns", name, period_ns);
    power_up();
    case (name)
      "workload":    run_workload();
      "doppler":     run_doppler();
      "saturation":  run_saturation();
      "scaling":     run_scaling();
      "strobe":      run_strobe();
      "overrun":     run_overrun();
      "reset_core":  run_reset_core();
      "reset_cfg":   run_reset_cfg();
      "reset_rd":    run_reset_rd();
      "axi":         run_axi();
      "lost_window": run_lost_window();
      default:       bench_fail($sformatf("unknown run %s", name));
    endcase

    // Let frames in flight reach the checker
    repeat (40)
      @(negedge clk_rd);
    if (u_readout.readout_reset_seen)
      bench_fail("no abort word followed the last readout reset");

    // LOST_COUNT equals the frames whose last word was never taken, once every readout reset is settled
    if (current != null) begin
      if (current.readout_resets != 0)
        bench_fail("the run ends before a frame shows what the last readout reset lost");
      reg_expect(REG_LOST_COUNT, (rst_core_n === 1'b1) ? current.frames_lost : 0, "at the end of the run");
    end
    lost_frames = 0;
    foreach (epochs[e])
      lost_frames += epochs[e].frames_lost;
    $display("%0d complete frames and %0d aborted ones checked over %0d core epochs, %0d frames lost",
             complete_frames, aborted_frames, epochs.size(), lost_frames);
    $display("BENCH PASS");
    $finish;
  end

endmodule
