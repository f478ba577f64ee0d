// Fine 64-point FFT over 16 interleaved channels

module fft64_sixmacro (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [5:0]  scale,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic [9:0]  out_index
);

  // Start each stage's element index behind by the delays before it
  localparam logic [9:0] STAGE2_START = 10'd512;
  localparam logic [7:0] STAGE3_START = 8'd0;
  localparam logic [7:0] STAGE4_START = 8'd128;
  localparam logic [5:0] STAGE5_START = 6'd0;
  localparam logic [5:0] STAGE6_START = 6'd32;
  localparam logic [9:0] OUTPUT_START = 10'd16;

  logic [9:0]  stage1_index;
  logic [9:0]  stage2_index;
  logic [7:0]  stage3_index;
  logic [7:0]  stage4_index;
  logic [5:0]  stage5_index;
  logic [5:0]  stage6_index;
  logic [9:0]  output_index;
  logic        filled;
  logic [8:0]  f1_read_address;
  logic [7:0]  f2_read_address;
  logic [6:0]  f3_read_address;
  logic [5:0]  f4_read_address;
  logic [1:0]  twiddle1_quarter;
  logic [1:0]  twiddle2_quarter;
  logic        f3_read_enable;

  logic        input_valid;
  logic [15:0] input_re;
  logic [15:0] input_im;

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
  logic        twiddle1_valid;
  logic [15:0] twiddle1_re;
  logic [15:0] twiddle1_im;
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
  logic        twiddle2_valid;
  logic [15:0] twiddle2_re;
  logic [15:0] twiddle2_im;
  logic        stage5_valid;
  logic [15:0] stage5_re;
  logic [15:0] stage5_im;
  logic [31:0] stage5_delay_in;
  logic [31:0] stage5_delay_out;
  logic        stage6_valid;
  logic [15:0] stage6_re;
  logic [15:0] stage6_im;
  logic [31:0] stage6_delay_in;
  logic [31:0] stage6_delay_out;

  // Count the steps of each stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_index <= '0;
      stage2_index <= STAGE2_START;
      stage3_index <= STAGE3_START;
      stage4_index <= STAGE4_START;
      stage5_index <= STAGE5_START;
      stage6_index <= STAGE6_START;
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
      if (stage5_valid) begin
        stage5_index <= stage5_index + 1'b1;
      end
      if (stage6_valid) begin
        stage6_index <= stage6_index + 1'b1;
      end
      if (stage6_valid) begin
        output_index <= output_index + 1'b1;
      end
      if (stage6_valid && output_index == 10'd1023) begin
        filled <= 1'b1;
      end
    end
  end

  // Register the input, so that the first read can lead its step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // Read each word two cycles before its step, because the wrapper's read data
  // arrive one edge after the read edge. Stage 3 steps three cycles after
  // stage 2, so its read follows stage 2 by one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_read_enable <= 1'b0;
      f1_read_address <= '0;
      f2_read_address <= '0;
      f3_read_address <= '0;
      f4_read_address <= '0;
    end else begin
      f3_read_enable <= stage2_valid;
      if (in_valid) begin
        f1_read_address <= f1_read_address + 1'b1;
      end
      if (input_valid) begin
        f2_read_address <= f2_read_address + 1'b1;
      end
      if (f3_read_enable) begin
        f3_read_address <= f3_read_address + 1'b1;
      end
      if (twiddle1_valid) begin
        f4_read_address <= f4_read_address + 1'b1;
      end
    end
  end

  // Stage 1, span 512
  sdf_butterfly u_stage1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (input_valid),
    .in_re            (input_re),
    .in_im            (input_im),
    .scale            (scale[0]),
    .second_half      (stage1_index[9]),
    .rotate           (1'b0),
    .out_valid        (stage1_valid),
    .out_re           (stage1_re),
    .out_im           (stage1_im),
    .delay_write_data (stage1_delay_in),
    .delay_read_data  (stage1_delay_out)
  );

  sram_512x32 u_f1 (
    .clk_write     (clk),
    .clk_read      (clk),
    .write_enable  (stage1_valid),
    .write_address (stage1_index[8:0]),
    .write_data    (stage1_delay_in),
    .read_enable   (in_valid),
    .read_address  (f1_read_address),
    .read_data     (stage1_delay_out)
  );

  // Stage 2, span 256
  sdf_butterfly u_stage2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (stage1_valid),
    .in_re            (stage1_re),
    .in_im            (stage1_im),
    .scale            (scale[1]),
    .second_half      (stage2_index[8]),
    .rotate           (stage2_index[9]),
    .out_valid        (stage2_valid),
    .out_re           (stage2_re),
    .out_im           (stage2_im),
    .delay_write_data (stage2_delay_in),
    .delay_read_data  (stage2_delay_out)
  );

  sram_256x32 u_f2 (
    .clk_write     (clk),
    .clk_read      (clk),
    .write_enable  (stage2_valid),
    .write_address (stage2_index[7:0]),
    .write_data    (stage2_delay_in),
    .read_enable   (input_valid),
    .read_address  (f2_read_address),
    .read_data     (stage2_delay_out)
  );

  // Twiddle W64 by the element leaving stage 2, a quarter behind its input
  assign twiddle1_quarter = stage2_index[9:8] - 2'd1;

  twiddle_multiplier #(
    .OFFSET_WIDTH  (4),
    .EXPONENT_STEP (1)
  ) u_twiddle1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage2_valid),
    .in_re     (stage2_re),
    .in_im     (stage2_im),
    .quarter   (twiddle1_quarter),
    .offset    (stage2_index[7:4]),
    .out_valid (twiddle1_valid),
    .out_re    (twiddle1_re),
    .out_im    (twiddle1_im)
  );

  // Stage 3, span 128
  sdf_butterfly u_stage3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (twiddle1_valid),
    .in_re            (twiddle1_re),
    .in_im            (twiddle1_im),
    .scale            (scale[2]),
    .second_half      (stage3_index[7]),
    .rotate           (1'b0),
    .out_valid        (stage3_valid),
    .out_re           (stage3_re),
    .out_im           (stage3_im),
    .delay_write_data (stage3_delay_in),
    .delay_read_data  (stage3_delay_out)
  );

  flop_memory #(
    .WORDS (128)
  ) u_f3 (
    .clk_write     (clk),
    .clk_read      (clk),
    .scan_en       (scan_en),
    .write_enable  (stage3_valid),
    .write_address ({1'b0, stage3_index[6:0]}),
    .write_data    (stage3_delay_in),
    .read_enable   (f3_read_enable),
    .read_address  ({1'b0, f3_read_address}),
    .read_data     (stage3_delay_out)
  );

  // Stage 4, span 64
  sdf_butterfly u_stage4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (stage3_valid),
    .in_re            (stage3_re),
    .in_im            (stage3_im),
    .scale            (scale[3]),
    .second_half      (stage4_index[6]),
    .rotate           (stage4_index[7]),
    .out_valid        (stage4_valid),
    .out_re           (stage4_re),
    .out_im           (stage4_im),
    .delay_write_data (stage4_delay_in),
    .delay_read_data  (stage4_delay_out)
  );

  flop_memory #(
    .WORDS (64)
  ) u_f4 (
    .clk_write     (clk),
    .clk_read      (clk),
    .scan_en       (scan_en),
    .write_enable  (stage4_valid),
    .write_address ({2'b00, stage4_index[5:0]}),
    .write_data    (stage4_delay_in),
    .read_enable   (twiddle1_valid),
    .read_address  ({2'b00, f4_read_address}),
    .read_data     (stage4_delay_out)
  );

  // Twiddle W16 by the element leaving stage 4, a quarter behind its input
  assign twiddle2_quarter = stage4_index[7:6] - 2'd1;

  twiddle_multiplier #(
    .OFFSET_WIDTH  (2),
    .EXPONENT_STEP (4)
  ) u_twiddle2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage4_valid),
    .in_re     (stage4_re),
    .in_im     (stage4_im),
    .quarter   (twiddle2_quarter),
    .offset    (stage4_index[5:4]),
    .out_valid (twiddle2_valid),
    .out_re    (twiddle2_re),
    .out_im    (twiddle2_im)
  );

  // Stage 5, span 32
  sdf_butterfly u_stage5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (twiddle2_valid),
    .in_re            (twiddle2_re),
    .in_im            (twiddle2_im),
    .scale            (scale[4]),
    .second_half      (stage5_index[5]),
    .rotate           (1'b0),
    .out_valid        (stage5_valid),
    .out_re           (stage5_re),
    .out_im           (stage5_im),
    .delay_write_data (stage5_delay_in),
    .delay_read_data  (stage5_delay_out)
  );

  delay_ring #(
    .DEPTH (32),
    .WIDTH (32)
  ) u_delay5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift      (stage5_valid),
    .write_data (stage5_delay_in),
    .read_data  (stage5_delay_out)
  );

  // Stage 6, span 16
  sdf_butterfly u_stage6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (stage5_valid),
    .in_re            (stage5_re),
    .in_im            (stage5_im),
    .scale            (scale[5]),
    .second_half      (stage6_index[4]),
    .rotate           (stage6_index[5]),
    .out_valid        (stage6_valid),
    .out_re           (stage6_re),
    .out_im           (stage6_im),
    .delay_write_data (stage6_delay_in),
    .delay_read_data  (stage6_delay_out)
  );

  delay_ring #(
    .DEPTH (16),
    .WIDTH (32)
  ) u_delay6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift      (stage6_valid),
    .write_data (stage6_delay_in),
    .read_data  (stage6_delay_out)
  );

  // Drop the fill-up outputs after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage6_valid && filled;
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      out_re <= stage6_re;
      out_im <= stage6_im;
      out_index <= output_index;
    end
  end

endmodule
