// Read address engine

module tdi_read_engine
  import tdi_pkg::*;
(
  input  logic            clk_core,
  input  logic            core_rst,
  input  settings_t [3:0] settings,
  input  logic [3:0]      plp_start,
  input  logic [3:0][5:0] frames_written,
  output logic [3:0][5:0] blocks_read,
  output logic [7:0]      freed_column,
  output logic [14:0]     freed_row,
  output logic            enq_valid,
  output logic [1:0]      enq_plp,
  output logic [18:0]     enq_address,
  output logic [9:0]      enq_tag,
  input  logic            enq_ready,
  output logic [3:0][9:0] next_tag,
  output logic [3:0]      idle
);

  typedef struct packed {
    logic [1:0]  plp;
    logic [18:0] address;
    logic [9:0]  tag;
    logic        block_end;
  } request_t;

  // Feedback taps of the cell interleaver register
  function automatic logic [14:0] lfsr_taps(input logic [3:0] width);
    case (width)
      4'd2:    return 15'h0003;
      4'd3:    return 15'h0006;
      4'd4:    return 15'h000C;
      4'd5:    return 15'h0014;
      4'd6:    return 15'h0030;
      4'd7:    return 15'h0060;
      4'd8:    return 15'h00B8;
      4'd9:    return 15'h0110;
      4'd10:   return 15'h0240;
      4'd11:   return 15'h0500;
      4'd12:   return 15'h0829;
      4'd13:   return 15'h100D;
      4'd14:   return 15'h2015;
      default: return 15'h6000;
    endcase
  endfunction

  function automatic logic [14:0] lfsr_step(input logic [14:0] state, input logic [3:0] width);
    logic [14:0] width_mask;
    width_mask = ~(15'h7FFF << width);
    return {state[13:0], ^(state & lfsr_taps(width))} & width_mask;
  endfunction

  typedef struct packed {
    logic [14:0] cell_index;
    logic [7:0]  fec_index;
    logic [14:0] fec_shift;
    logic [18:0] fec_offset;
    logic [18:0] slot_offset;
  } position_t;

  // Read context, one per PLP
  position_t [3:0]  read_position;
  logic [3:0][14:0] lfsr_state;
  logic [3:0]       block_start;

  // cell pipeline and request queue
  logic        load_valid;
  logic        address_valid;
  logic [1:0]  work_plp;
  /* verilator lint_off UNUSEDSIGNAL */
  settings_t   work;
  /* verilator lint_on UNUSEDSIGNAL */
  position_t   current;
  logic [14:0] current_state;
  logic        fold_valid;
  logic [1:0]  fold_plp;
  logic [15:0] fold_value;
  logic [18:0] fold_block_address;
  logic [9:0]  fold_tag;
  logic        fold_block_end;
  logic        push_valid;
  logic [1:0]  push_plp;
  logic [14:0] push_row;
  logic [18:0] push_block_address;
  logic [9:0]  push_tag;
  logic        push_block_end;
  request_t [1:0] queue;
  logic [1:0]  queue_count;

  // Pick the next PLP
  // The context is loaded in the cycle after the pick and stepped in the one
  // after that, so a PLP waits out its own step before it can be picked again.
  // A PLP is never picked in its plp_start cycle, where the new settings meet
  // the old frame and block counts.
  logic [3:0] available;
  logic [3:0] in_range;
  logic [3:0] eligible;
  logic       quiet;
  logic       room;

  always_comb begin
    quiet = ~load_valid & ~address_valid & ~fold_valid & ~push_valid & queue_count == 2'd0;
    room  = ~load_valid & (3'(address_valid) + 3'(fold_valid) + 3'(push_valid) + 3'(queue_count)) < 3'd2;
    for (int plp = 0; plp < PLPS; plp++) begin
      available[plp] = 6'(frames_written[plp] - blocks_read[plp]) >= {1'b0, settings[plp].units};
      in_range[plp]  = lfsr_state[plp] <= settings[plp].cells;
      eligible[plp]  = settings[plp].mode == MODE_HTI & available[plp] & room & ~plp_start[plp]
                     & ~(address_valid & work_plp == 2'(plp))
                     & (~settings[plp].cell_interleaver | in_range[plp])
                     & (~block_start[plp] | quiet);
    end
  end

  logic       select;
  logic [1:0] select_plp;

  always_comb begin
    select     = 1'b0;
    select_plp = work_plp;
    for (int step = 1; step <= PLPS; step++) begin
      logic [1:0] candidate;
      candidate = work_plp + 2'(step);
      if (!select && eligible[candidate]) begin
        select     = 1'b1;
        select_plp = candidate;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      load_valid    <= 1'b0;
      address_valid <= 1'b0;
      work_plp      <= 2'd0;
    end else begin
      load_valid    <= select;
      address_valid <= load_valid;
      if (select) begin
        work_plp <= select_plp;
      end
    end
  end

  // Load the context of the selected PLP
  always_ff @(posedge clk_core) begin
    if (load_valid) begin
      work          <= settings[work_plp];
      current       <= read_position[work_plp];
      current_state <= lfsr_state[work_plp];
    end
  end

  // Single-slot sums
  // Cell (c, q) of TI block k lies at ((c + k (F - q)) mod M) x N + q, so
  // fec_offset steps down by k N modulo M x N along an FEC block and
  // restarts from the column sum at the next one.
  logic [3:0]  single_plps;
  logic        single_work;
  logic [18:0] shear;
  logic [18:0] shear_first;
  logic [18:0] column_first;
  logic [18:0] column_next;
  logic [18:0] block_first;

  always_comb begin
    for (int plp = 0; plp < PLPS; plp++) begin
      single_plps[plp] = settings[plp].mode == MODE_HTI & settings[plp].single_slot;
    end
    single_work  = single_plps[work_plp];
    column_next  = add_modulo(column_first, 19'(work.cells), work.block_words);
    block_first  = add_modulo(shear_first, work.unit_cells, work.block_words);
  end

  // Step to the next cell
  logic [15:0] cell_next;
  logic        cell_end;
  logic [8:0]  fec_next;
  logic        block_end;
  logic [15:0] shift_next;
  position_t   stepped;

  always_comb begin
    cell_next  = {1'b0, current.cell_index} + 16'd1;
    cell_end   = cell_next == {1'b0, work.cells};
    fec_next   = {1'b0, current.fec_index} + 9'd1;
    block_end  = cell_end & fec_next == {1'b0, work.fec_actual};
    shift_next = {1'b0, current.fec_shift} + 16'd1;
    stepped            = current;
    stepped.cell_index = cell_end ? 15'd0 : cell_next[14:0];
    if (block_end) begin
      stepped.fec_index   = 8'd0;
      stepped.fec_shift   = 15'd0;
      stepped.fec_offset  = (current.slot_offset == work.last_slot_base) ? 19'd0 : current.slot_offset + work.block_words;
      stepped.slot_offset = stepped.fec_offset;
      if (single_work) begin
        stepped.fec_offset = block_first;
      end
    end else if (cell_end) begin
      stepped.fec_index  = fec_next[7:0];
      stepped.fec_shift  = (shift_next == {1'b0, work.cells}) ? 15'd0 : shift_next[14:0];
      stepped.fec_offset = single_work ? column_next : current.fec_offset + 19'(work.cells);
    end else if (single_work) begin
      stepped.fec_offset = subtract_modulo(current.fec_offset, shear, work.block_words);
    end
  end

  // Move the single-slot sums on with the cell
  always_ff @(posedge clk_core) begin
    if (address_valid && single_work) begin
      if (block_end) begin
        shear        <= add_modulo(shear, 19'(work.cells), work.block_words);
        shear_first  <= block_first;
        column_first <= block_first;
      end else if (cell_end) begin
        column_first <= column_next;
      end
    end
    for (int plp = 0; plp < PLPS; plp++) begin
      if (plp_start[plp] && settings[plp].single_slot) begin
        shear        <= 19'd0;
        shear_first  <= 19'd0;
        column_first <= 19'd0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int plp = 0; plp < PLPS; plp++) begin
      if (core_rst || plp_start[plp]) begin
        read_position[plp] <= '0;
        next_tag[plp]      <= 10'd0;
        block_start[plp]   <= 1'b1;
      end else if (address_valid && work_plp == 2'(plp)) begin
        read_position[plp] <= stepped;
        next_tag[plp]      <= next_tag[plp] + 10'd1;
        block_start[plp]   <= block_end;
      end
    end
  end

  // Advance each cell interleaver register to its next value below N
  // Each register steps two states in a cycle, in the background as well,
  // so a run of out-of-range states rarely holds up its PLP.
  always_ff @(posedge clk_core) begin
    for (int plp = 0; plp < PLPS; plp++) begin
      logic        consume;
      logic [14:0] first_state;
      logic [14:0] second_state;
      consume      = address_valid && work_plp == 2'(plp);
      first_state  = lfsr_step(lfsr_state[plp], settings[plp].lfsr_width);
      second_state = lfsr_step(first_state, settings[plp].lfsr_width);
      if (core_rst || plp_start[plp] || (consume && cell_end)) begin
        lfsr_state[plp] <= 15'd1;
      end else if (settings[plp].cell_interleaver && (consume || !in_range[plp])) begin
        lfsr_state[plp] <= (first_state <= settings[plp].cells) ? first_state : second_state;
      end
    end
  end

  // Form L_0 + (c mod N) from the register, which holds L_0 + 1
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fold_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      fold_valid <= address_valid;
      push_valid <= fold_valid;
    end
    fold_plp           <= work_plp;
    fold_value         <= work.cell_interleaver ? {1'b0, current_state} + {1'b0, current.fec_shift} - 16'd1
                                                : {1'b0, current.cell_index};
    fold_block_address <= work.base + current.fec_offset;
    fold_tag           <= next_tag[work_plp];
    fold_block_end     <= block_end;
  end

  // Fold the sum back below N
  // work still holds this cell's settings here, because the next load lands
  // a cycle later.
  logic fold_over;

  assign fold_over = fold_value >= {1'b0, work.cells};

  always_ff @(posedge clk_core) begin
    push_plp           <= fold_plp;
    push_row           <= fold_over ? 15'(fold_value - {1'b0, work.cells}) : fold_value[14:0];
    push_block_address <= fold_block_address;
    push_tag           <= fold_tag;
    push_block_end     <= fold_block_end;
  end

  // Queue the requests
  logic       accept;
  logic [1:0] kept;

  assign accept    = enq_valid & enq_ready;
  assign kept      = queue_count - {1'b0, accept};
  assign enq_valid = queue_count != 2'd0;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= kept + {1'b0, push_valid};
    end
    if (accept) begin
      queue[0] <= queue[1];
    end
    if (push_valid) begin
      queue[kept[0]] <= {push_plp, 19'(push_block_address + 19'(push_row)), push_tag, push_block_end};
    end
  end

  assign enq_plp     = queue[0].plp;
  assign enq_address = queue[0].address;
  assign enq_tag     = queue[0].tag;

  // Count TI blocks whose last read has left
  always_ff @(posedge clk_core) begin
    for (int plp = 0; plp < PLPS; plp++) begin
      if (core_rst || plp_start[plp]) begin
        blocks_read[plp] <= 6'd0;
      end else if (accept && queue[0].block_end && queue[0].plp == 2'(plp)) begin
        blocks_read[plp] <= blocks_read[plp] + 6'd1;
      end
    end
  end

  // Count the queued reads of the single-slot PLP's TI block
  // The write engine lets a write go over a word only once this count has
  // passed the word's read.
  logic [1:0] single_plp;

  always_comb begin
    single_plp = 2'd0;
    for (int plp = 0; plp < PLPS; plp++) begin
      if (single_plps[plp]) begin
        single_plp = 2'(plp);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst || (plp_start[single_plp] && settings[single_plp].single_slot)) begin
      freed_column <= 8'd0;
      freed_row    <= 15'd0;
    end else if (accept && single_plps[queue[0].plp]) begin
      if (queue[0].block_end) begin
        freed_column <= 8'd0;
        freed_row    <= 15'd0;
      end else if ({1'b0, freed_row} + 16'd1 == {1'b0, settings[queue[0].plp].cells}) begin
        freed_column <= freed_column + 8'd1;
        freed_row    <= 15'd0;
      end else begin
        freed_row <= freed_row + 15'd1;
      end
    end
  end

  // Report PLPs with no TI block to read
  // A block that is under way keeps its frame count ahead of blocks_read, so
  // available alone covers the reads still in the pipeline and queue.
  always_comb begin
    for (int plp = 0; plp < PLPS; plp++) begin
      idle[plp] = settings[plp].mode != MODE_HTI | (~available[plp] & block_start[plp]);
    end
  end

endmodule
