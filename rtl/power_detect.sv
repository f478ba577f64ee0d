// Power detection

module power_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [9:0]  in_index,
  output logic        out_valid,
  output logic [31:0] out_power,
  output logic [9:0]  out_index
);

  logic               input_valid;
  logic [9:0]         input_index;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;

  logic signed [7:0]  re_high_byte;
  logic signed [8:0]  re_low_byte;
  logic signed [7:0]  im_high_byte;
  logic signed [8:0]  im_low_byte;

  logic               product_valid;
  logic [9:0]         product_index;
  logic signed [23:0] re_high_product;
  logic signed [23:0] re_low_product;
  logic signed [23:0] im_high_product;
  logic signed [23:0] im_low_product;

  logic               square_valid;
  logic [9:0]         square_index;
  logic [30:0]        re_square;
  logic [30:0]        im_square;

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
      square_valid  <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      input_valid   <= in_valid;
      product_valid <= input_valid;
      square_valid  <= product_valid;
      out_valid     <= square_valid;
    end
  end

  // Register the bin
  always_ff @(posedge clk) begin
    input_index <= in_index;
    input_re    <= in_re;
    input_im    <= in_im;
  end

  // Split each component into a signed high byte and an unsigned low byte
  assign re_high_byte = input_re[15:8];
  assign re_low_byte  = {1'b0, input_re[7:0]};
  assign im_high_byte = input_im[15:8];
  assign im_low_byte  = {1'b0, input_im[7:0]};

  // Multiply each component by its two bytes
  always_ff @(posedge clk) begin
    product_index   <= input_index;
    re_high_product <= 24'(input_re) * 24'(re_high_byte);
    re_low_product  <= 24'(input_re) * 24'(re_low_byte);
    im_high_product <= 24'(input_im) * 24'(im_high_byte);
    im_low_product  <= 24'(input_im) * 24'(im_low_byte);
  end

  // Join the byte products into squares, which never exceed 2^30
  always_ff @(posedge clk) begin
    square_index <= product_index;
    re_square    <= 31'((32'(re_high_product) <<< 8) + 32'(re_low_product));
    im_square    <= 31'((32'(im_high_product) <<< 8) + 32'(im_low_product));
  end

  // Add the squares
  always_ff @(posedge clk) begin
    out_index <= square_index;
    out_power <= {1'b0, re_square} + {1'b0, im_square};
  end

endmodule
