// Accumulate pipeline of one bank parity

module accum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        entry_valid,
  input  logic        entry_buffer,
  input  logic [8:0]  entry_address,
  input  logic [31:0] entry_weight,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        issue_valid,
  output logic        issue_buffer,
  output logic [8:0]  issue_address,
  output logic        write_valid,
  output logic        write_buffer,
  output logic [8:0]  write_address,
  output logic [31:0] write_sum,
  output logic        write_saturated,
  output logic [1:0]  busy
);

  logic [31:0] issue_weight;

  logic        fetch_valid;
  logic        fetch_buffer;
  logic [8:0]  fetch_address;
  logic [31:0] fetch_weight;
  logic        hit_recent;
  logic        hit_older;

  logic        add_valid;
  logic        add_buffer;
  logic [8:0]  add_address;
  logic [31:0] add_weight;
  logic        add_from_buffer0;
  logic        add_from_buffer1;
  logic        add_from_recent;
  logic        add_from_older;
  logic [31:0] add_operand;
  logic [32:0] add_total;

  logic        recent_valid;
  logic        recent_buffer;
  logic [8:0]  recent_address;
  logic [31:0] recent_sum;

  logic [31:0] older_sum;

  // Valid bits and operand selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      fetch_valid      <= 1'b0;
      add_valid        <= 1'b0;
      recent_valid     <= 1'b0;
      add_from_buffer0 <= 1'b0;
      add_from_buffer1 <= 1'b0;
      add_from_recent  <= 1'b0;
      add_from_older   <= 1'b0;
    end else begin
      issue_valid      <= entry_valid;
      fetch_valid      <= issue_valid;
      add_valid        <= fetch_valid;
      recent_valid     <= add_valid;
      add_from_buffer0 <= fetch_valid & ~hit_recent & ~hit_older & ~fetch_buffer;
      add_from_buffer1 <= fetch_valid & ~hit_recent & ~hit_older & fetch_buffer;
      add_from_recent  <= hit_recent;
      add_from_older   <= ~hit_recent & hit_older;
    end
  end

  // Issue the read; the macro takes the address at the next edge
  always_ff @(posedge clk) begin
    issue_buffer  <= entry_buffer;
    issue_address <= entry_address;
    issue_weight  <= entry_weight;
  end

  // Fetch the read data
  always_ff @(posedge clk) begin
    fetch_buffer  <= issue_buffer;
    fetch_address <= issue_address;
    fetch_weight  <= issue_weight;
  end

  // Find an earlier update of the same word whose sum the macro does not hold
  // yet: the one a cycle ahead is in the add stage, and the one two cycles
  // ahead is written at the edge of this fetch's read, where the macro returns
  // unknown data.
  assign hit_recent = fetch_valid & add_valid & (fetch_buffer == add_buffer) & (fetch_address == add_address);
  assign hit_older  = fetch_valid & recent_valid & (fetch_buffer == recent_buffer) & (fetch_address == recent_address);

  always_ff @(posedge clk) begin
    add_buffer  <= fetch_buffer;
    add_address <= fetch_address;
    add_weight  <= fetch_weight;
  end

  // Select the operand and add with saturation
  assign add_operand = ({32{add_from_buffer0}} & read_data0)
                     | ({32{add_from_buffer1}} & read_data1)
                     | ({32{add_from_recent}} & recent_sum)
                     | ({32{add_from_older}} & older_sum);

  assign add_total = {1'b0, add_operand} + {1'b0, add_weight};

  assign write_sum       = add_total[31:0] | {32{add_total[32]}};
  assign write_valid     = add_valid;
  assign write_buffer    = add_buffer;
  assign write_address   = add_address;
  assign write_saturated = add_valid & add_total[32];

  // Keep the last two sums for forwarding
  always_ff @(posedge clk) begin
    recent_buffer  <= add_buffer;
    recent_address <= add_address;
    recent_sum     <= write_sum;
    older_sum      <= recent_sum;
  end

  // Updates not yet written, per buffer
  assign busy[0] = (issue_valid & ~issue_buffer) | (fetch_valid & ~fetch_buffer) | (add_valid & ~add_buffer);
  assign busy[1] = (issue_valid & issue_buffer) | (fetch_valid & fetch_buffer) | (add_valid & add_buffer);

endmodule
