// Radix-2 butterfly with delay feedback

module sdf_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic        scale,
  input  logic        second_half,
  input  logic        rotate,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic [31:0] delay_write_data,
  input  logic [31:0] delay_read_data
);

  logic               stage_valid;
  logic signed [15:0] stage_re;
  logic signed [15:0] stage_im;
  logic signed [15:0] delayed_re;
  logic signed [15:0] delayed_im;
  logic signed [17:0] half;
  logic signed [17:0] re_up;
  logic signed [17:0] re_down;
  logic signed [17:0] im_up;
  logic signed [17:0] im_down;
  logic signed [17:0] plus_re;
  logic signed [17:0] minus_re;
  logic signed [17:0] plus_im;
  logic signed [17:0] minus_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic [15:0]        write_re;
  logic [15:0]        write_im;

  // Limit to 16 bits
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Halve with rounding or keep, then saturate
  // A rounded difference can reach 32,768 (32,767 less -32,768), so the halved
  // result is limited as well.
  function automatic logic [15:0] scale_result(input logic signed [17:0] value, input logic halve);
    logic signed [17:0] shifted;
    shifted = halve ? (value >>> 1) : value;
    return saturate(shifted);
  endfunction

  // Take the next input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_re <= in_re;
    stage_im <= in_im;
  end

  assign delayed_re = delay_read_data[31:16];
  assign delayed_im = delay_read_data[15:0];

  // Add the rounding half to the new operand, so that the delay loop keeps a
  // single adder
  assign half = {17'd0, scale};
  assign re_up = 18'(stage_re) + half;
  assign re_down = half - 18'(stage_re);
  assign im_up = 18'(stage_im) + half;
  assign im_down = half - 18'(stage_im);

  // Multiply the new operand by -j in the rotated half
  assign plus_re = rotate ? im_up : re_up;
  assign minus_re = rotate ? im_down : re_down;
  assign plus_im = rotate ? re_down : im_up;
  assign minus_im = rotate ? re_up : im_down;

  assign sum_re = 18'(delayed_re) + plus_re;
  assign sum_im = 18'(delayed_im) + plus_im;
  assign difference_re = 18'(delayed_re) + minus_re;
  assign difference_im = 18'(delayed_im) + minus_im;

  // Pass the delayed word or the sum, and store the new word or the difference
  assign out_valid = stage_valid;
  assign out_re = second_half ? scale_result(sum_re, scale) : delayed_re;
  assign out_im = second_half ? scale_result(sum_im, scale) : delayed_im;
  assign write_re = second_half ? scale_result(difference_re, scale) : stage_re;
  assign write_im = second_half ? scale_result(difference_im, scale) : stage_im;
  assign delay_write_data = {write_re, write_im};

endmodule
