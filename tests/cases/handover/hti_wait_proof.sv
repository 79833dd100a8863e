// HTI wait proof harness

module hti_wait_proof
  import tdi_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        sync,
  input  logic        in_valid,
  input  logic        in_cfg,
  input  logic [1:0]  in_plp,
  input  logic [31:0] in_data,
  input  logic [3:0]  plp_idle,
  input  logic        stage_pop,
  input  logic [1:0]  stage_pop_plp
);

  logic            clk_eq;
  logic            clk_dm;
  logic            core_rst;
  logic            eq_rst;
  logic            dm_rst;
  logic            ports_open;
  logic            eq_edge;
  logic            dm_edge;
  logic            in_ready;
  settings_t [3:0] settings;
  logic [3:0]      plp_start;
  logic [3:0]      cfg_error;
  logic [3:0]      drain_request;
  logic [3:0][9:0] staging_level;
  logic            stage_valid;
  logic [31:0]     stage_data;

  logic [3:0]      cti_owed;
  logic            drive_rst_n;
  logic            drive_sync;
  logic            drive_valid;
  logic            drive_cfg;
  logic [1:0]      drive_plp;
  logic [31:0]     drive_data;
  logic [3:0]      drive_idle;
  logic            drive_pop;
  logic [1:0]      drive_pop_plp;

`ifdef WITNESS
  // Drive one sequence of words on the cell input
  // A broken copy must fail on it, and the sequence takes the place of the
  // free inputs so that Yosys's simulator replays the trace as found. After a reset and a sync pulse, PLP 1
  // enters CTI and takes one cell, then one marker starts PLP 0 in HTI and,
  // unless KEEP_CTI is defined, switches PLP 1 off. The engines report every
  // PLP drained but PLP 1 once it owes a CTI cell.
  localparam int WORDS = 16;

  logic [5:0] start_cycle = 6'd0;

  always_ff @(posedge clk_core) begin
    if (start_cycle != 6'd63) begin
      start_cycle <= start_cycle + 6'd1;
    end
  end

  logic [3:0]  word_index = 4'd0;
  logic        script_cfg;
  logic [1:0]  script_plp;
  logic [31:0] script_data;

  always_comb begin
    script_cfg  = 1'b1;
    script_plp  = 2'd1;
    script_data = {4'd15, 28'd0};
    case (word_index)
      4'd0: script_data = {4'd1, 28'd1};
      4'd1: script_data = {4'd2, 28'd4};
      4'd2: script_data = {4'd6, 28'((2 << 11) | 6)};
      4'd3: script_data = {4'd7, 28'd1};
      4'd4: script_data = {4'd5, 28'h10000};
      4'd6: begin
        script_cfg  = 1'b0;
        script_data = 32'h1000_0000;
      end
      4'd7: begin
        script_plp  = 2'd0;
        script_data = {4'd1, 28'd2};
      end
      4'd8: begin
        script_plp  = 2'd0;
        script_data = {4'd2, 28'd24};
      end
      4'd9: begin
        script_plp  = 2'd0;
        script_data = {4'd3, 28'((3 << 8) | 4)};
      end
      4'd10: begin
        script_plp  = 2'd0;
        script_data = {4'd4, 28'((1 << 8) | 2)};
      end
      4'd11: begin
        script_plp  = 2'd0;
        script_data = {4'd5, 28'h20000};
      end
`ifdef KEEP_CTI
      4'd12: begin
        script_plp  = 2'd0;
        script_data = {4'd5, 28'h20000};
      end
