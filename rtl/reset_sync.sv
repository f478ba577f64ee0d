// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n,
  output logic in_reset
);

  logic stage1;
  logic stage2;

  // Assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hold the reset released during scan
  assign rst_n = stage2 | test_mode;

  // Registered level that changes only on clock edges, for registers that the
  // other domain of the clk_core and clk_cfg pair samples without synchronizers
  always_ff @(posedge clk) begin
    in_reset <= ~(stage2 | test_mode);
  end

endmodule
