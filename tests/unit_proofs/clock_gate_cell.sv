// Scan clock gate cell for the proofs

// Behaviour of the kit's sky130_fd_sc_hd__sdlclkp_1: the latch is transparent
// while CLK is low, so a gated rising edge is a CLK edge whose enable was high
// just before it. The proofs run with one clock, so yosys turns each register
// behind this gate into an enable register on CLK (formalff -declockgate),
// which is the same behaviour at every rising edge.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
