// Shared types

package tdi_pkg;

  localparam int PLPS = 4;

  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_CTI = 2'd1;
  localparam logic [1:0] MODE_HTI = 2'd2;

  // Active settings of one PLP, with the values derived when they are applied
  typedef struct packed {
    logic [1:0]  mode;
    logic [14:0] cells;
    logic [7:0]  fec_max;
    logic [7:0]  fec_actual;
    logic [4:0]  units;
    logic        cell_interleaver;
    logic [18:0] base;
    logic        single_slot;
    logic [10:0] rows;
    logic [10:0] start_row;
    logic [14:0] fec_start;
    logic [18:0] block_words;
    logic [18:0] last_slot_base;
    logic [18:0] unit_cells;
    logic [18:0] block_cells;
    logic [18:0] landing_words;
    logic [19:0] warmup_cells;
    logic [18:0] start_row_base;
    logic [18:0] first_row_base;
    logic [3:0]  lfsr_width;
  } settings_t;

  // Sum modulo a region size, for left below the modulus and right at most the modulus
  function automatic logic [18:0] add_modulo(input logic [18:0] left, input logic [18:0] right,
                                             input logic [18:0] modulus);
    logic [19:0] sum;
    logic [20:0] reduced;
    sum     = {1'b0, left} + {1'b0, right};
    reduced = {2'b00, left} + {2'b00, right} - {2'b00, modulus};
    return reduced[20] ? sum[18:0] : reduced[18:0];
  endfunction

  // Difference modulo a region size, with the same ranges
  function automatic logic [18:0] subtract_modulo(input logic [18:0] left, input logic [18:0] right,
                                                  input logic [18:0] modulus);
    logic [19:0] difference;
    logic [19:0] wrapped;
    difference = {1'b0, left} - {1'b0, right};
    wrapped    = {1'b0, left} - {1'b0, right} + {1'b0, modulus};
    return difference[19] ? wrapped[18:0] : difference[18:0];
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  // Twice a value plus an addend, modulo a region size, for both below the modulus
  function automatic logic [18:0] double_add_modulo(input logic [18:0] value, input logic [18:0] addend,
                                                    input logic [18:0] modulus);
    logic [20:0] sum;
    logic [21:0] less_one;
    logic [21:0] less_two;
    sum      = {1'b0, value, 1'b0} + {2'b00, addend};
    less_one = {2'b00, value, 1'b0} + {3'b000, addend} - {3'b000, modulus};
    less_two = {2'b00, value, 1'b0} + {3'b000, addend} - {2'b00, modulus, 1'b0};
    if (!less_two[21]) begin
      return less_two[18:0];
    end
    return less_one[21] ? sum[18:0] : less_one[18:0];
  endfunction

  // A value, doubled on request, plus an addend, modulo a region size, for
  // the value below the modulus and the addend at most the modulus
  function automatic logic [18:0] scale_add_modulo(input logic [18:0] value, input logic double,
                                                   input logic [18:0] addend, input logic [18:0] modulus);
    logic [20:0] scaled;
    logic [20:0] sum;
    logic [21:0] less_one;
    logic [21:0] less_two;
    scaled   = double ? {1'b0, value, 1'b0} : {2'b00, value};
    sum      = scaled + {2'b00, addend};
    less_one = {1'b0, scaled} + {3'b000, addend} - {3'b000, modulus};
    less_two = {1'b0, scaled} + {3'b000, addend} - {2'b00, modulus, 1'b0};
    if (!less_two[21]) begin
      return less_two[18:0];
    end
    return less_one[21] ? sum[18:0] : less_one[18:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
