// Settings as the input unit gives them

module read_engine_settings
  import tdi_pkg::*;
(
  input  logic            clk_core,
  input  logic            core_rst,
  input  logic [3:0]      plp_start_free,
  input  settings_t [3:0] settings_free,
  input  logic [3:0]      idle,
  output logic [3:0]      plp_start,
  output settings_t [3:0] settings
);

  logic [3:0] idle_before;
  logic [3:0] interleaved_before;
  logic       reset_before;
  logic [3:0] interleaved;

  // A PLP starts only after this engine has reported it idle, because the
  // input unit raises plp_start after PHASE_DRAIN has seen plp_idle, and
  // nothing of that PLP is staged or selected from then to PHASE_LOAD.
  assign plp_start = plp_start_free & idle_before;

  // An in-place PLP turns interleaved only in its plp_start cycle, because the
  // input unit loads mode, single_slot and cell_interleaver only at the edge
  // that raises plp_start, and clears them at reset. Clear cell_interleaver of
  // any other such rise. Every other field stays free in every cycle.
  always_comb begin
    for (int plp = 0; plp < PLPS; plp++) begin
      settings_t shown;
      shown = settings_free[plp];
      if (!(plp_start[plp] || (interleaved_before[plp] && !reset_before))
          && shown.mode == MODE_HTI && shown.single_slot) begin
        shown.cell_interleaver = 1'b0;
      end
      interleaved[plp] = shown.mode == MODE_HTI & shown.single_slot & shown.cell_interleaver;
      settings[plp]    = shown;
    end
  end

  always_ff @(posedge clk_core) begin
    idle_before        <= idle;
    interleaved_before <= interleaved;
    reset_before       <= core_rst;
  end

endmodule
