// Control registers and AXI4-Lite slave

module cfg_regs_lp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_in_reset,

  // AXI4-Lite slave
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,

  // settings read by clk_core
  output logic        source,
  output logic [15:0] spectra_count,
  output logic [9:0]  scale,
  output logic [31:0] shadow_offset,
  output logic [31:0] shadow_slope,
  output logic [31:0] shadow_offset_rate,
  output logic [31:0] shadow_slope_rate,
  output logic        load_toggle,

  // counters and status from clk_core
  input  logic        core_in_reset,
  input  logic        readout_in_reset,
  input  logic        load_done_toggle,
  input  logic [31:0] load_spectrum,
  input  logic [31:0] spectrum_count,
  input  logic [31:0] sequence_count,
  input  logic [31:0] overrun_count,
  input  logic [31:0] drop_count,
  input  logic [31:0] lost_count,
  input  logic        active_buffer,
  input  logic        dump_running,
  input  logic        frame_toggle,
  input  logic        overrun_toggle,
  input  logic        lost_toggle
);

  // Register map, word index of each address
  localparam logic [4:0] REG_ID            = 5'd0;
  localparam logic [4:0] REG_CONTROL       = 5'd1;
  localparam logic [4:0] REG_SPECTRA       = 5'd2;
  localparam logic [4:0] REG_SCALE         = 5'd3;
  localparam logic [4:0] REG_OFFSET        = 5'd4;
  localparam logic [4:0] REG_SLOPE         = 5'd5;
  localparam logic [4:0] REG_OFFSET_RATE   = 5'd6;
  localparam logic [4:0] REG_SLOPE_RATE    = 5'd7;
  localparam logic [4:0] REG_LOAD          = 5'd8;
  localparam logic [4:0] REG_LOAD_SPECTRUM = 5'd9;
  localparam logic [4:0] REG_SPECTRUM      = 5'd10;
  localparam logic [4:0] REG_SEQUENCE      = 5'd11;
  localparam logic [4:0] REG_OVERRUN_COUNT = 5'd12;
  localparam logic [4:0] REG_DROP_COUNT    = 5'd13;
  localparam logic [4:0] REG_LOST_COUNT    = 5'd14;
  localparam logic [4:0] REG_STATUS        = 5'd15;
  localparam logic [4:0] REG_IRQ_STATUS    = 5'd16;
  localparam logic [4:0] REG_IRQ_ENABLE    = 5'd17;

  localparam logic [31:0] ID_VALUE = 32'h5342_0001;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  logic        unused_byte_address;
  logic        write_start;
  logic        write_fire;
  logic [4:0]  write_index;
  logic        write_mapped;
  logic [31:0] byte_mask;

  logic        read_start;
  logic        read_fire;
  logic [4:0]  read_index;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [31:0] core_value;
  logic [31:0] core_reset_value;

  logic        write_accept;
  logic        spectra_load;
  logic        scale_load;
  logic        offset_load;
  logic        slope_load;
  logic        offset_rate_load;
  logic        slope_rate_load;
  logic        spectra_clk;
  logic        scale_clk;
  logic        offset_clk;
  logic        slope_clk;
  logic        offset_rate_clk;
  logic        slope_rate_clk;

  logic [31:0] offset_next;
  logic [31:0] slope_next;
  logic [31:0] offset_rate_next;
  logic [31:0] slope_rate_next;
  logic [15:0] spectra_merged;
  logic [9:0]  scale_merged;
  logic        load_request;
  logic        load_pending;

  logic        load_done_seen;
  logic        frame_seen;
  logic        overrun_seen;
  logic        lost_seen;
  logic        events_open;
  logic [3:0]  irq_event;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_status;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;

  // Address bits 1 and 0 are ignored
  assign unused_byte_address = ^{axil_awaddr[1:0], axil_araddr[1:0]};

  // Write channel
  assign write_start = axil_awvalid & axil_wvalid & ~axil_awready & ~axil_bvalid;
  assign write_fire  = axil_awready & axil_awvalid & axil_wvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
    end else begin
      axil_awready <= write_start;
      axil_wready  <= write_start;
    end
  end

  // Decode the address as ready rises. The master holds it until it is taken.
  always_ff @(posedge clk) begin
    if (write_start) begin
      write_index  <= axil_awaddr[6:2];
      write_mapped <= (axil_awaddr[11:7] == 5'd0) && (axil_awaddr[6:2] <= REG_IRQ_ENABLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_bvalid <= 1'b0;
      axil_bresp  <= OKAY;
    end else if (write_fire) begin
      axil_bvalid <= 1'b1;
      axil_bresp  <= write_mapped ? OKAY : SLVERR;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // Merge written bytes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_mask[8*i +: 8] = {8{axil_wstrb[i]}};
    end
  end

  assign offset_next      = (axil_wdata & byte_mask) | (shadow_offset & ~byte_mask);
  assign slope_next       = (axil_wdata & byte_mask) | (shadow_slope & ~byte_mask);
  assign offset_rate_next = (axil_wdata & byte_mask) | (shadow_offset_rate & ~byte_mask);
  assign slope_rate_next  = (axil_wdata & byte_mask) | (shadow_slope_rate & ~byte_mask);
  assign spectra_merged   = (axil_wdata[15:0] & byte_mask[15:0]) | (spectra_count & ~byte_mask[15:0]);
  assign scale_merged     = (axil_wdata[9:0] & byte_mask[9:0]) | (scale & ~byte_mask[9:0]);

  // Settings that clk_core reads change only on clk_cfg edges, so they are
  // cleared from the registered reset level and have no asynchronous reset
  assign write_accept = write_fire && write_mapped;

  always_ff @(posedge clk) begin
    if (cfg_in_reset) begin
      source <= 1'b0;
    end else if (write_accept && write_index == REG_CONTROL && axil_wstrb[0]) begin
      source <= axil_wdata[0];
    end
  end

  // Clock each wider setting only on its write or the register reset's clear
  assign spectra_load     = cfg_in_reset || (write_accept && write_index == REG_SPECTRA);
  assign scale_load       = cfg_in_reset || (write_accept && write_index == REG_SCALE);
  assign offset_load      = cfg_in_reset || (write_accept && write_index == REG_OFFSET);
  assign slope_load       = cfg_in_reset || (write_accept && write_index == REG_SLOPE);
  assign offset_rate_load = cfg_in_reset || (write_accept && write_index == REG_OFFSET_RATE);
  assign slope_rate_load  = cfg_in_reset || (write_accept && write_index == REG_SLOPE_RATE);

  clock_gate u_cg_spectra     (.clk(clk), .enable(spectra_load),     .scan_en(scan_en), .gated_clk(spectra_clk));
  clock_gate u_cg_scale       (.clk(clk), .enable(scale_load),       .scan_en(scan_en), .gated_clk(scale_clk));
  clock_gate u_cg_offset      (.clk(clk), .enable(offset_load),      .scan_en(scan_en), .gated_clk(offset_clk));
  clock_gate u_cg_slope       (.clk(clk), .enable(slope_load),       .scan_en(scan_en), .gated_clk(slope_clk));
  clock_gate u_cg_offset_rate (.clk(clk), .enable(offset_rate_load), .scan_en(scan_en), .gated_clk(offset_rate_clk));
  clock_gate u_cg_slope_rate  (.clk(clk), .enable(slope_rate_load),  .scan_en(scan_en), .gated_clk(slope_rate_clk));

  // Store a count below two as two
  always_ff @(posedge spectra_clk) begin
    if (cfg_in_reset) begin
      spectra_count <= 16'd16;
    end else begin
      spectra_count <= (spectra_merged < 16'd2) ? 16'd2 : spectra_merged;
    end
  end

  always_ff @(posedge scale_clk) begin
    if (cfg_in_reset) begin
      scale <= 10'h3FF;
    end else begin
      scale <= scale_merged;
    end
  end

  always_ff @(posedge offset_clk) begin
    if (cfg_in_reset) begin
      shadow_offset <= '0;
    end else begin
      shadow_offset <= offset_next;
    end
  end

  always_ff @(posedge slope_clk) begin
    if (cfg_in_reset) begin
      shadow_slope <= '0;
    end else begin
      shadow_slope <= slope_next;
    end
  end

  always_ff @(posedge offset_rate_clk) begin
    if (cfg_in_reset) begin
      shadow_offset_rate <= '0;
    end else begin
      shadow_offset_rate <= offset_rate_next;
    end
  end

  always_ff @(posedge slope_rate_clk) begin
    if (cfg_in_reset) begin
      shadow_slope_rate <= '0;
    end else begin
      shadow_slope_rate <= slope_rate_next;
    end
  end

  // Receive the core toggles. While either side is in reset the copy follows
  // the toggle and no event is raised.
  always_ff @(posedge clk) begin
    load_done_seen <= load_done_toggle;
    frame_seen     <= frame_toggle;
    overrun_seen   <= overrun_toggle;
    lost_seen      <= lost_toggle;
  end

  assign events_open = ~cfg_in_reset & ~core_in_reset;
  assign irq_event[0] = events_open & (frame_seen != frame_toggle);
  assign irq_event[1] = events_open & (overrun_seen != overrun_toggle);
  assign irq_event[2] = events_open & (lost_seen != lost_toggle);
  assign irq_event[3] = events_open & (load_done_seen != load_done_toggle);

  // Request a load. The core answers by copying the request toggle into its
  // done toggle, so a request is pending while the two differ, and a request
  // while one is pending joins it. Neither toggle changes in a core reset, so
  // a pending request is taken after it.
  assign load_pending = load_toggle ^ load_done_toggle;
  assign load_request = write_fire && write_mapped && (write_index == REG_LOAD) && axil_wstrb[0] && axil_wdata[0];

  always_ff @(posedge clk) begin
    if (cfg_in_reset) begin
      load_toggle <= 1'b0;
    end else if (load_request && !load_pending) begin
      load_toggle <= ~load_toggle;
    end
  end

  // Interrupt status and enable, where a new event wins over a clear
  assign irq_clear = (write_fire && write_mapped && (write_index == REG_IRQ_STATUS) && axil_wstrb[0]) ? axil_wdata[3:0] : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_event;

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_fire && write_mapped && (write_index == REG_IRQ_ENABLE) && axil_wstrb[0]) begin
      irq_enable_next = axil_wdata[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read channel
  assign core_reset_value = (read_index == REG_STATUS) ? 32'd4 : 32'd0;

  assign read_start = axil_arvalid & ~axil_arready & ~axil_rvalid;
  assign read_fire  = axil_arready & axil_arvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_arready <= 1'b0;
    end else begin
      axil_arready <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_index  <= axil_araddr[6:2];
      read_mapped <= (axil_araddr[11:7] == 5'd0) && (axil_araddr[6:2] <= REG_IRQ_ENABLE);
    end
  end

  // Select the read value. Counters and status of clk_core are sampled
  // directly at the accepting edge and read as their reset values while the
  // core is in reset.
  always_comb begin
    case (read_index)
      REG_LOAD_SPECTRUM: core_value = load_spectrum;
      REG_SPECTRUM:      core_value = spectrum_count;
      REG_SEQUENCE:      core_value = sequence_count;
      REG_OVERRUN_COUNT: core_value = overrun_count;
      REG_DROP_COUNT:    core_value = drop_count;
      REG_LOST_COUNT:    core_value = lost_count;
      REG_STATUS:        core_value = {28'd0, readout_in_reset, 1'b0, dump_running, active_buffer};
      default:           core_value = '0;
    endcase
  end

  always_comb begin
    case (read_index)
      REG_ID:          read_value = ID_VALUE;
      REG_CONTROL:     read_value = {31'd0, source};
      REG_SPECTRA:     read_value = {16'd0, spectra_count};
      REG_SCALE:       read_value = {22'd0, scale};
      REG_OFFSET:      read_value = shadow_offset;
      REG_SLOPE:       read_value = shadow_slope;
      REG_OFFSET_RATE: read_value = shadow_offset_rate;
      REG_SLOPE_RATE:  read_value = shadow_slope_rate;
      REG_LOAD:        read_value = {31'd0, load_pending};
      REG_IRQ_STATUS:  read_value = {28'd0, irq_status};
      REG_IRQ_ENABLE:  read_value = {28'd0, irq_enable};
      default:         read_value = core_in_reset ? core_reset_value : core_value;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_rvalid <= 1'b0;
      axil_rresp  <= OKAY;
    end else if (read_fire) begin
      axil_rvalid <= 1'b1;
      axil_rresp  <= read_mapped ? OKAY : SLVERR;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      axil_rdata <= read_mapped ? read_value : 32'd0;
    end
  end

endmodule
