// Settings handover testbench

`timescale 1ns / 1ps

module handover_tb;

  localparam int ROWS          = 6;
  localparam int START_ROW     = 2;
  localparam int CELLS         = 4;
  localparam int FEC_START     = 1;
  localparam int FIRST_CELLS   = 300;
  localparam int SECOND_CELLS  = 200;
  localparam int WARMUP        = ROWS * (ROWS - 1);
  localparam int LONG_CELLS    = 700;
  localparam int CTI_WINDOW    = 512;
  localparam int STALL_CYCLES  = 3000;
  localparam int LIMIT_CYCLES  = 60000;
  localparam int MAX_RELEASED  = 2048;
  localparam int MAX_HTI_CELLS = 1024;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        sync = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_cfg = 1'b0;
  logic [1:0]  in_plp = 2'd0;
  logic [31:0] in_data = 32'd0;
  logic        in_ready;
  logic        mem_req_valid;
  logic        mem_req_write;
  logic [1:0]  mem_req_bank;
  logic [16:0] mem_req_addr;
  logic [31:0] mem_req_wdata;
  logic        mem_slot_valid = 1'b0;
  logic [1:0]  mem_slot_bank = 2'd0;
  logic        mem_rdata_valid = 1'b0;
  logic [31:0] mem_rdata = 32'd0;
  logic        dm_valid;
  logic        dm_last;
  logic [1:0]  dm_plp;
  logic [31:0] dm_data;
  logic        dm_ready = 1'b1;
  logic [3:0]  cfg_error;
  logic [7:0]  scan_out;

  always #6.25 clk_core = ~clk_core;

  tdi dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .sync            (sync),
    .in_valid        (in_valid),
    .in_cfg          (in_cfg),
    .in_plp          (in_plp),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .mem_req_valid   (mem_req_valid),
    .mem_req_write   (mem_req_write),
    .mem_req_bank    (mem_req_bank),
    .mem_req_addr    (mem_req_addr),
    .mem_req_wdata   (mem_req_wdata),
    .mem_slot_valid  (mem_slot_valid),
    .mem_slot_bank   (mem_slot_bank),
    .mem_rdata_valid (mem_rdata_valid),
    .mem_rdata       (mem_rdata),
    .dm_valid        (dm_valid),
    .dm_last         (dm_last),
    .dm_plp          (dm_plp),
    .dm_data         (dm_data),
    .dm_ready        (dm_ready),
    .cfg_error       (cfg_error),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // store with the slot schedule and a four-cycle read
  logic [31:0] store [0:(1 << 19) - 1];
  logic [4:0]  return_valid = 5'd0;
  logic [31:0] return_data [0:4];
  int          cycle = 0;

  initial begin
    for (int word = 0; word < (1 << 19); word++) begin
      store[word] = 32'hDEAD_DEAD;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    mem_slot_valid <= (cycle % 4) == 0;
    mem_slot_bank  <= 2'((cycle / 4) % 4);
    return_valid   <= {return_valid[3:0], 1'b0};
    for (int stage = 4; stage > 0; stage--) begin
      return_data[stage] = return_data[stage - 1];
    end
    if (mem_req_valid === 1'b1 && mem_req_write === 1'b1) begin
      store[{mem_req_bank, mem_req_addr}] = mem_req_wdata;
    end else if (mem_req_valid === 1'b1) begin
      return_valid[0] <= 1'b1;
      return_data[0]   = store[{mem_req_bank, mem_req_addr}];
    end
    mem_rdata_valid <= return_valid[3];
    mem_rdata       <= return_data[4];
  end

  // record released cells
  logic [31:0] released [0:3][0:MAX_RELEASED - 1];
  logic        released_last [0:3][0:MAX_RELEASED - 1];
  int          released_cycle [0:3][0:MAX_RELEASED - 1];
  int          released_count [0:3];
  int          unknown_outputs = 0;
  logic        taken_valid;
  logic        taken_ready;
  logic        taken_last;
  logic [1:0]  taken_plp;
  logic [31:0] taken_data;

  initial begin
    for (int plp = 0; plp < 4; plp++) begin
      released_count[plp] = 0;
    end
  end

  // Record a transfer at each clk_dm edge with dm_valid and dm_ready high
  // A cell refused at one edge must be offered unchanged at the next.
  logic        held_valid = 1'b0;
  logic        held_last;
  logic [1:0]  held_plp;
  logic [31:0] held_data;
  int          changed_offers = 0;

  always @(posedge dut.clk_dm) begin
    taken_valid = dm_valid;
    taken_last  = dm_last;
    taken_plp   = dm_plp;
    taken_data  = dm_data;
    taken_ready = dm_ready;
    #1;
    if (held_valid && (taken_valid !== 1'b1 || taken_plp !== held_plp || taken_data !== held_data
                       || taken_last !== held_last)) begin
      $display("handover: cycle %0d, refused cell %h of PLP %0d changed to %h of PLP %0d with dm_valid %b",
               cycle, held_data, held_plp, taken_data, taken_plp, taken_valid);
      changed_offers = changed_offers + 1;
    end
    held_valid = taken_valid === 1'b1 && taken_ready !== 1'b1 && rst_n === 1'b1;
    held_last  = taken_last;
    held_plp   = taken_plp;
    held_data  = taken_data;
    if (rst_n === 1'b1 && ($isunknown(taken_valid) || (taken_valid === 1'b1 && $isunknown(taken_plp)))) begin
      $display("handover: cycle %0d, dm_valid %b with dm_plp %b", cycle, taken_valid, taken_plp);
      unknown_outputs = unknown_outputs + 1;
    end else if (taken_valid === 1'b1 && taken_ready === 1'b1 && !$isunknown(taken_plp)) begin
      if (released_count[taken_plp] < MAX_RELEASED) begin
        released[taken_plp][released_count[taken_plp]]       = taken_data;
        released_last[taken_plp][released_count[taken_plp]]  = taken_last;
        released_cycle[taken_plp][released_count[taken_plp]] = cycle;
      end
      released_count[taken_plp] = released_count[taken_plp] + 1;
    end
  end

  // Hold dm_ready low for stall_cycles core cycles
  int stall_cycles = 0;

  always @(negedge dut.clk_dm) begin
    dm_ready <= stall_cycles == 0;
  end

  always @(posedge clk_core) begin
    if (stall_cycles > 0) begin
      stall_cycles <= stall_cycles - 1;
    end
  end

  // send one word on the cell input
  task automatic send(input logic cfg, input int plp, input logic [31:0] data);
    @(negedge dut.clk_eq);
    in_valid = 1'b1;
    in_cfg   = cfg;
    in_plp   = 2'(plp);
    in_data  = data;
    @(posedge dut.clk_eq);
    while (in_ready !== 1'b1) begin
      @(posedge dut.clk_eq);
    end
    @(negedge dut.clk_eq);
    in_valid = 1'b0;
  endtask

  task automatic configure_cti(input int plp, input int base);
    send(1'b1, plp, {4'd1, 28'd1});
    send(1'b1, plp, {4'd2, 28'(CELLS)});
    send(1'b1, plp, {4'd6, 28'((START_ROW << 11) | ROWS)});
    send(1'b1, plp, {4'd7, 28'(FEC_START)});
    send(1'b1, plp, {4'd5, 28'(base)});
  endtask

  // Compare a PLP's released cells with the delay-line order
  // Cell k leaves after the warm-up from row (s + W + k) mod R, and was sent
  // W + k - (R - 1 - row) R cells earlier in the PLP's stream.
  int errors = 0;

  task automatic check_cti(input int plp, input int sent, input logic [31:0] tag);
    int expected;
    int wrong;
    expected = (sent > WARMUP) ? sent - WARMUP : 0;
    wrong = 0;
    for (int index = 0; index < released_count[plp] && index < MAX_RELEASED; index++) begin
      int          step;
      int          row;
      int          source;
      logic [31:0] expected_cell;
      logic        expected_last;
      step          = WARMUP + index;
      row           = (START_ROW + step) % ROWS;
      source        = step - (ROWS - 1 - row) * ROWS;
      expected_cell = (index < expected) ? (tag | 32'(source)) : 32'hxxxx_xxxx;
      expected_last = ((FEC_START + index) % CELLS) == CELLS - 1;
      if (released[plp][index] !== expected_cell || released_last[plp][index] !== expected_last) begin
        if (wrong < 5) begin
          $display("handover: cycle %0d, PLP %0d cell %0d is %h with dm_last %b, expected %h with dm_last %b",
                   released_cycle[plp][index], plp, index, released[plp][index], released_last[plp][index],
                   expected_cell, expected_last);
        end
        wrong = wrong + 1;
      end
    end
    $display("handover: PLP %0d released %0d cells of %0d, %0d wrong", plp, released_count[plp], expected, wrong);
    if (released_count[plp] < expected) begin
      $display("handover: PLP %0d is missing cell %0d and later", plp, released_count[plp]);
    end
    if (wrong != 0 || released_count[plp] != expected) begin
      errors = errors + 1;
    end
  endtask

  // HTI settings, cells and release order, written by hti_cells.py from the reference model
  logic [31:0] hti_settings [0:4];
  logic [31:0] hti_cells [0:MAX_HTI_CELLS - 1];
  logic [32:0] hti_release [0:MAX_HTI_CELLS - 1];
  int          hti_cell_count = 0;
  int          hti_release_count = 0;

  logic [32:0] file_words [0:MAX_HTI_CELLS - 1];

  // read hex words, one a line, into file_words
  task automatic read_words(input string name, output int count);
    int file;
    count = 0;
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("handover: cannot open %s", name);
      return;
    end
    while (count < MAX_HTI_CELLS && $fscanf(file, "%h", file_words[count]) == 1) begin
      count = count + 1;
    end
    $fclose(file);
  endtask

  task automatic load_hti();
    string folder;
    int    settings_count;
    if (!$value$plusargs("cells=%s", folder)) begin
      $display("handover: the hti test needs +cells=FOLDER");
      $display("HANDOVER FAIL");
      $finish;
    end
    read_words({folder, "/hti_settings.hex"}, settings_count);
    for (int word = 0; word < 5; word++) begin
      hti_settings[word] = file_words[word][31:0];
    end
    read_words({folder, "/hti_cells.hex"}, hti_cell_count);
    for (int word = 0; word < hti_cell_count; word++) begin
      hti_cells[word] = file_words[word][31:0];
    end
    read_words({folder, "/hti_release.hex"}, hti_release_count);
    for (int word = 0; word < hti_release_count; word++) begin
      hti_release[word] = file_words[word];
    end
    if (settings_count != 5 || hti_cell_count == 0 || hti_release_count == 0
        || hti_cell_count == MAX_HTI_CELLS || hti_release_count == MAX_HTI_CELLS) begin
      $display("handover: %0d settings, %0d cells and %0d releases in %s, expected 5 and 1 to %0d", settings_count,
               hti_cell_count, hti_release_count, folder, MAX_HTI_CELLS - 1);
      $display("HANDOVER FAIL");
      $finish;
    end
    $display("handover: %0d HTI cells to send and %0d to be released, from %s",
             hti_cell_count, hti_release_count, folder);
  endtask

  // Compare a PLP's released cells with the model's FEC-block order
  task automatic check_hti(input int plp);
    int wrong;
    wrong = 0;
    for (int index = 0; index < released_count[plp] && index < MAX_RELEASED; index++) begin
      logic [31:0] expected_cell;
      logic        expected_last;
      expected_cell = (index < hti_release_count) ? hti_release[index][31:0] : 32'hxxxx_xxxx;
      expected_last = (index < hti_release_count) ? hti_release[index][32] : 1'bx;
      if (released[plp][index] !== expected_cell || released_last[plp][index] !== expected_last) begin
        if (wrong < 5) begin
          $display("handover: cycle %0d, PLP %0d cell %0d is %h with dm_last %b, expected %h with dm_last %b",
                   released_cycle[plp][index], plp, index, released[plp][index], released_last[plp][index],
                   expected_cell, expected_last);
        end
        wrong = wrong + 1;
      end
    end
    $display("handover: PLP %0d released %0d cells of %0d, %0d wrong", plp, released_count[plp],
             hti_release_count, wrong);
    if (released_count[plp] < hti_release_count) begin
      $display("handover: PLP %0d is missing cell %0d (%h) and later", plp, released_count[plp],
               hti_release[released_count[plp]][31:0]);
    end
    if (wrong != 0 || released_count[plp] != hti_release_count) begin
      errors = errors + 1;
    end
  endtask

  // Check every PLP and the error flags, then give the verdict
  string test_name;
  int    first_cells = FIRST_CELLS;
  int    second_taken = 0;

  task automatic finish_checks();
    if (cfg_error !== 4'b0000) begin
      $display("handover: cfg_error is %b", cfg_error);
      errors = errors + 1;
    end
    if (changed_offers != 0) begin
      $display("handover: %0d refused cells changed before they were taken", changed_offers);
      errors = errors + 1;
    end
    if (unknown_outputs != 0) begin
      $display("handover: dm_valid or dm_plp unknown in %0d clk_dm cycles", unknown_outputs);
      errors = errors + 1;
    end
    check_cti(1, first_cells, 32'h1000_0000);
    if (test_name == "hti") begin
      check_hti(0);
    end else begin
      check_cti(0, SECOND_CELLS, 32'hA000_0000);
    end
    for (int plp = 2; plp < 4; plp++) begin
      if (released_count[plp] != 0) begin
        $display("handover: PLP %0d released %0d cells, expected none, the first %h at cycle %0d",
                 plp, released_count[plp], released[plp][0], released_cycle[plp][0]);
        errors = errors + 1;
      end
    end
    if (errors == 0) begin
      $display("HANDOVER PASS");
    end else begin
      $display("HANDOVER FAIL");
    end
    $finish;
  endtask

  // stop a run that hangs
  initial begin
    #(12.5 * LIMIT_CYCLES);
    $display("handover: stopped at cycle %0d with %0d cells of PLP 0 taken, in_ready %b, released %0d %0d %0d %0d",
             cycle, second_taken, in_ready, released_count[0], released_count[1], released_count[2],
             released_count[3]);
    errors = errors + 1;
    finish_checks();
  end

  int released_first;
  int released_second;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "cti";
    end
    if (test_name != "cti" && test_name != "hti") begin
      $display("handover: unknown test %s, expected cti or hti", test_name);
      $display("HANDOVER FAIL");
      $finish;
    end
    $display("handover: test %s", test_name);
    if (test_name == "hti") begin
      load_hti();
    end

    // reset and align the dividers
    repeat (40) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk_core);
    sync <= 1'b1;
    @(posedge clk_core);
    sync <= 1'b0;
    repeat (8) @(posedge clk_core);

    // run PLP 1 alone in CTI
    first_cells = (test_name == "hti") ? LONG_CELLS : FIRST_CELLS;
    $display("handover: cycle %0d, PLP 1 in CTI with %0d cells", cycle, first_cells);
    configure_cti(1, 'h10000);
    send(1'b1, 0, {4'd15, 28'd0});
    for (int index = 0; index < first_cells; index++) begin
      send(1'b0, 1, 32'h1000_0000 | 32'(index));
    end
    released_first = first_cells - WARMUP;

    if (test_name == "cti") begin
      // move CTI to PLP 0 at one marker while PLP 1 still holds staged cells
      $display("handover: cycle %0d, one marker moves CTI from PLP 1 to PLP 0", cycle);
      configure_cti(0, 'h40000);
      send(1'b1, 1, {4'd1, 28'd0});
      send(1'b1, 0, {4'd15, 28'd0});
      for (int index = 0; index < SECOND_CELLS; index++) begin
        send(1'b0, 0, 32'hA000_0000 | 32'(index));
        second_taken = index + 1;
      end
      released_second = SECOND_CELLS - WARMUP;
    end else begin
      // Start PLP 0 in HTI at the marker that switches PLP 1 off
      // PLP 1 must still release its cells from 512 on after the marker. Its
      // release sequence then wraps around the whole reorder buffer, over the
      // part that an HTI PLP 0 uses.
      $display("handover: cycle %0d, one marker starts PLP 0 in HTI and switches PLP 1 off, %0d cells released",
               cycle, released_count[1]);
      if (released_count[1] >= CTI_WINDOW) begin
        $display("handover: PLP 1 released %0d cells before the marker, so its wrap past cell %0d is not covered",
                 released_count[1], CTI_WINDOW - 1);
        errors = errors + 1;
      end
      // hold PLP 1's cells in the reorder buffer across the marker
      $display("handover: cycle %0d, dm_ready low for %0d cycles", cycle, STALL_CYCLES);
      stall_cycles = STALL_CYCLES;
      for (int word = 0; word < 5; word++) begin
        send(1'b1, 0, hti_settings[word]);
      end
      send(1'b1, 1, {4'd1, 28'd0});
      send(1'b1, 0, {4'd15, 28'd0});
      for (int index = 0; index < hti_cell_count; index++) begin
        send(1'b0, 0, hti_cells[index]);
        second_taken = index + 1;
        if (index == 0) begin
          $display("handover: cycle %0d, first cell of PLP 0 taken, %0d cells of PLP 1 released", cycle,
                   released_count[1]);
        end
      end
      released_second = hti_release_count;
    end
    $display("handover: cycle %0d, every cell of PLP 0 taken", cycle);

    // wait for the releases, then compare
    while (released_count[0] < released_second || released_count[1] < released_first) begin
      @(posedge clk_core);
    end
    $display("handover: cycle %0d, %0d cells of PLP 0 and %0d of PLP 1 released", cycle, released_count[0],
             released_count[1]);
    repeat (2000) @(posedge clk_core);
    finish_checks();
  end

endmodule
