// Polyphase filter bank

module pfb_lp #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        integ_strobe,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic [1:0]  frame_tag
);

  import spadebill_tables_pkg::PFB_COEFF_3;
  import spadebill_tables_pkg::PFB_COEFF_4;
  import spadebill_tables_pkg::PFB_COEFF_5;
  import spadebill_tables_pkg::PFB_COEFF_6;

  localparam int LINES = TAPS - 1;

  typedef logic signed [15:0] table_t [16 * TAPS];

  // Prototype filter for this tap count
  function automatic table_t build_table();
    table_t entries;
    for (int n = 0; n < 16 * TAPS; n++) begin
      case (TAPS)
        3: entries[n] = PFB_COEFF_3[n];
        4: entries[n] = PFB_COEFF_4[n];
        5: entries[n] = PFB_COEFF_5[n];
        default: entries[n] = PFB_COEFF_6[n];
      endcase
    end
    return entries;
  endfunction

  localparam table_t COEFFICIENTS = build_table();

  localparam logic signed [26:0] ROUND_HALF = 27'sd64;

  logic               sample_valid;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic               strobe;
  logic [10:0]        position;
  logic               first_sample;
  logic               strobe_seen;
  logic [3:0]         branch;
  logic [3:0]         next_branch;
  logic [15:0]        line_in [LINES];
  logic [15:0]        line_out [LINES];
  logic signed [15:0] coefficient [TAPS];
  logic signed [7:0]  tap_i [TAPS];
  logic signed [7:0]  tap_q [TAPS];
  logic               product_valid;
  logic signed [23:0] product_i [TAPS];
  logic signed [23:0] product_q [TAPS];
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic signed [26:0] scaled_i;
  logic signed [26:0] scaled_q;

  // Limit to 16 bits
  function automatic logic [15:0] saturate(input logic signed [26:0] value);
    if (value[26:15] == '0 || value[26:15] == '1) begin
      return value[15:0];
    end
    return value[26] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Register the sample port and the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      strobe <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      strobe <= integ_strobe;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // Count samples, with the frame parity in bit 10
  assign first_sample = sample_valid && position[9:0] == 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (sample_valid) begin
      position <= position + 1'b1;
    end
  end

  // Tag a frame when the strobe came after the first sample of the frame before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      frame_tag <= '0;
    end else if (first_sample) begin
      strobe_seen <= 1'b0;
      frame_tag[position[10]] <= strobe_seen || strobe;
    end else if (strobe) begin
      strobe_seen <= 1'b1;
    end
  end

  // Keep the last TAPS - 1 blocks in lines of 16 words, a word for each
  // branch, cleared by reset. Each line is read one sample ahead, at the next
  // branch, so that on a sample's step its read register holds the word that
  // the step overwrites: the sample 16 steps back in line 1, 32 in line 2.
  assign branch = position[3:0];
  assign next_branch = branch + {3'b000, sample_valid};

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic        read_clk;
    logic [15:0] words [16];
    logic [15:0] read_word;

    // Write the sample into line 1, and the line before's read into the others
    if (line == 0) begin : g_first
      assign line_in[line] = {sample_i, sample_q};
    end else begin : g_next
      assign line_in[line] = line_out[line - 1];
    end

    // Write the branch's word on each sample, cleared by reset
    for (genvar word = 0; word < 16; word++) begin : g_word
      logic        word_clk;
      logic [15:0] history;

      clock_gate u_cg_word (
        .clk       (clk),
        .enable    (sample_valid && branch == 4'(word)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          history <= '0;
        end else begin
          history <= line_in[line];
        end
      end

      assign words[word] = history;
    end

    // Load the read register on samples only. Between samples the branch
    // stands still and no word is written, so the register still holds the
    // word at the branch, which is what an ungated load would take.
    clock_gate u_cg_read (
      .clk       (clk),
      .enable    (sample_valid),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word <= '0;
      end else begin
        read_word <= words[next_branch];
      end
    end

    assign line_out[line] = read_word;
  end

  // Load the coefficients of the branch of the next sample
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      coefficient[t] <= COEFFICIENTS[16 * (TAPS - 1 - t) + int'(next_branch)];
    end
  end

  always_comb begin
    tap_i[0] = sample_i;
    tap_q[0] = sample_q;
    for (int t = 1; t < TAPS; t++) begin
      tap_i[t] = line_out[t - 1][15:8];
      tap_q[t] = line_out[t - 1][7:0];
    end
  end

  // Register the products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      product_i[t] <= 24'(coefficient[t]) * 24'(tap_i[t]);
      product_q[t] <= 24'(coefficient[t]) * 24'(tap_q[t]);
    end
  end

  // Sum the taps, round and saturate
  always_comb begin
    sum_i = ROUND_HALF;
    sum_q = ROUND_HALF;
    for (int t = 0; t < TAPS; t++) begin
      sum_i = sum_i + 27'(product_i[t]);
      sum_q = sum_q + 27'(product_q[t]);
    end
  end

  assign scaled_i = sum_i >>> 7;
  assign scaled_q = sum_q >>> 7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      out_re <= saturate(scaled_i);
      out_im <= saturate(scaled_q);
    end
  end

endmodule
