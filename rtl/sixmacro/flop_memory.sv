// Flip-flop memory with the SRAM wrapper's ports

module flop_memory #(
  parameter int WORDS = 128
) (
  input  logic        clk_write,
  input  logic        clk_read,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // Words are numbered by address. The read multiplexer takes the two
  // highest address bits first, beside each group of four words, and the
  // lowest bits last, because the address counts up and its low bits change
  // on every step. A group of sixteen words shares the low bits
  // (QUADS / 4 = GROUPS groups), and write data reach a group only on a step
  // that writes it.
  localparam int ADDRESS_WIDTH = $clog2(WORDS);
  localparam int QUADS = WORDS / 4;
  localparam int GROUPS = WORDS / 16;
  localparam int GROUP_WIDTH = $clog2(GROUPS);

  logic [ADDRESS_WIDTH-1:0] word_address;
  logic [ADDRESS_WIDTH-1:0] read_word_address;
  logic [GROUP_WIDTH-1:0]   write_group;
  logic [1:0]               read_quarter;
  logic [1:0]               read_quad_row;
  logic [GROUP_WIDTH-1:0]   read_group;
  logic                     read_pending;
  logic                     address_clk;
  logic                     data_clk;
  logic [31:0]              words [WORDS];
  logic [31:0]              quad_data [QUADS];
  logic [31:0]              group_data [GROUPS];
  logic [31:0]              group_write_data [GROUPS];

  assign word_address = write_address[ADDRESS_WIDTH-1:0];
  assign write_group = word_address[GROUP_WIDTH-1:0];

  // Gate the write data of each group of sixteen words
  for (genvar group = 0; group < GROUPS; group++) begin : g_write_group
    logic group_written;

    assign group_written = write_enable && write_group == GROUP_WIDTH'(group);
    assign group_write_data[group] = write_data & {32{group_written}};
  end

  // Write one word through its own gate
  for (genvar index = 0; index < WORDS; index++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_cg_word (
      .clk       (clk_write),
      .enable    (write_enable && word_address == ADDRESS_WIDTH'(index)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= group_write_data[index % GROUPS];
    end

    assign words[index] = word;
  end

  // Register the read address on a read step
  clock_gate u_cg_read_address (
    .clk       (clk_read),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_word_address <= read_address[ADDRESS_WIDTH-1:0];
  end

  always_ff @(posedge clk_read) begin
    read_pending <= read_enable;
  end

  assign read_quarter = read_word_address[ADDRESS_WIDTH-1:ADDRESS_WIDTH-2];
  assign read_quad_row = read_word_address[ADDRESS_WIDTH-3:ADDRESS_WIDTH-4];
  assign read_group = read_word_address[GROUP_WIDTH-1:0];

  // Select one word of each group of four by the highest address bits
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    always_comb begin
      case (read_quarter)
        2'd0: quad_data[quad] = words[quad];
        2'd1: quad_data[quad] = words[quad + QUADS];
        2'd2: quad_data[quad] = words[quad + 2 * QUADS];
        default: quad_data[quad] = words[quad + 3 * QUADS];
      endcase
    end
  end

  // Select one group of four in each group of sixteen
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_comb begin
      case (read_quad_row)
        2'd0: group_data[group] = quad_data[group];
        2'd1: group_data[group] = quad_data[group + GROUPS];
        2'd2: group_data[group] = quad_data[group + 2 * GROUPS];
        default: group_data[group] = quad_data[group + 3 * GROUPS];
      endcase
    end
  end

  // Take the addressed group into the read register on the edge after the read
  clock_gate u_cg_read_data (
    .clk       (clk_read),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= group_data[read_group];
  end

endmodule
