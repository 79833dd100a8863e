// Latch clock gate for the proofs

// Written from the kit's documented function of sky130_fd_sc_hd__sdlclkp: a
// latch on GATE or SCE that is transparent while CLK is low, ANDed with CLK.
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
