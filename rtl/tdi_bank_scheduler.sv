// Bank queues and memory port

module tdi_bank_scheduler
  import tdi_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic            clk_core,
  input  logic            core_rst,
  input  logic            scan_en,

  // write engine
  input  logic            wr_valid,
  input  logic            wr_write,
  input  logic [1:0]      wr_plp,
  input  logic [18:0]     wr_address,
  input  logic [31:0]     wr_data,
  output logic            wr_ready,

  // read engine
  input  logic            rd_valid,
  input  logic [1:0]      rd_plp,
  input  logic [18:0]     rd_address,
  input  logic [9:0]      rd_tag,
  output logic            rd_ready,

  // release windows
  input  logic [3:0][9:0] release_pointer,
  input  logic [3:0]      window_wide,

  // memory port
  input  logic            mem_slot_valid,
  input  logic [1:0]      mem_slot_bank,
  output logic            mem_req_valid,
  output logic            mem_req_write,
  output logic [1:0]      mem_req_bank,
  output logic [16:0]     mem_req_addr,
  output logic [31:0]     mem_req_wdata,

  // issued request, to the release unit
  output logic            issue_read,
  output logic [1:0]      issue_plp,
  output logic [9:0]      issue_tag,
  output logic [3:0]      plp_pending
);

  localparam int BANKS     = 4;
  localparam int RANK_BITS = $clog2(QUEUE_DEPTH);

  typedef logic [QUEUE_DEPTH-1:0] positions_t;
  typedef logic [RANK_BITS-1:0]   rank_t;

  function automatic logic [1:0] bank_of(input logic [18:0] address);
    logic [1:0] bank;
    bank = {1'b0, address[18]};
    for (int pair = 0; pair < 9; pair++) begin
      bank = bank ^ address[2*pair +: 2];
    end
    return bank;
  endfunction

  function automatic positions_t below(input int position);
    return QUEUE_DEPTH'((64'd1 << position) - 64'd1);
  endfunction

  function automatic logic in_window(input logic [9:0] tag, input logic [9:0] pointer, input logic wide);
    logic [2:0] distance_high;
    distance_high = tag[9:7] - pointer[9:7] - {2'd0, tag[6:0] < pointer[6:0]};
    return wide ? ~distance_high[2] : ~|distance_high;
  endfunction

  // queue state
  // An entry stays where it was written. Its rank counts the older entries
  // of its PLP in the same bank, so the PLP's candidate is its entry of rank 0.
  logic        queue_write   [BANKS][QUEUE_DEPTH];
  logic [1:0]  queue_plp     [BANKS][QUEUE_DEPTH];
  logic [16:0] queue_row     [BANKS][QUEUE_DEPTH];
  logic [31:0] queue_payload [BANKS][QUEUE_DEPTH];
  rank_t       queue_rank    [BANKS][QUEUE_DEPTH];
  // Packed, as last_served below: as an unpacked array the synthesis front end
  // inferred a memory and merged its words two banks to a word, so that the
  // mapped flip-flops no longer carried the bank and position of the RTL.
  positions_t [BANKS-1:0] occupied;
  // The logic reads the register through this unpacked view, since Icarus
  // cannot index a packed array by two loop variables.
  positions_t             occupied_now [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      occupied_now[bank] = occupied[bank];
    end
  end
  logic [BANKS-1:0] queue_full;

  // A count of QUEUE_DEPTH wraps to 0 when that is a power of two. It is
  // never used as a rank, because a full queue takes no new entry.
  rank_t       plp_count     [BANKS][PLPS];

  // release windows of the last cycle
  // The pointer is registered, so the pick sees it one cycle late. That only
  // delays a read, because the pointer never moves backwards.
  logic [3:0][9:0] pointer_seen;
  logic [3:0]      wide_seen;

  // registered picks
  // A choice is made on the ranks as they will be after the edge, so the
  // chosen entry is the one of rank 0 of pick_plp and no position is kept.
  // Packed for the same reason as occupied (pick_chosen was merged to two words).
  logic [BANKS-1:0]      pick_chosen;
  logic [BANKS-1:0]      pick_valid;
  logic [BANKS-1:0][1:0] pick_plp;
  // Packed, so that synthesis keeps it as registers. As an unpacked array it was
  // inferred as a memory whose read ports were merged into one two-word port, and
  // the mapped flip-flops were then named bit before bank.
  logic [BANKS-1:0][1:0] last_served;

  // entry leaving this cycle
  // The issued entry leaves one cycle after its request, from registers,
  // so that mem_slot_* reaches nothing but the request and pick registers.
  logic [BANKS-1:0] leave_here;

  logic       prefer_read;

  // enqueue port
  logic [1:0]  write_bank;
  logic [1:0]  read_bank;
  logic        write_room;
  logic        read_room;
  logic        write_take;
  logic        read_take;
  logic        enqueue_valid;
  logic [1:0]  enqueue_bank;
  logic        enqueue_write;
  logic [1:0]  enqueue_plp;
  logic [16:0] enqueue_row;
  logic [31:0] enqueue_payload;

  always_comb begin
    // take one entry, ports in turn
    write_bank = bank_of(wr_address);
    read_bank  = bank_of(rd_address);
    write_room = ~queue_full[write_bank];
    read_room  = ~queue_full[read_bank];
    wr_ready   = write_room & ~(rd_valid & read_room & prefer_read);
    rd_ready   = read_room & ~(wr_valid & write_room & ~prefer_read);
    write_take = wr_valid & wr_ready;
    read_take  = rd_valid & rd_ready;

    // build the new entry
    enqueue_valid   = write_take | read_take;
    enqueue_bank    = write_take ? write_bank : read_bank;
    enqueue_write   = write_take & wr_write;
    enqueue_plp     = write_take ? wr_plp : rd_plp;
    enqueue_row     = write_take ? wr_address[18:2] : rd_address[18:2];
    enqueue_payload = write_take ? wr_data : {22'd0, rd_tag};
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      prefer_read <= 1'b0;
    end else if (enqueue_valid) begin
      prefer_read <= write_take;
    end
  end

  always_ff @(posedge clk_core) begin
    pointer_seen <= release_pointer;
    wide_seen    <= window_wide;
  end

  // move the leaving PLP up
  // last_served names the PLP of the leaving entry, because both load at the
  // edge that ends the slot cycle. The leaving entry is that PLP's rank 0.
  logic [PLPS-1:0] moving_up [BANKS];
  rank_t           count_now [BANKS][PLPS];
  positions_t      leaving   [BANKS];
  rank_t           rank_now  [BANKS][QUEUE_DEPTH];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int plp = 0; plp < PLPS; plp++) begin
        moving_up[bank][plp] = leave_here[bank] && last_served[bank] == 2'(plp);
        count_now[bank][plp] = plp_count[bank][plp] - RANK_BITS'(moving_up[bank][plp]);
      end
      for (int position = 0; position < QUEUE_DEPTH; position++) begin
        leaving[bank][position]  = occupied_now[bank][position]
                                 & moving_up[bank][queue_plp[bank][position]]
                                 & (queue_rank[bank][position] == '0);
        rank_now[bank][position] = queue_rank[bank][position] - RANK_BITS'(moving_up[bank][queue_plp[bank][position]]);
      end
    end
  end

  // find the candidate of each PLP
  // While the entry of rank 0 leaves, the entry of rank 1 is already the
  // candidate.
  positions_t head [BANKS][PLPS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int plp = 0; plp < PLPS; plp++) begin
        for (int position = 0; position < QUEUE_DEPTH; position++) begin
          head[bank][plp][position] = occupied_now[bank][position]
                                    & (queue_plp[bank][position] == 2'(plp))
                                    & (queue_rank[bank][position] == RANK_BITS'(moving_up[bank][plp]));
        end
      end
    end
  end

  // find where a new entry lands
  logic [BANKS-1:0] enqueue_here;
  logic [BANKS-1:0] last_free;
  positions_t       first_free [BANKS];
  positions_t       append     [BANKS];
  rank_t            enqueue_rank;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      enqueue_here[bank] = enqueue_valid && enqueue_bank == 2'(bank);
      for (int position = 0; position < QUEUE_DEPTH; position++) begin
        first_free[bank][position] = ~occupied_now[bank][position] & &(occupied_now[bank] | ~below(position));
      end
      last_free[bank] = &(occupied_now[bank] | first_free[bank]);
      append[bank]    = enqueue_here[bank] ? first_free[bank] : '0;
    end
    enqueue_rank = count_now[enqueue_bank][enqueue_plp];
  end

  // gate and write each entry
  // The fields are registered here and read through the queue arrays. An
  // unpacked array written on several clocks is inferred as a memory that
  // synthesis cannot map, and Icarus cannot index a packed one by two
  // loop variables.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : g_entry
      logic        entry_load;
      logic        entry_clk;
      logic        entry_write;
      logic [1:0]  entry_plp;
      logic [16:0] entry_row;
      logic [31:0] entry_payload;

      assign entry_load = append[bank][position];

      tdi_register_gate u_entry_gate (
        .clk         (clk_core),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_write   <= enqueue_write;
        entry_plp     <= enqueue_plp;
        entry_row     <= enqueue_row;
        entry_payload <= enqueue_payload;
      end

      assign queue_write[bank][position]   = entry_write;
      assign queue_plp[bank][position]     = entry_plp;
      assign queue_row[bank][position]     = entry_row;
      assign queue_payload[bank][position] = entry_payload;
    end
  end

  // step the ranks
  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int position = 0; position < QUEUE_DEPTH; position++) begin
        if (append[bank][position]) begin
          queue_rank[bank][position] <= enqueue_rank;
        end else begin
          queue_rank[bank][position] <= rank_now[bank][position];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      // An appended position is set and a leaving one cleared, the append first.
      // Whole banks are written, for the same reason as the view above.
      if (core_rst) begin
        occupied[bank] <= '0;
      end else begin
        occupied[bank] <= append[bank] | (occupied[bank] & ~leaving[bank]);
      end
      // A leave always frees an entry, and a full queue takes none.
      if (core_rst) begin
        queue_full[bank] <= 1'b0;
      end else begin
        queue_full[bank] <= ~leave_here[bank] & (queue_full[bank] | (last_free[bank] & enqueue_here[bank]));
      end
      for (int plp = 0; plp < PLPS; plp++) begin
        if (core_rst) begin
          plp_count[bank][plp] <= '0;
        end else begin
          plp_count[bank][plp] <= count_now[bank][plp] + RANK_BITS'(enqueue_here[bank] && enqueue_plp == 2'(plp));
        end
      end
    end
  end

  // check each candidate against its window
  logic [PLPS-1:0] candidate_eligible [BANKS];
  logic [9:0]      candidate_tag;
  logic            candidate_write;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int plp = 0; plp < PLPS; plp++) begin
        candidate_tag   = 10'd0;
        candidate_write = 1'b0;
        for (int position = 0; position < QUEUE_DEPTH; position++) begin
          if (head[bank][plp][position]) begin
            candidate_tag   = candidate_tag | queue_payload[bank][position][9:0];
            candidate_write = candidate_write | queue_write[bank][position];
          end
        end
        candidate_eligible[bank][plp] = |head[bank][plp]
                                      & (candidate_write | in_window(candidate_tag, pointer_seen[plp], wide_seen[plp]));
      end
    end
  end

  // choose round robin after the PLP served last
  logic        choice_valid    [BANKS];
  logic [1:0]  choice_plp      [BANKS];
  logic [PLPS-1:0] ahead;
  logic [PLPS-1:0] grant;
  logic [1:0]      turn [PLPS];

  always_comb begin
    ahead = '0;
    grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      // Grant from masks of the PLPs that come earlier in turn. The masks
      // depend only on last_served, which keeps the turn off the long path.
      choice_plp[bank] = 2'd0;
      for (int plp = 0; plp < PLPS; plp++) begin
        turn[plp] = 2'(plp) - last_served[bank] - 2'd1;
      end
      for (int plp = 0; plp < PLPS; plp++) begin
        for (int other = 0; other < PLPS; other++) begin
          ahead[other] = turn[other] < turn[plp];
        end
        grant[plp] = candidate_eligible[bank][plp] & ~|(candidate_eligible[bank] & ahead);
        if (grant[plp]) begin
          choice_plp[bank] = choice_plp[bank] | 2'(plp);
        end
      end
      choice_valid[bank] = |grant;
    end
  end

  // load the pick registers
  logic [BANKS-1:0] slot_here;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_here[bank] = mem_slot_valid && mem_slot_bank == 2'(bank);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pick_plp[bank] <= choice_plp[bank];
      if (core_rst) begin
        pick_chosen[bank] <= 1'b0;
        pick_valid[bank]  <= 1'b0;
        last_served[bank] <= 2'd0;
        leave_here[bank]  <= 1'b0;
      end else begin
        pick_chosen[bank] <= choice_valid[bank];

        // Drop the pick after its slot, because this cycle's choice was made
        // before the issued entry was marked as leaving.
        pick_valid[bank]  <= choice_valid[bank] & ~slot_here[bank];
        leave_here[bank]  <= slot_here[bank] & pick_valid[bank];
        if (slot_here[bank] && pick_valid[bank]) begin
          last_served[bank] <= pick_plp[bank];
        end
      end
    end
  end

  // read the picked entries
  // Gate with pick_chosen and not pick_valid, so that issue_tag shows the
  // chosen entry also in the cycle after its slot.
  positions_t  picked         [BANKS];
  logic        picked_write   [BANKS];
  logic [16:0] picked_row     [BANKS];
  logic [31:0] picked_payload [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      picked_write[bank]   = 1'b0;
      picked_row[bank]     = 17'd0;
      picked_payload[bank] = 32'd0;
      for (int position = 0; position < QUEUE_DEPTH; position++) begin
        picked[bank][position] = pick_chosen[bank]
                               & occupied_now[bank][position]
                               & (queue_plp[bank][position] == pick_plp[bank])
                               & (queue_rank[bank][position] == '0);
        if (picked[bank][position]) begin
          picked_write[bank]   = picked_write[bank] | queue_write[bank][position];
          picked_row[bank]     = picked_row[bank] | queue_row[bank][position];
          picked_payload[bank] = picked_payload[bank] | queue_payload[bank][position];
        end
      end
    end
  end

  // register the request at the pins
  logic        selected_valid;
  logic        selected_write;
  logic [1:0]  selected_plp;
  logic [16:0] selected_row;
  logic [31:0] selected_payload;

  always_comb begin
    selected_valid   = mem_slot_valid & pick_valid[mem_slot_bank];
    selected_write   = picked_write[mem_slot_bank];
    selected_plp     = pick_plp[mem_slot_bank];
    selected_row     = picked_row[mem_slot_bank];
    selected_payload = picked_payload[mem_slot_bank];
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_bank  <= 2'd0;
      mem_req_addr  <= 17'd0;
      mem_req_wdata <= 32'd0;
      issue_read    <= 1'b0;
    end else begin
      mem_req_valid <= selected_valid;
      mem_req_write <= selected_valid & selected_write;
      mem_req_bank  <= selected_valid ? mem_slot_bank : 2'd0;
      mem_req_addr  <= selected_valid ? selected_row : 17'd0;
      mem_req_wdata <= (selected_valid & selected_write) ? selected_payload : 32'd0;
      issue_read    <= selected_valid & ~selected_write;
    end
    issue_plp     <= selected_plp;
    issue_tag     <= selected_payload[9:0];
  end

  // flag PLPs with queued entries
  logic [3:0] pending;

  always_comb begin
    for (int plp = 0; plp < PLPS; plp++) begin
      pending[plp] = enqueue_valid && enqueue_plp == 2'(plp);
      for (int bank = 0; bank < BANKS; bank++) begin
        pending[plp] = pending[plp] | (|head[bank][plp]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      plp_pending <= 4'd0;
    end else begin
      plp_pending <= pending;
    end
  end

endmodule
