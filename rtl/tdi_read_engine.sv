// Read address engine

module tdi_read_engine
  import tdi_pkg::*;
(
  input  logic            clk_core,
  input  logic            core_rst,
  input  logic            scan_en,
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

  // Sum modulo a region size, as add_modulo
  // Take the modulus off the finished sum, so that the operands are added
  // once. add_modulo adds them twice, once beside the modulus.
  function automatic logic [18:0] reduce_sum(input logic [18:0] left, input logic [18:0] right,
                                             input logic [18:0] modulus);
    logic [20:0] sum;
    logic [20:0] reduced;
    sum     = {2'b00, left} + {2'b00, right};
    reduced = sum - {2'b00, modulus};
    return reduced[20] ? sum[18:0] : reduced[18:0];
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
  logic [18:0] current_product;
  logic [18:0] row_product;
  logic        fold_valid;
  logic [1:0]  fold_plp;
  logic [15:0] fold_value;
  logic [18:0] fold_block_address;
  logic        fold_sheared;
  logic [18:0] fold_base;
  logic [9:0]  fold_tag;
  logic        fold_block_end;
  logic        push_valid;
  logic [1:0]  push_plp;
  logic [14:0] push_row;
  logic [18:0] push_block_address;
  logic [18:0] push_base;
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
  logic [3:0] single_plps;
  logic [3:0] interleaved_plps;
  logic       preparing;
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
                     & (~block_start[plp] | quiet)
                     & ~(interleaved_plps[plp] & preparing);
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
  // The step's end tests are made here on the loaded values, a cycle ahead,
  // because they choose the operands of the shared step adders.
  logic step_cell_end;
  logic step_fec_last;
  logic step_shift_end;
  logic step_slot_wrap;

  always_ff @(posedge clk_core) begin
    if (load_valid) begin
      work            <= settings[work_plp];
      current         <= read_position[work_plp];
      current_state   <= lfsr_state[work_plp];
      current_product <= row_product;
      step_cell_end   <= {1'b0, read_position[work_plp].cell_index} + 16'd1 == {1'b0, settings[work_plp].cells};
      step_fec_last   <= {1'b0, read_position[work_plp].fec_index} + 9'd1 == {1'b0, settings[work_plp].fec_actual};
      step_shift_end  <= {1'b0, read_position[work_plp].fec_shift} + 16'd1 == {1'b0, settings[work_plp].cells};
      step_slot_wrap  <= read_position[work_plp].slot_offset == settings[work_plp].last_slot_base;
    end
  end

  // In-place sums
  // Cell (c, q) of the k-th TI block in a slot lies at
  // ((c + k (F - q)) mod M) x N + q, so fec_offset steps down by k N modulo
  // M x N along an FEC block and restarts from the column sum at the next
  // one. The slot offset is added outside the sum, and k moves on when the
  // read passes from the last slot to the first.
  logic        single_work;
  logic        sheared_work;
  logic        slot_wrap;
  logic [18:0] shear;
  logic [18:0] shear_first;
  logic [18:0] column_first;

  // Sheared read of an interleaved row
  // Row L = L_0 + c - fold N of FEC block c is read at column offset
  // (c + k F) N - k N L modulo M x N. fec_offset holds (c + k F) N - k N c,
  // row_product holds k N L_0, stepped with the shift register, and
  // wrap_product is k N N for a folded row, so no read needs a product.
  logic [18:0]      row_step;
  logic [18:0]      wrap_product;
  logic [18:0]      column_step;
  logic [18:0]      column_wrap_step;

  always_comb begin
    for (int plp = 0; plp < PLPS; plp++) begin
      single_plps[plp]      = settings[plp].mode == MODE_HTI & settings[plp].single_slot;
      interleaved_plps[plp] = single_plps[plp] & settings[plp].cell_interleaver;
    end
    single_work  = single_plps[work_plp];
    sheared_work = interleaved_plps[work_plp];
    slot_wrap    = step_slot_wrap;
  end

  // Step to the next cell
  logic [15:0] cell_next;
  logic        cell_end;
  logic [8:0]  fec_next;
  logic        fec_last;
  logic        block_end;
  logic [15:0] shift_next;
  logic        shift_end;

  always_comb begin
    cell_next  = {1'b0, current.cell_index} + 16'd1;
    cell_end   = step_cell_end;
    fec_next   = {1'b0, current.fec_index} + 9'd1;
    fec_last   = step_fec_last;
    block_end  = cell_end & fec_last;
    shift_next = {1'b0, current.fec_shift} + 16'd1;
    shift_end  = step_shift_end;
  end

  // Share the step adders
  // A block end, an FEC-block end and any other cell exclude each other, and
  // none needs more than two sums modulo M x N. The first adder also takes
  // the shear off along an FEC block and forms the plain sums of the
  // spare-slot map.
  logic [18:0] step_left;
  logic [18:0] step_right;
  logic        step_subtract;
  logic [20:0] step_operand;
  logic [20:0] step_sum;
  logic [20:0] step_wrapped;
  logic [18:0] step_modular;
  logic [18:0] block_column;
  logic [18:0] advance_left;
  logic [18:0] advance_right;
  logic [18:0] advance_sum;

  always_comb begin
    step_left     = current.fec_offset;
    step_right    = 19'(work.cells);
    step_subtract = 1'b0;
    if (block_end) begin
      step_left  = slot_wrap ? shear_first : current.slot_offset;
      step_right = slot_wrap ? work.block_cells : work.block_words;
    end else if (cell_end) begin
      if (single_work) begin
        step_left = column_first;
      end
    end else begin
      step_right    = shear;
      step_subtract = 1'b1;
    end

    // Add or subtract, then wrap by the modulus
    step_operand = step_subtract ? ~{2'b00, step_right} : {2'b00, step_right};
    step_sum     = {2'b00, step_left} + step_operand + 21'(step_subtract);
    step_wrapped = step_sum + (step_subtract ? {2'b00, work.block_words} : -{2'b00, work.block_words});
    if (step_subtract ? step_sum[20] : !step_wrapped[20]) begin
      step_modular = step_wrapped[18:0];
    end else begin
      step_modular = step_sum[18:0];
    end
    block_column = slot_wrap ? step_modular : shear_first;

    // Move the shear at a block end, or the sheared column at an FEC-block end
    advance_left  = block_end ? shear : current.fec_offset;
    advance_right = block_end ? 19'(work.cells) : shift_end ? column_wrap_step : column_step;
    advance_sum   = reduce_sum(advance_left, advance_right, work.block_words);
  end

  position_t stepped;

  always_comb begin
    stepped            = current;
    stepped.cell_index = cell_end ? 15'd0 : cell_next[14:0];
    if (block_end) begin
      stepped.fec_index   = 8'd0;
      stepped.fec_shift   = 15'd0;
      stepped.slot_offset = slot_wrap ? 19'd0 : step_sum[18:0];
      stepped.fec_offset  = single_work ? block_column : stepped.slot_offset;
    end else if (cell_end) begin
      stepped.fec_index  = fec_next[7:0];
      stepped.fec_shift  = shift_end ? 15'd0 : shift_next[14:0];
      stepped.fec_offset = single_work ? step_modular : step_sum[18:0];
      if (sheared_work) begin
        stepped.fec_offset = advance_sum;
      end
    end else if (single_work & ~sheared_work) begin
      stepped.fec_offset = step_modular;
    end
  end

  // Move the in-place sums on with the cell
  always_ff @(posedge clk_core) begin
    if (address_valid && single_work) begin
      if (block_end) begin
        if (slot_wrap) begin
          shear <= advance_sum;
        end
        shear_first  <= block_column;
        column_first <= block_column;
      end else if (cell_end) begin
        column_first <= step_modular;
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

  // Follow the PLP that took the in-place map last
  // At a handover both PLPs hold in-place settings until the old owner's
  // marker step, so the owner is taken from plp_start and not from the
  // settings. The old owner is drained by then.
  logic [1:0]  single_plp;
  logic [1:0]  owner_next;

  always_comb begin
    owner_next = single_plp;
    for (int plp = 0; plp < PLPS; plp++) begin
      if (plp_start[plp] && settings[plp].single_slot) begin
        owner_next = 2'(plp);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      single_plp <= 2'd0;
    end else begin
      single_plp <= owner_next;
    end
  end

  // Copy the in-place PLP's settings
  // The copy is loaded from the owner of the next cycle, so it matches
  // settings[single_plp] in every cycle but one where plp_start[single_plp]
  // is high. In that cycle the sequencer and row_product are restarted, or
  // the PLP has left the in-place map and nothing reads them, so the old
  // copy is never used.
  logic [14:0] single_cells;
  logic [18:0] single_words;
  logic [3:0]  single_width;
  logic [14:0] single_taps;
  logic [14:0] single_top;

  always_ff @(posedge clk_core) begin
    single_cells <= settings[owner_next].cells;
    single_words <= settings[owner_next].block_words;
    single_width <= settings[owner_next].lfsr_width;
    single_taps  <= lfsr_taps(settings[owner_next].lfsr_width);
    single_top   <= 15'h4000 >> (4'd15 - settings[owner_next].lfsr_width);
  end

  // Prepare the products of a new shear
  // After each TI block of the in-place PLP, k N 2^W and k N N are formed by
  // doubling and adding, then the steps that use them, all through one
  // adder modulo M x N, while an interleaved PLP waits.
  typedef enum logic [2:0] {
    PREPARE_IDLE,
    PREPARE_DOUBLE,
    PREPARE_CARRY,
    PREPARE_WRAP,
    PREPARE_STEPS
  } prepare_t;

  prepare_t    prepare_phase;
  logic [3:0]  prepare_count;
  logic [18:0] carry_accumulator;
  logic [18:0] wrap_accumulator;
  logic [18:0] shear_double;
  logic [18:0] carry_step;
  logic [18:0] double_carry_step;
  logic [18:0] carry_negated;
  logic [18:0] shear_negated;
  logic        cells_bit;
  logic [18:0] prepare_value;
  logic [18:0] prepare_addend;
  logic        prepare_double;
  logic [18:0] prepare_result;

  assign preparing = prepare_phase != PREPARE_IDLE;
  assign cells_bit = single_cells[4'd14 - prepare_count];

  // Negate the accumulated carry and the shear ahead of the steps
  // These registers lag their sources by a cycle. The steps read them only
  // after the 15 cycles of PREPARE_WRAP, in which neither source moves,
  // because an interleaved PLP is not picked while the sequencer runs. The
  // steps of any other PLP are never read.
  always_ff @(posedge clk_core) begin
    carry_negated <= single_words - carry_accumulator;
    shear_negated <= single_words - shear;
  end

  // Select the operands of the one adder
  always_comb begin
    prepare_value  = shear;
    prepare_addend = 19'd0;
    prepare_double = 1'b1;
    case (prepare_phase)
      PREPARE_CARRY: begin
        prepare_value = carry_accumulator;
      end
      PREPARE_WRAP: begin
        prepare_value  = wrap_accumulator;
        prepare_addend = cells_bit ? shear : 19'd0;
      end
      PREPARE_STEPS: begin
        prepare_double = prepare_count == 4'd1;
        prepare_addend = carry_negated;
        if (prepare_count == 4'd2) begin
          prepare_value  = 19'(single_cells);
          prepare_addend = shear_negated;
        end else if (prepare_count == 4'd3) begin
          prepare_value  = column_step;
          prepare_addend = wrap_accumulator;
        end
      end
      default: begin
      end
    endcase
    prepare_result = scale_add_modulo(prepare_value, prepare_double, prepare_addend, single_words);
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      prepare_phase <= PREPARE_IDLE;
    end else if ((address_valid && single_work && block_end) || |(plp_start & single_plps)) begin
      prepare_phase <= PREPARE_DOUBLE;
    end else begin
      case (prepare_phase)
        PREPARE_DOUBLE: prepare_phase <= PREPARE_CARRY;
        PREPARE_CARRY:  if (prepare_count == single_width - 4'd1) prepare_phase <= PREPARE_WRAP;
        PREPARE_WRAP:   if (prepare_count == 4'd14) prepare_phase <= PREPARE_STEPS;
        PREPARE_STEPS:  if (prepare_count == 4'd3) prepare_phase <= PREPARE_IDLE;
        default:        prepare_phase <= PREPARE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (prepare_phase != PREPARE_IDLE) begin
      prepare_count <= prepare_count + 4'd1;
    end
    case (prepare_phase)
      PREPARE_DOUBLE: begin
        prepare_count     <= 4'd0;
        shear_double      <= prepare_result;
        carry_accumulator <= shear;
        wrap_accumulator  <= 19'd0;
      end
      PREPARE_CARRY: begin
        carry_accumulator <= prepare_result;
        if (prepare_count == single_width - 4'd1) begin
          prepare_count <= 4'd0;
        end
      end
      PREPARE_WRAP: begin
        wrap_accumulator <= prepare_result;
        if (prepare_count == 4'd14) begin
          prepare_count <= 4'd0;
        end
      end
      PREPARE_STEPS: begin
        case (prepare_count)
          4'd0:    carry_step        <= prepare_result;
          4'd1:    double_carry_step <= prepare_result;
          4'd2:    column_step       <= prepare_result;
          default: column_wrap_step  <= prepare_result;
        endcase
        wrap_product <= wrap_accumulator;
      end
      default: begin
      end
    endcase
  end

  // Step k N L_0 with the in-place PLP's shift register
  // A step takes L_0 to 2 L_0 + 1 + feedback - 2^W carry, where the carry is
  // the bit shifted out.
  logic        single_consume;
  logic        row_clear;
  logic        row_feedback;
  logic        row_carry;
  logic        row_pending;
  logic [18:0] row_addend;

  always_comb begin
    single_consume = address_valid & (work_plp == single_plp);
    row_clear      = |(plp_start & single_plps) | (single_consume & cell_end);
    row_feedback   = ^(lfsr_state[single_plp] & single_taps);
    row_carry      = |(lfsr_state[single_plp] & single_top);
    case ({row_feedback, row_carry})
      2'b00:   row_step = shear;
      2'b10:   row_step = shear_double;
      2'b01:   row_step = carry_step;
      default: row_step = double_carry_step;
    endcase
  end

  // Add each step a cycle after the register moves
  // row_product then trails the shift register by one step for a cycle.
  // Only a load reads it, and a load follows a pick of a PLP that was in
  // range and not consumed, the two cases that add a step, so no step is
  // pending then. A clear drops the pending step, as it drops the sum.
  always_ff @(posedge clk_core) begin
    if (core_rst || row_clear) begin
      row_pending <= 1'b0;
    end else begin
      row_pending <= interleaved_plps[single_plp] & (single_consume | ~in_range[single_plp]);
    end
    row_addend <= row_step;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst || row_clear) begin
      row_product <= 19'd0;
    end else if (row_pending) begin
      row_product <= double_add_modulo(row_product, row_addend, single_words);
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
  // so a run of out-of-range states rarely holds up its PLP. The in-place
  // PLP's register steps one state at a time, because row_product follows it.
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
        lfsr_state[plp] <= (first_state <= settings[plp].cells || single_plps[plp]) ? first_state : second_state;
      end
    end
  end

  // Form the slot base once for both the plain address and the sheared read
  logic [18:0] slot_base;

  always_comb begin
    slot_base = work.base + current.slot_offset;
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
    fold_plp             <= work_plp;
    fold_value           <= work.cell_interleaver ? {1'b0, current_state} + {1'b0, current.fec_shift} - 16'd1
                                                  : {1'b0, current.cell_index};
    fold_block_address   <= sheared_work ? subtract_modulo(current.fec_offset, current_product, work.block_words)
                                         : work.base + current.fec_offset + (single_work ? current.slot_offset : 19'd0);
    fold_sheared         <= sheared_work;
    fold_base            <= slot_base;
    fold_tag             <= next_tag[work_plp];
    fold_block_end       <= block_end;
  end

  // Fold the sum back below N
  // work still holds this cell's settings here, because the next load lands
  // a cycle later.
  logic [16:0] fold_less;
  logic        fold_over;

  always_comb begin
    fold_less = {1'b0, fold_value} - {2'b00, work.cells};
    fold_over = ~fold_less[16];
  end

  always_ff @(posedge clk_core) begin
    push_plp           <= fold_plp;
    push_row           <= fold_over ? fold_less[14:0] : fold_value[14:0];
    push_block_address <= (fold_sheared & fold_over) ? reduce_sum(fold_block_address, wrap_product, work.block_words)
                                                     : fold_block_address;
    push_base          <= fold_sheared ? fold_base : 19'd0;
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
      queue[kept[0]] <= {push_plp, 19'(push_base + push_block_address + 19'(push_row)), push_tag, push_block_end};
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

  // Count the queued reads of the in-place PLP's TI block
  // The write engine lets a write go over a word only once this count has
  // passed the word's read.
  always_ff @(posedge clk_core) begin
    if (core_rst || |(plp_start & single_plps)) begin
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
