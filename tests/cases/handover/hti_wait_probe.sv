// HTI wait probe for the handover bench

module hti_wait_probe;

  // PHASE_HANDOVER is entry 18 of the input unit's phase_t.
  localparam logic [4:0] PHASE_HANDOVER = 5'd18;
  localparam logic [1:0] MODE_CTI       = 2'd1;
  localparam logic [1:0] MODE_HTI       = 2'd2;

  int held_cycles = 0;
  int first_held  = -1;
  int last_held   = -1;
  int first_cell  = -1;
  int marker_end  = -1;

  // Count the cycles held by the HTI wait alone
  always @(posedge handover_tb.clk_core) begin
    if (handover_tb.dut.u_input.phase == PHASE_HANDOVER
        && handover_tb.dut.u_input.proposed.mode != MODE_CTI
        && !handover_tb.dut.u_input.refuse
        && handover_tb.dut.u_input.mode_held != 4'b0000) begin
      if (first_held < 0) begin
        first_held = handover_tb.cycle;
      end
      last_held   = handover_tb.cycle;
      held_cycles = held_cycles + 1;
    end
    if (last_held >= 0 && marker_end < 0 && handover_tb.dut.u_input.marker_done) begin
      marker_end = handover_tb.cycle;
    end
    if (first_cell < 0 && handover_tb.dut.u_input.cell_write
        && handover_tb.dut.settings[handover_tb.dut.u_input.head_plp].mode == MODE_HTI) begin
      first_cell = handover_tb.cycle;
    end
  end

  // Report at the end of the run
  final begin
    $display("hti_wait_probe: held by the HTI wait alone in %0d cycles, %0d to %0d", held_cycles, first_held,
             last_held);
    $display("hti_wait_probe: marker taken at cycle %0d, first cell of an HTI PLP staged at cycle %0d", marker_end,
             first_cell);
  end

endmodule
