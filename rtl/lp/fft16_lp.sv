// Coarse 16-point FFT

module fft16_lp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [3:0]  scale,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // Start each stage's element index behind by the delays before it
  localparam logic [3:0] STAGE2_START = 4'd8;
  localparam logic [1:0] STAGE3_START = 2'd0;
  localparam logic [1:0] STAGE4_START = 2'd2;
  localparam logic [3:0] OUTPUT_START = 4'd1;

  logic [3:0]  stage1_index;
  logic [3:0]  stage2_index;
  logic [1:0]  twiddle_quarter;
  logic [1:0]  stage3_index;
  logic [1:0]  stage4_index;
  logic [3:0]  output_index;
  logic        filled;

  logic        stage1_valid;
  logic [15:0] stage1_re;
  logic [15:0] stage1_im;
  logic [31:0] stage1_delay_in;
  logic [31:0] stage1_delay_out;
  logic        stage2_valid;
  logic [15:0] stage2_re;
  logic [15:0] stage2_im;
  logic [31:0] stage2_delay_in;
  logic [31:0] stage2_delay_out;
  logic        twiddle_valid;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;
  logic        stage3_valid;
  logic [15:0] stage3_re;
  logic [15:0] stage3_im;
  logic [31:0] stage3_delay_in;
  logic [31:0] stage3_delay_out;
  logic        stage4_valid;
  logic [15:0] stage4_re;
  logic [15:0] stage4_im;
  logic [31:0] stage4_delay_in;
  logic [31:0] stage4_delay_out;

  // Count the steps of each stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_index <= '0;
      stage2_index <= STAGE2_START;
      stage3_index <= STAGE3_START;
      stage4_index <= STAGE4_START;
      output_index <= OUTPUT_START;
      filled <= 1'b0;
    end else begin
      if (stage1_valid) begin
        stage1_index <= stage1_index + 1'b1;
      end
      if (stage2_valid) begin
        stage2_index <= stage2_index + 1'b1;
      end
      if (stage3_valid) begin
        stage3_index <= stage3_index + 1'b1;
      end
      if (stage4_valid) begin
        stage4_index <= stage4_index + 1'b1;
      end
      if (stage4_valid) begin
        output_index <= output_index + 1'b1;
      end
      if (stage4_valid && output_index == 4'd15) begin
        filled <= 1'b1;
      end
    end
  end

  // Stage 1, span 8
  sdf_butterfly u_stage1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_re            (in_re),
    .in_im            (in_im),
    .scale            (scale[0]),
    .second_half      (stage1_index[3]),
    .rotate           (1'b0),
    .out_valid        (stage1_valid),
    .out_re           (stage1_re),
    .out_im           (stage1_im),
    .delay_write_data (stage1_delay_in),
    .delay_read_data  (stage1_delay_out)
  );

  delay_ring #(
    .DEPTH (8),
    .WIDTH (32)
  ) u_delay1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift      (stage1_valid),
    .write_data (stage1_delay_in),
    .read_data  (stage1_delay_out)
  );

  // Stage 2, span 4
  sdf_butterfly u_stage2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (stage1_valid),
    .in_re            (stage1_re),
    .in_im            (stage1_im),
    .scale            (scale[1]),
    .second_half      (stage2_index[2]),
    .rotate           (stage2_index[3]),
    .out_valid        (stage2_valid),
    .out_re           (stage2_re),
    .out_im           (stage2_im),
    .delay_write_data (stage2_delay_in),
    .delay_read_data  (stage2_delay_out)
  );

  delay_ring #(
    .DEPTH (4),
    .WIDTH (32)
  ) u_delay2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift      (stage2_valid),
    .write_data (stage2_delay_in),
    .read_data  (stage2_delay_out)
  );

  // Twiddle W16 by the element leaving stage 2, a quarter behind its input
  assign twiddle_quarter = stage2_index[3:2] - 2'd1;

  twiddle_multiplier #(
    .OFFSET_WIDTH  (2),
    .EXPONENT_STEP (4)
  ) u_twiddle (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage2_valid),
    .in_re     (stage2_re),
    .in_im     (stage2_im),
    .quarter   (twiddle_quarter),
    .offset    (stage2_index[1:0]),
    .out_valid (twiddle_valid),
    .out_re    (twiddle_re),
    .out_im    (twiddle_im)
  );

  // Stage 3, span 2
  sdf_butterfly u_stage3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (twiddle_valid),
    .in_re            (twiddle_re),
    .in_im            (twiddle_im),
    .scale            (scale[2]),
    .second_half      (stage3_index[1]),
    .rotate           (1'b0),
    .out_valid        (stage3_valid),
    .out_re           (stage3_re),
    .out_im           (stage3_im),
    .delay_write_data (stage3_delay_in),
    .delay_read_data  (stage3_delay_out)
  );

  delay_line_flops #(
    .DEPTH (2),
    .WIDTH (32)
  ) u_delay3 (
    .clk        (clk),
    .shift      (stage3_valid),
    .write_data (stage3_delay_in),
    .read_data  (stage3_delay_out)
  );

  // Stage 4, span 1
  sdf_butterfly u_stage4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (stage3_valid),
    .in_re            (stage3_re),
    .in_im            (stage3_im),
    .scale            (scale[3]),
    .second_half      (stage4_index[0]),
    .rotate           (stage4_index[1]),
    .out_valid        (stage4_valid),
    .out_re           (stage4_re),
    .out_im           (stage4_im),
    .delay_write_data (stage4_delay_in),
    .delay_read_data  (stage4_delay_out)
  );

  delay_line_flops #(
    .DEPTH (1),
    .WIDTH (32)
  ) u_delay4 (
    .clk        (clk),
    .shift      (stage4_valid),
    .write_data (stage4_delay_in),
    .read_data  (stage4_delay_out)
  );

  // Drop the fill-up outputs after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage4_valid && filled;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      out_re <= stage4_re;
      out_im <= stage4_im;
    end
  end

endmodule
