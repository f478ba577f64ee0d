// Polyphase filter bank

module pfb #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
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

  localparam int HISTORY = (TAPS - 1) * 16;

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
  logic signed [7:0]  history_i [HISTORY];
  logic signed [7:0]  history_q [HISTORY];
  logic [3:0]         next_branch;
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

  // Keep the last TAPS - 1 blocks, cleared by reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HISTORY; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
    end else if (sample_valid) begin
      history_i[0] <= sample_i;
      history_q[0] <= sample_q;
      for (int k = 1; k < HISTORY; k++) begin
        history_i[k] <= history_i[k - 1];
        history_q[k] <= history_q[k - 1];
      end
    end
  end

  // Load the coefficients of the branch of the next sample
  assign next_branch = position[3:0] + {3'b000, sample_valid};

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      coefficient[t] <= COEFFICIENTS[16 * (TAPS - 1 - t) + int'(next_branch)];
    end
  end

  always_comb begin
    tap_i[0] = sample_i;
    tap_q[0] = sample_q;
    for (int t = 1; t < TAPS; t++) begin
      tap_i[t] = history_i[16 * t - 1];
      tap_q[t] = history_q[16 * t - 1];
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
