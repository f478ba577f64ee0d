// Twiddle factor multiplier

module twiddle_multiplier #(
  parameter int OFFSET_WIDTH  = 4,
  parameter int EXPONENT_STEP = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [15:0]             in_re,
  input  logic [15:0]             in_im,
  input  logic [1:0]              quarter,
  input  logic [OFFSET_WIDTH-1:0] offset,
  output logic                    out_valid,
  output logic [15:0]             out_re,
  output logic [15:0]             out_im
);

  import spadebill_tables_pkg::TWIDDLE_RE;
  import spadebill_tables_pkg::TWIDDLE_IM;

  localparam int ENTRIES = 4 << OFFSET_WIDTH;

  typedef logic signed [15:0] table_t [ENTRIES];

  // Build the factors, W^(e k(g)) for offset e in quarter g with k = 0, 2, 1, 3
  function automatic table_t build_table(input bit imaginary);
    table_t     entries;
    int         factor;
    logic [5:0] exponent;
    for (int g = 0; g < 4; g++) begin
      factor = (g == 1) ? 2 : (g == 2) ? 1 : g;
      for (int e = 0; e < (1 << OFFSET_WIDTH); e++) begin
        exponent = 6'(EXPONENT_STEP * e * factor);
        entries[(g << OFFSET_WIDTH) + e] = imaginary ? TWIDDLE_IM[exponent] : TWIDDLE_RE[exponent];
      end
    end
    return entries;
  endfunction

  localparam table_t TABLE_RE = build_table(1'b0);
  localparam table_t TABLE_IM = build_table(1'b1);

  localparam logic signed [32:0] ROUND_HALF = 33'sd8192;

  logic               operand_valid;
  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [15:0] coefficient_re;
  logic signed [15:0] coefficient_im;
  logic               product_valid;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic signed [32:0] result_re;
  logic signed [32:0] result_im;

  // Limit to 16 bits
  function automatic logic [15:0] saturate(input logic signed [32:0] value);
    if (value[32:15] == '0 || value[32:15] == '1) begin
      return value[15:0];
    end
    return value[32] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Carry the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
    end
  end

  // Register the operands and look up the factor
  always_ff @(posedge clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
    coefficient_re <= TABLE_RE[{quarter, offset}];
    coefficient_im <= TABLE_IM[{quarter, offset}];
  end

  // Register the four products
  always_ff @(posedge clk) begin
    product_rr <= 32'(operand_re) * 32'(coefficient_re);
    product_ii <= 32'(operand_im) * 32'(coefficient_im);
    product_ri <= 32'(operand_re) * 32'(coefficient_im);
    product_ir <= 32'(operand_im) * 32'(coefficient_re);
  end

  // Add, round and saturate
  assign result_re = (33'(product_rr) - 33'(product_ii) + ROUND_HALF) >>> 14;
  assign result_im = (33'(product_ri) + 33'(product_ir) + ROUND_HALF) >>> 14;

  assign out_valid = product_valid;
  assign out_re = saturate(result_re);
  assign out_im = saturate(result_im);

endmodule
