// Clock for the handover proof

module hti_wait_proof_top (
  input wire        rst_n,
  input wire        sync,
  input wire        in_valid,
  input wire        in_cfg,
  input wire [1:0]  in_plp,
  input wire [31:0] in_data,
  input wire [3:0]  plp_idle,
  input wire        stage_pop,
  input wire [1:0]  stage_pop_plp
);

  // Toggle clk_core at every solver step
  reg clk_core = 1'b0;

  always @($global_clock) begin
    clk_core <= !clk_core;
  end

  hti_wait_proof u_proof (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .sync          (sync),
    .in_valid      (in_valid),
    .in_cfg        (in_cfg),
    .in_plp        (in_plp),
    .in_data       (in_data),
    .plp_idle      (plp_idle),
    .stage_pop     (stage_pop),
    .stage_pop_plp (stage_pop_plp)
  );

endmodule
