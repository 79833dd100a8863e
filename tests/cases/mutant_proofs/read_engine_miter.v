// Read engine against its mutant

module read_engine_miter (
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
  wire [3:0]    original_idle, mutant_idle;

  read_engine_settings environment (
    .clk_core       (clk_core),
    .core_rst       (reset),
    .plp_start_free (plp_start_driven),
    .settings_free  (settings_driven),
    .idle           (original_idle),
    .plp_start      (plp_start_shown),
    .settings       (settings_shown)
  );

  wire [23:0] original_blocks_read, mutant_blocks_read;
  wire [7:0]  original_freed_column, mutant_freed_column;
  wire [14:0] original_freed_row, mutant_freed_row;
  wire        original_enq_valid, mutant_enq_valid;
  wire [1:0]  original_enq_plp, mutant_enq_plp;
  wire [18:0] original_enq_address, mutant_enq_address;
  wire [9:0]  original_enq_tag, mutant_enq_tag;
  wire [39:0] original_next_tag, mutant_next_tag;

  tdi_read_engine original (
    .clk_core       (clk_core),
    .core_rst       (reset),
    .scan_en        (1'b0),
    .settings       (settings_shown),
    .plp_start      (plp_start_shown),
    .frames_written (frames_written_driven),
    .blocks_read    (original_blocks_read),
    .freed_column   (original_freed_column),
    .freed_row      (original_freed_row),
    .enq_valid      (original_enq_valid),
    .enq_plp        (original_enq_plp),
    .enq_address    (original_enq_address),
    .enq_tag        (original_enq_tag),
    .enq_ready      (enq_ready_driven),
    .next_tag       (original_next_tag),
    .idle           (original_idle)
  );

  tdi_read_engine_mutant mutant (
    .clk_core       (clk_core),
    .core_rst       (reset),
    .scan_en        (1'b0),
    .settings       (settings_shown),
    .plp_start      (plp_start_shown),
    .frames_written (frames_written_driven),
    .blocks_read    (mutant_blocks_read),
    .freed_column   (mutant_freed_column),
    .freed_row      (mutant_freed_row),
    .enq_valid      (mutant_enq_valid),
    .enq_plp        (mutant_enq_plp),
    .enq_address    (mutant_enq_address),
    .enq_tag        (mutant_enq_tag),
    .enq_ready      (enq_ready_driven),
    .next_tag       (mutant_next_tag),
    .idle           (mutant_idle)
  );

  // compare every output in both phases
  always @* begin
    assert (original_blocks_read == mutant_blocks_read);
    assert (original_freed_column == mutant_freed_column);
    assert (original_freed_row == mutant_freed_row);
    assert (original_enq_valid == mutant_enq_valid);
    assert (original_enq_plp == mutant_enq_plp);
    assert (original_enq_address == mutant_enq_address);
    assert (original_enq_tag == mutant_enq_tag);
    assert (original_next_tag == mutant_next_tag);
    assert (original_idle == mutant_idle);
  end

endmodule
