// Delay-line pointer table

module tdi_pointer_table (
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        clear,
  output logic        busy,
  input  logic        read,
  input  logic [10:0] read_row,
  output logic [10:0] read_value,
  input  logic        write,
  input  logic [10:0] write_row,
  input  logic [10:0] write_value
);

  localparam logic [8:0] LAST_WORD = 9'd482;

  // Add two residues modulo 3
  function automatic logic [1:0] add_mod3(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Split a row into its word (row div 3) and macro (row mod 3)
  // The residues of the upper bits come from a prefix tree, because a divider
  // would put a long borrow chain ahead of the macro pins.
  function automatic logic [10:0] split_row(input logic [10:0] row);
    logic [1:0] level0 [12];
    logic [1:0] level1 [12];
    logic [1:0] level2 [12];
    logic [1:0] level3 [12];
    logic [1:0] upper  [12];
    logic [8:0] word;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      level0[bit_index] = (bit_index < 11) ? {1'b0, row[bit_index]} : 2'd0;
    end
    // Weight 2 is -1 modulo 3, and negating a residue swaps its two bits
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      level1[bit_index] = (bit_index + 1 < 12)
                        ? add_mod3({level0[bit_index + 1][0], level0[bit_index + 1][1]}, level0[bit_index])
                        : level0[bit_index];
    end
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      level2[bit_index] = (bit_index + 2 < 12) ? add_mod3(level1[bit_index + 2], level1[bit_index]) : level1[bit_index];
    end
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      level3[bit_index] = (bit_index + 4 < 12) ? add_mod3(level2[bit_index + 4], level2[bit_index]) : level2[bit_index];
    end
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      upper[bit_index] = (bit_index + 8 < 12) ? add_mod3(level3[bit_index + 8], level3[bit_index]) : level3[bit_index];
    end
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      word[bit_index] = (upper[bit_index + 1] == 2'd2) | ((upper[bit_index + 1] == 2'd1) & row[bit_index]);
    end
    return {word, upper[0]};
  endfunction

  logic [8:0]  clear_word;
  logic [8:0]  row_word;
  logic [1:0]  row_macro;
  logic [1:0]  value_macro;
  logic [2:0]  macro_select;
  logic        macro_write;
  logic [8:0]  macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_data [3];

  // A read and a write never share a cycle, so one split serves both
  assign {row_word, row_macro} = split_row(write ? write_row : read_row);

  // Zero every word after a clear
  logic clear_load;
  logic clear_clk;

  assign clear_load = core_rst | clear | busy;

  tdi_register_gate u_clear_gate (
    .clk         (clk_core),
    .enable      (clear_load),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (core_rst) begin
      busy       <= 1'b0;
      clear_word <= 9'd0;
    end else if (clear) begin
      busy       <= 1'b1;
      clear_word <= 9'd0;
    end else begin
      busy       <= clear_word != LAST_WORD;
      clear_word <= clear_word + 9'd1;
    end
  end

  // Drive the three macros
  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      macro_select[macro] = ~scan_en & (busy | ((read | write) & row_macro == 2'(macro)));
    end
    macro_address = busy ? clear_word : row_word;
    macro_write      = busy | write;
    macro_write_data = {21'd0, busy ? 11'd0 : write_value};
  end

  tdi_sram_512x32 u_pointer_0 (
    .clk        (clk_core),
    .select     (macro_select[0]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_data[0])
  );

  tdi_sram_512x32 u_pointer_1 (
    .clk        (clk_core),
    .select     (macro_select[1]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_data[1])
  );

  tdi_sram_512x32 u_pointer_2 (
    .clk        (clk_core),
    .select     (macro_select[2]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_data[2])
  );

  // Capture the addressed macro
  always_ff @(posedge clk_core) begin
    value_macro <= row_macro;
    case (value_macro)
      2'd0:    read_value <= macro_data[0][10:0];
      2'd1:    read_value <= macro_data[1][10:0];
      default: read_value <= macro_data[2][10:0];
    endcase
  end

endmodule
