// Read engine with the mutant's column_step beside its own

module column_step_check (
  input          core_rst,
  input  [1011:0] settings,
  input  [3:0]    plp_start,
  input  [23:0]   frames_written,
  input           enq_ready
);

  // clk_core, one global step per phase
  reg clk_core = 1'b0;
  reg first = 1'b1;

  always @($global_clock) begin
    clk_core <= !clk_core;
    first    <= 1'b0;
  end

  // Take new inputs in the high phase and hold them through the low phase,
  // as for the scheduler. Every input comes from a clk_core register.
  wire [1041:0] fresh = {core_rst, settings, plp_start, frames_written, enq_ready};
  reg  [1041:0] held;
  wire [1041:0] driven = clk_core ? fresh : held;

  always @($global_clock) begin
    held <= driven;
  end

  wire          core_rst_driven;
  wire [1011:0] settings_driven;
  wire [3:0]    plp_start_driven;
  wire [23:0]   frames_written_driven;
  wire          enq_ready_driven;

  assign {core_rst_driven, settings_driven, plp_start_driven, frames_written_driven, enq_ready_driven} = driven;

  // reset in the first cycle
  wire reset = core_rst_driven | first;

  wire [1011:0] settings_shown;
  wire [3:0]    plp_start_shown;
  wire [3:0]    idle;

  read_engine_settings environment (
    .clk_core       (clk_core),
    .core_rst       (reset),
    .plp_start_free (plp_start_driven),
    .settings_free  (settings_driven),
    .idle           (idle),
    .plp_start      (plp_start_shown),
    .settings       (settings_shown)
  );

  // The checks are in the copy, where column_step is read.
  tdi_read_engine_shadow engine (
    .clk_core       (clk_core),
    .core_rst       (reset),
    .scan_en        (1'b0),
    .settings       (settings_shown),
    .plp_start      (plp_start_shown),
    .frames_written (frames_written_driven),
    .blocks_read    (),
    .freed_column   (),
    .freed_row      (),
    .enq_valid      (),
    .enq_plp        (),
    .enq_address    (),
    .enq_tag        (),
    .enq_ready      (enq_ready_driven),
    .next_tag       (),
    .idle           (idle)
  );

endmodule