`else
      4'd12: script_data = {4'd1, 28'd0};
`endif
      4'd14: begin
        script_cfg  = 1'b0;
        script_plp  = 2'd0;
        script_data = 32'hA000_0000;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_eq) begin
    if (drive_valid && in_ready && word_index != 4'(WORDS - 1)) begin
      word_index <= word_index + 4'd1;
    end
  end

  assign drive_rst_n   = start_cycle >= 6'd12;
  assign drive_sync    = start_cycle == 6'd30;
  assign drive_valid   = (start_cycle >= 6'd32) & (word_index < 4'(WORDS - 1));
  assign drive_cfg     = script_cfg;
  assign drive_plp     = script_plp;
  assign drive_data    = script_data;
  assign drive_idle    = {2'b11, ~cti_owed[1], 1'b1};
  assign drive_pop     = 1'b0;
  assign drive_pop_plp = 2'd0;
`else
  assign drive_rst_n   = rst_n;
  assign drive_sync    = sync;
  assign drive_valid   = in_valid;
  assign drive_cfg     = in_cfg;
  assign drive_plp     = in_plp;
  assign drive_data    = in_data;
  assign drive_idle    = plp_idle;
  assign drive_pop     = stage_pop;
  assign drive_pop_plp = stage_pop_plp;
`endif

  tdi_clocking u_clocking (
    .clk_core   (clk_core),
    .rst_n      (drive_rst_n),
    .sync       (drive_sync),
    .scan_en    (1'b0),
    .clk_eq     (clk_eq),
    .clk_dm     (clk_dm),
    .core_rst   (core_rst),
    .eq_rst     (eq_rst),
    .dm_rst     (dm_rst),
    .ports_open (ports_open),
    .eq_edge    (eq_edge),
    .dm_edge    (dm_edge)
  );

  tdi_input u_input (
    .clk_core      (clk_core),
    .clk_eq        (clk_eq),
    .core_rst      (core_rst),
    .eq_rst        (eq_rst),
    .ports_open    (ports_open),
    .eq_edge       (eq_edge),
    .scan_en       (1'b0),
    .in_valid      (drive_valid),
    .in_cfg        (drive_cfg),
    .in_plp        (drive_plp),
    .in_data       (drive_data),
    .in_ready      (in_ready),
    .settings      (settings),
    .plp_start     (plp_start),
    .cfg_error     (cfg_error),
    .drain_request (drain_request),
    .plp_idle      (drive_idle),
    .staging_level (staging_level),
    .stage_pop     (drive_pop),
    .stage_pop_plp (drive_pop_plp),
    .stage_valid   (stage_valid),
    .stage_data    (stage_data)
  );

  // Check only after the first reset
  // Registers of the input unit without a reset start unknown, as on silicon.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic checking;

  assign checking = reset_seen & ~core_rst;

  // Track cells owed by a CTI PLP
  // A bit is set by each cell written into a PLP's staging buffer while its
  // settings are CTI, and cleared once the PLP is seen drained as the input
  // unit sees it (plp_idle and an empty staging buffer).
  logic [3:0] drained;

  always_comb begin
    for (int plp = 0; plp < PLPS; plp++) begin
      drained[plp] = drive_idle[plp] & (staging_level[plp] == 10'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int plp = 0; plp < PLPS; plp++) begin
      if (core_rst) begin
        cti_owed[plp] <= 1'b0;
      end else if (u_input.cell_write && u_input.head_plp == 2'(plp) && settings[plp].mode == MODE_CTI) begin
        cti_owed[plp] <= 1'b1;
      end else if (drained[plp]) begin
        cti_owed[plp] <= 1'b0;
      end
    end
  end

  // Name the marker phases
  // The numbers are the entries of the unit's phase_t, which the proof
  // script checks against the RTL before each run.
  localparam logic [4:0] PHASE_IDLE         = 5'd0;
  localparam logic [4:0] PHASE_SCAN         = 5'd1;
  localparam logic [4:0] PHASE_DRAIN        = 5'd2;
  localparam logic [4:0] PHASE_REGION_START = 5'd4;
  localparam logic [4:0] PHASE_OTHERS       = 5'd13;
  localparam logic [4:0] PHASE_WARMUP       = 5'd14;
  localparam logic [4:0] PHASE_CTI_END      = 5'd15;
  localparam logic [4:0] PHASE_START_ROW    = 5'd17;
  localparam logic [4:0] PHASE_HANDOVER     = 5'd18;
  localparam logic [4:0] PHASE_LOAD         = 5'd19;

  logic [4:0] phase;
  logic [1:0] plp_index;
  logic [1:0] proposed_mode;
  logic       refuse;
  logic [3:0] changed;
  logic [3:0] pending_off;
  logic [3:0] pending_cti;
  logic       hti_path;
  logic       cti_path;

  assign phase         = u_input.phase;
  assign plp_index     = u_input.plp_index;
  assign proposed_mode = u_input.proposed.mode;
  assign refuse        = u_input.refuse;
  assign changed       = u_input.changed;
  assign hti_path      = (phase >= PHASE_REGION_START) & (phase <= PHASE_OTHERS);
  assign cti_path      = (phase >= PHASE_WARMUP) & (phase <= PHASE_START_ROW);

  always_comb begin
    for (int plp = 0; plp < PLPS; plp++) begin
      pending_off[plp] = u_input.pending_mode[plp] == MODE_OFF;
      pending_cti[plp] = u_input.pending_mode[plp] == MODE_CTI;
    end
  end

  // Find the PLPs that hold the handover by the HTI wait alone
  // This is mode_held of a PLP whose settings are not CTI, at a step where
  // no refusal and no in-place wait lets it go or holds it.
  logic       hti_handover;
  logic [3:0] hti_wait;
  logic [3:0] handled_later;

  assign hti_handover = (phase == PHASE_HANDOVER)
                      & (proposed_mode != MODE_CTI)
                      & ~refuse
                      & (~u_input.own_single | (u_input.single_held == 4'b0000));

  always_comb begin
    for (int plp = 0; plp < PLPS; plp++) begin
      hti_wait[plp]      = hti_handover & u_input.mode_held[plp];
      handled_later[plp] = changed[plp] & u_input.head_marker & (2'(plp) > plp_index);
    end
  end

  // Pair an HTI PLP with a CTI PLP
  // Such a pair exists only inside a marker, while one of the two is still
  // changed to a mode that ends the pair.
  logic pair_found;
  logic pair_kept;

  always_comb begin
    pair_found = 1'b0;
    pair_kept  = 1'b0;
    for (int hti = 0; hti < PLPS; hti++) begin
      for (int cti = 0; cti < PLPS; cti++) begin
        if (hti != cti && settings[hti].mode == MODE_HTI && settings[cti].mode == MODE_CTI) begin
          pair_found = 1'b1;
          if (!((changed[cti] && !pending_cti[cti]) || (changed[hti] && pending_off[hti]))) begin
            pair_kept = 1'b1;
          end
        end
      end
    end
  end

  // Find lower PLPs still changed
  logic lower_changed;

  always_comb begin
    lower_changed = 1'b0;
    for (int plp = 0; plp < PLPS; plp++) begin
      if (2'(plp) < plp_index && changed[plp]) begin
        lower_changed = 1'b1;
      end
    end
  end

  // Check the claims at each core edge
  // The two claims come first. Every PLP that the HTI wait holds for is still
  // changed and handled later at this marker, which is still the head word.
  // No cell enters an HTI PLP's staging buffer while a CTI PLP owes cells.
  // The lemmas below them make both claims inductive, and each is proved
  // with them.
  always_ff @(posedge clk_core) begin
    if (checking) begin
      hti_wait_later: assert ((hti_wait & ~handled_later) == 4'b0000);
      hti_cell_after_drain: assert (!(u_input.cell_write && settings[u_input.head_plp].mode == MODE_HTI)
                                    || cti_owed == 4'b0000);
`ifndef CLAIMS_ONLY
      marker_held: assert (phase == PHASE_IDLE || u_input.head_marker);
      lower_handled: assert (phase == PHASE_IDLE || phase == PHASE_SCAN || !lower_changed);
      owed_by_cti: assert ((cti_owed & ~{settings[3].mode == MODE_CTI, settings[2].mode == MODE_CTI,
                                         settings[1].mode == MODE_CTI, settings[0].mode == MODE_CTI}) == 4'b0000);
      owed_drained: assert (phase == PHASE_IDLE || phase == PHASE_SCAN || phase == PHASE_DRAIN
                            || !cti_owed[plp_index]);
      pair_in_marker: assert (phase != PHASE_IDLE || !pair_found);
      pair_closing: assert (!pair_kept);
      hti_mode: assert (!hti_path || proposed_mode == MODE_HTI);
      cti_mode: assert (!cti_path || proposed_mode == MODE_CTI);
      handover_mode: assert (phase != PHASE_HANDOVER || proposed_mode == MODE_HTI || proposed_mode == MODE_CTI);
      cti_accepted: assert (!(phase == PHASE_WARMUP || phase == PHASE_CTI_END) || !refuse);
      hti_alone: assert (!(hti_path || (phase == PHASE_HANDOVER && proposed_mode == MODE_HTI)
                           || (phase == PHASE_LOAD && proposed_mode == MODE_HTI && !refuse))
                         || !u_input.other_cti);
      cti_alone: assert (!(cti_path || (phase == PHASE_HANDOVER && proposed_mode == MODE_CTI)
                           || (phase == PHASE_LOAD && proposed_mode == MODE_CTI && !refuse))
                         || !u_input.other_on);
`endif
    end
  end

endmodule
