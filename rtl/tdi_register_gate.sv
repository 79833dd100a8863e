// Register clock gate

module tdi_register_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The flow clones this cell by place and sizes each copy by its load.
  sky130_fd_sc_hd__sdlclkp_1 u_gate_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
