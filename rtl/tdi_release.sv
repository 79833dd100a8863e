// Release unit

module tdi_release
  import tdi_pkg::*;
(
  input  logic            clk_core,
  input  logic            clk_dm,
  input  logic            core_rst,
  input  logic            dm_rst,
  input  logic            ports_open,
  input  logic            dm_edge,
  input  logic            scan_en,

  input  settings_t [3:0] settings,
  input  logic [3:0]      plp_start,

  input  logic            issue_read,
  input  logic [1:0]      issue_plp,
  // The lap bit is for the scheduler's window check only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]      issue_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            mem_rdata_valid,
  input  logic [31:0]     mem_rdata,

  input  logic [3:0][9:0] next_tag,
  // Each PLP's pointer loads on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  output logic [3:0][9:0] release_pointer,
  /* verilator lint_on MULTIDRIVEN */
  output logic [3:0]      idle,

  output logic            dm_valid,
  output logic            dm_last,
  output logic [1:0]      dm_plp,
  output logic [31:0]     dm_data,
  input  logic            dm_ready
);

  logic            capture_valid;
  logic [31:0]     capture_data;

  logic [4:0]      tag_valid;
  logic [4:0][8:0] tag_slot;
  logic [8:0]      issue_slot;

  logic            write_cell;
  logic [8:0]      write_slot;
  logic [511:0]    slot_valid;

  logic [3:0]      cti;
  logic [3:0][8:0] head_slot;
  logic [3:0]      write_hit;
  logic            lookup_pending;
  logic [1:0]      lookup_plp;
  logic [8:0]      lookup_slot;
  logic            lookup_valid;
  logic [3:0]      ready;

  logic [1:0]      last_plp;
  logic [1:0]      grant_plp;
  logic            grant_found;
  logic            release_room;
  logic            release_cell;
  logic [3:0]      release_plp;

  logic [3:0][14:0] start_position;
  logic [3:0][14:0] fec_restart;
  logic [3:0][14:0] fec_remaining;
  logic [3:0]       at_last;

  logic [31:0]     reorder_data;

  logic            pending_valid;
  logic [8:0]      pending_slot;
  logic [1:0]      pending_plp;
  logic            pending_last;
  logic            pending_load;
  logic            pending_clk;

  logic            landing_valid;
  logic            landing_moving;
  logic [31:0]     landing_data;
  logic [1:0]      landing_plp;
  logic            landing_last;
  logic            landing_load;
  logic            landing_clk;

  logic            head_valid;
  logic            head_free;
  logic [31:0]     head_data;
  logic [1:0]      head_plp;
  logic            head_last;
  logic            head_load;
  logic            head_clk;

  logic            after_dm_edge;
  logic            loaded_copy;
  logic            dm_take;
  logic            dm_loaded;

  // read data capture
  always_ff @(posedge clk_core) begin
    capture_valid <= mem_rdata_valid;
    capture_data  <= mem_rdata;
  end

  // tag pipeline
  assign issue_slot = settings[issue_plp].mode == MODE_CTI ? issue_tag[8:0] : {issue_plp, issue_tag[6:0]};

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:0], issue_read};
    end
  end

  always_ff @(posedge clk_core) begin
    tag_slot <= {tag_slot[3:0], issue_slot};
  end

  assign write_cell = capture_valid & tag_valid[4];
  assign write_slot = tag_slot[4];

  // slot valid bits
  // The release clears its slot one cycle late, from pending_slot. No read
  // of that slot can return that soon, and no pointer looks at it meanwhile.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      slot_valid <= '0;
    end else begin
      if (pending_valid) begin
        slot_valid[pending_slot] <= 1'b0;
      end
      if (write_cell) begin
        slot_valid[write_slot] <= 1'b1;
      end
    end
  end

  // next cell of each PLP
  // A PLP's ready bit is set when its next cell is written. After each of
  // its releases it is cleared and looked up again two cycles later from a
  // registered slot, which keeps the 512-way select off the release path.
  // Both need a read outstanding, because at a marker a PLP can enter CTI
  // while the PLP it replaces still drains cells from the same slots.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= pending_valid;
    end
  end

  // These load with the landing register and share its gate.
  always_ff @(posedge landing_clk) begin
    lookup_plp  <= pending_plp;
    lookup_slot <= head_slot[pending_plp];
  end

  assign lookup_valid = slot_valid[lookup_slot];

  for (genvar plp = 0; plp < PLPS; plp++) begin : g_ready
    assign cti[plp]       = settings[plp].mode == MODE_CTI;
    assign head_slot[plp] = cti[plp] ? release_pointer[plp][8:0] : {2'(plp), release_pointer[plp][6:0]};
    assign idle[plp]      = release_pointer[plp] == next_tag[plp];
    assign write_hit[plp] = write_cell & (write_slot == head_slot[plp]);

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        ready[plp] <= 1'b0;
      end else if (release_plp[plp]) begin
        ready[plp] <= 1'b0;
      end else if (lookup_pending && lookup_plp == 2'(plp)) begin
        ready[plp] <= ~idle[plp] & (lookup_valid | write_hit[plp]);
      end else if (!idle[plp] && write_hit[plp]) begin
        ready[plp] <= 1'b1;
      end
    end
  end

  // round robin after the last PLP served
  always_comb begin
    grant_found = 1'b0;
    grant_plp   = last_plp;
    for (int offset = 1; offset <= PLPS; offset++) begin
      if (!grant_found && ready[last_plp + 2'(offset)]) begin
        grant_found = 1'b1;
        grant_plp   = last_plp + 2'(offset);
      end
    end
  end

  // A release needs the landing register free when its data arrives two
  // edges later, so releases are never back to back.
  assign landing_moving = landing_valid & head_free & ~dm_edge;
  assign release_room   = ~pending_valid & (~landing_valid | landing_moving);
  assign release_cell   = grant_found & release_room & ~write_cell;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      last_plp <= 2'd3;
    end else if (release_cell) begin
      last_plp <= grant_plp;
    end
  end

  // reorder buffer, returned data first
  tdi_sram_512x32 u_reorder (
    .clk        (clk_core),
    .select     ((write_cell | release_cell) & ~scan_en),
    .write      (write_cell),
    .address    (write_cell ? write_slot : head_slot[grant_plp]),
    .write_data (capture_data),
    .read_data  (reorder_data)
  );

  // pointer and FEC-block position
  // fec_remaining counts the cells left after the next one. cells - 1 - start
  // is formed as cells + ~start so that one adder serves both reloads.
  for (genvar plp = 0; plp < PLPS; plp++) begin : g_position
    assign release_plp[plp]    = release_cell & (grant_plp == 2'(plp));
    assign start_position[plp] = plp_start[plp] && cti[plp] ? settings[plp].fec_start : 15'd0;
    assign fec_restart[plp]    = settings[plp].cells + ~start_position[plp];
    assign at_last[plp]        = fec_remaining[plp] == 15'd0;

    // gate the pointer
    logic pointer_load;
    logic pointer_clk;

    assign pointer_load = core_rst | plp_start[plp] | release_plp[plp];

    tdi_register_gate u_pointer_gate (
      .clk         (clk_core),
      .enable      (pointer_load),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (core_rst || plp_start[plp]) begin
        release_pointer[plp] <= '0;
      end else begin
        release_pointer[plp] <= release_pointer[plp] + 10'd1;
      end
    end

    // gate the FEC-block count
    logic fec_load;
    logic fec_clk;

    assign fec_load = plp_start[plp] | release_plp[plp];

    tdi_register_gate u_fec_gate (
      .clk         (clk_core),
      .enable      (fec_load),
      .test_enable (scan_en),
      .gated_clk   (fec_clk)
    );

    always_ff @(posedge fec_clk) begin
      if (plp_start[plp]) begin
        fec_remaining[plp] <= fec_restart[plp];
      end else begin
        fec_remaining[plp] <= at_last[plp] ? fec_restart[plp] : fec_remaining[plp] - 15'd1;
      end
    end
  end

  // read in flight
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= release_cell;
    end
  end

  // gate the pending registers
  assign pending_load = release_cell;

  tdi_register_gate u_pending_gate (
    .clk         (clk_core),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_slot <= head_slot[grant_plp];
    pending_plp  <= grant_plp;
    pending_last <= at_last[grant_plp];
  end

  // landing register, second buffer entry
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      landing_valid <= 1'b0;
    end else if (pending_valid) begin
      landing_valid <= 1'b1;
    end else if (landing_moving) begin
      landing_valid <= 1'b0;
    end
  end

  // gate the landing and lookup registers
  assign landing_load = pending_valid;

  tdi_register_gate u_landing_gate (
    .clk         (clk_core),
    .enable      (landing_load),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_data <= reorder_data;
    landing_plp  <= pending_plp;
    landing_last <= pending_last;
  end

  // presented head
  // These registers never change at a clk_dm edge, so the port registers
  // always sample a cell that has been stable for at least one core cycle.
  assign head_free = ~head_valid | loaded_copy;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      head_valid <= 1'b0;
    end else if (head_free && !dm_edge) begin
      head_valid <= landing_valid;
    end
  end

  // The head registers are read on clk_dm, so this gate is fed from the
  // clock root as the divider gates are.
  assign head_load = landing_moving;

  tdi_register_gate u_exchange_head_gate (
    .clk         (clk_core),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= landing_data;
    head_plp  <= landing_plp;
    head_last <= landing_last;
  end

  // copy the load record back
  always_ff @(posedge clk_core) begin
    after_dm_edge <= dm_edge;
    loaded_copy   <= after_dm_edge & dm_loaded;
  end

  // demapper port
  assign dm_take = head_valid & (~dm_valid | dm_ready);

  always_ff @(posedge clk_dm) begin
    if (dm_rst || !ports_open) begin
      dm_valid  <= 1'b0;
      dm_loaded <= 1'b0;
    end else begin
      dm_loaded <= dm_take;
      if (!dm_valid || dm_ready) begin
        dm_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk_dm) begin
    if (dm_rst) begin
      dm_last <= 1'b0;
      dm_plp  <= 2'd0;
    end else if (dm_take) begin
      dm_last <= head_last;
      dm_plp  <= head_plp;
    end
  end

  always_ff @(posedge clk_dm) begin
    if (dm_take) begin
      dm_data <= head_data;
    end
  end

endmodule
