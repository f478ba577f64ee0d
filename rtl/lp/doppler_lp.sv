// Doppler shift of the power bins

module doppler_lp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_in_reset,
  input  logic        in_valid,
  input  logic [31:0] in_power,
  input  logic [9:0]  in_index,
  input  logic [1:0]  frame_tag,
  input  logic [31:0] shadow_offset,
  input  logic [31:0] shadow_slope,
  input  logic [31:0] shadow_offset_rate,
  input  logic [31:0] shadow_slope_rate,
  input  logic        load_toggle,
  input  logic        cfg_in_reset,
  output logic        load_done_toggle,
  output logic [31:0] load_spectrum,
  output logic [31:0] spectrum_count,
  output logic [31:0] drop_count,
  output logic        update_valid,
  output logic        update_first,
  output logic        update_tag,
  output logic        update_drop,
  output logic [31:0] update_power,
  output logic [31:0] update_high,
  output logic        even_high,
  output logic [8:0]  even_address,
  output logic [8:0]  odd_address,
  output logic        even_keep,
  output logic        odd_keep
);

  logic               first_bin;
  logic               load_take;
  logic               spectrum_count_clk;
  logic               load_spectrum_clk;
  logic               running_clk;
  logic               rates_clk;
  logic               drop_count_clk;
  logic               drop_load;
  logic [3:0]         coarse_channel;
  logic [5:0]         fine_bin;
  logic [9:0]         bin_number_next;

  logic signed [31:0] offset;
  logic signed [31:0] slope;
  logic signed [31:0] offset_rate;
  logic signed [31:0] slope_rate;

  logic               bin_valid;
  logic               bin_first;
  logic               bin_tag;
  logic [31:0]        bin_power;
  logic [9:0]         bin_number;
  logic signed [5:0]  bin_number_low;
  logic signed [5:0]  bin_number_high;

  logic               product_valid;
  logic               product_first;
  logic               product_tag;
  logic [31:0]        product_power;
  logic [31:0]        product_base;
  logic signed [36:0] slope_low_product;
  logic signed [36:0] slope_high_product;

  logic               term_valid;
  logic               term_first;
  logic               term_tag;
  logic [31:0]        term_power;
  logic [31:0]        term_base;
  logic signed [26:0] slope_term;

  logic               position_valid;
  logic               position_first;
  logic               position_tag;
  logic [31:0]        position_power;
  logic [31:8]        position;
  logic               position_keep_low;
  logic               position_keep_high;

  logic               fraction_valid;
  logic               fraction_first;
  logic               fraction_tag;
  logic [31:0]        fraction_power;
  logic [9:0]         fraction_word;
  logic               fraction_keep_low;
  logic               fraction_keep_high;
  logic [35:0]        fraction_low_product;
  logic [35:0]        fraction_high_product;
  logic [1:0]         fraction_drops;
  logic               fraction_nonzero;
  logic               fraction_split;
  logic               fraction_counted_low;
  logic               fraction_counted_high;

  // Spectrum boundary and load
  assign first_bin = in_valid & (in_index == 10'd0);
  assign load_take = first_bin & (load_toggle ^ load_done_toggle) & ~cfg_in_reset;

  // Bin number from the FFT output index
  assign coarse_channel  = {in_index[0], in_index[1], in_index[2], in_index[3]};
  assign fine_bin        = {in_index[4], in_index[5], in_index[6], in_index[7], in_index[8], in_index[9]};
  assign bin_number_next = {(coarse_channel ^ 4'b1000) - {3'b000, fine_bin[5]}, fine_bin};

  // Take a load once. The done toggle follows the request toggle while the
  // register domain is in reset, so that its reset makes no request, and holds
  // in a core reset, so that a pending request is taken at the first spectrum
  // after it.
  always_ff @(posedge clk) begin
    if (cfg_in_reset || load_take) begin
      load_done_toggle <= load_toggle;
    end
  end

  // Count spectra and note the load. These registers and the running values
  // are clocked only on their loads, the core reset's clear included.
  clock_gate u_cg_spectrum_count (
    .clk       (clk),
    .enable    (core_in_reset || first_bin),
    .scan_en   (scan_en),
    .gated_clk (spectrum_count_clk)
  );

  always_ff @(posedge spectrum_count_clk) begin
    if (core_in_reset) begin
      spectrum_count <= 32'd0;
    end else begin
      spectrum_count <= spectrum_count + 32'd1;
    end
  end

  clock_gate u_cg_load_spectrum (
    .clk       (clk),
    .enable    (core_in_reset || load_take),
    .scan_en   (scan_en),
    .gated_clk (load_spectrum_clk)
  );

  always_ff @(posedge load_spectrum_clk) begin
    if (core_in_reset) begin
      load_spectrum <= 32'd0;
    end else begin
      load_spectrum <= spectrum_count;
    end
  end

  // Advance the running values at each spectrum boundary
  clock_gate u_cg_running (
    .clk       (clk),
    .enable    (first_bin),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  always_ff @(posedge running_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 32'sd0;
      slope  <= 32'sd0;
    end else if (load_take) begin
      offset <= shadow_offset;
      slope  <= shadow_slope;
    end else begin
      offset <= offset + offset_rate;
      slope  <= slope + slope_rate;
    end
  end

  // Take the rates with a load
  clock_gate u_cg_rates (
    .clk       (clk),
    .enable    (load_take),
    .scan_en   (scan_en),
    .gated_clk (rates_clk)
  );

  always_ff @(posedge rates_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_rate <= 32'sd0;
      slope_rate  <= 32'sd0;
    end else begin
      offset_rate <= shadow_offset_rate;
      slope_rate  <= shadow_slope_rate;
    end
  end

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid      <= 1'b0;
      product_valid  <= 1'b0;
      term_valid     <= 1'b0;
      position_valid <= 1'b0;
      fraction_valid <= 1'b0;
      update_valid   <= 1'b0;
    end else begin
      bin_valid      <= in_valid;
      product_valid  <= bin_valid;
      term_valid     <= product_valid;
      position_valid <= term_valid;
      fraction_valid <= position_valid;
      update_valid   <= fraction_valid;
    end
  end

  // Register the bin with its spectrum's strobe tag
  always_ff @(posedge clk) begin
    bin_first  <= first_bin;
    bin_tag    <= frame_tag[spectrum_count[0]];
    bin_power  <= in_power;
    bin_number <= bin_number_next;
  end

  // Multiply the slope by the two halves of the bin number
  assign bin_number_low  = {1'b0, bin_number[4:0]};
  assign bin_number_high = {1'b0, bin_number[9:5]};

  always_ff @(posedge clk) begin
    product_first      <= bin_first;
    product_tag        <= bin_tag;
    product_power      <= bin_power;
    product_base       <= {6'd0, bin_number, 16'd0} + offset;
    slope_low_product  <= 37'(slope) * 37'(bin_number_low);
    slope_high_product <= 37'(slope) * 37'(bin_number_high);
  end

  // Join the halves and keep floor(S k / 2^15)
  always_ff @(posedge clk) begin
    term_first <= product_first;
    term_tag   <= product_tag;
    term_power <= product_power;
    term_base  <= product_base;
    slope_term <= 27'((42'(slope_low_product) + (42'(slope_high_product) <<< 5)) >>> 15);
  end

  // Add the slope term; bits 7 to 0 of the position go unused
  always_ff @(posedge clk) begin
    position_first <= term_first;
    position_tag   <= term_tag;
    position_power <= term_power;
    position       <= 24'((term_base + 32'(slope_term)) >> 8);
  end

  // Words outside 0 to 1,023 are dropped
  assign position_keep_low  = (position[31:26] == 6'd0);
  assign position_keep_high = (position[31:16] == 16'hFFFF) | (position_keep_low & (position[25:16] != 10'h3FF));

  // Multiply the power by the two halves of the fraction
  always_ff @(posedge clk) begin
    fraction_first        <= position_first;
    fraction_tag          <= position_tag;
    fraction_power        <= position_power;
    fraction_word         <= position[25:16];
    fraction_keep_low     <= position_keep_low;
    fraction_keep_high    <= position_keep_high;
    fraction_nonzero      <= (position_power != 32'd0);
    fraction_split        <= (position[15:8] != 8'd0);
    fraction_low_product  <= 36'(position_power) * 36'(position[11:8]);
    fraction_high_product <= 36'(position_power) * 36'(position[15:12]);
  end

  // Count dropped updates that carry power; the unused second word of a bin
  // that is not split is not counted
  assign fraction_counted_low  = fraction_valid & ~fraction_keep_low & fraction_nonzero;
  assign fraction_counted_high = fraction_valid & ~fraction_keep_high & fraction_nonzero & fraction_split;

  assign fraction_drops = {1'b0, fraction_counted_low} + {1'b0, fraction_counted_high};

  assign drop_load = core_in_reset || fraction_counted_low || fraction_counted_high;

  clock_gate u_cg_drop_count (
    .clk       (clk),
    .enable    (drop_load),
    .scan_en   (scan_en),
    .gated_clk (drop_count_clk)
  );

  always_ff @(posedge drop_count_clk) begin
    if (core_in_reset) begin
      drop_count <= 32'd0;
    end else begin
      drop_count <= drop_count + {30'd0, fraction_drops};
    end
  end

  // Form the high weight and route the two words to the even and odd banks
  always_ff @(posedge clk) begin
    update_first <= fraction_first;
    update_tag   <= fraction_tag;
    update_drop  <= fraction_counted_low | fraction_counted_high;
    update_power <= fraction_power;
    update_high  <= 32'((40'(fraction_low_product) + (40'(fraction_high_product) << 4)) >> 8);
    even_high    <= fraction_word[0];
    even_address <= fraction_word[9:1] + {8'd0, fraction_word[0]};
    odd_address  <= fraction_word[9:1];
    even_keep    <= fraction_word[0] ? fraction_keep_high : fraction_keep_low;
    odd_keep     <= fraction_word[0] ? fraction_keep_low : fraction_keep_high;
  end

endmodule
