// CTI handover testbench

`timescale 1ns / 1ps

module handover_tb;

  localparam int ROWS          = 6;
  localparam int START_ROW     = 2;
  localparam int CELLS         = 4;
  localparam int FEC_START     = 1;
  localparam int FIRST_CELLS   = 300;
  localparam int SECOND_CELLS  = 200;
  localparam int WARMUP        = ROWS * (ROWS - 1);
  localparam int LIMIT_CYCLES  = 60000;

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
    .dm_ready        (1'b1),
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
  logic [31:0] released [0:3][0:1023];
  int          released_count [0:3];
  logic        taken_valid;
  logic [1:0]  taken_plp;
  logic [31:0] taken_data;

  initial begin
    for (int plp = 0; plp < 4; plp++) begin
      released_count[plp] = 0;
    end
  end

  always @(posedge dut.clk_dm) begin
    taken_valid = dm_valid;
    taken_plp   = dm_plp;
    taken_data  = dm_data;
    #1;
    if (taken_valid === 1'b1 && released_count[taken_plp] < 1024) begin
      released[taken_plp][released_count[taken_plp]] = taken_data;
      released_count[taken_plp] = released_count[taken_plp] + 1;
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

  task automatic check_plp(input int plp, input int sent, input logic [31:0] tag);
    int expected;
    int wrong;
    expected = (sent > WARMUP) ? sent - WARMUP : 0;
    wrong = 0;
    for (int index = 0; index < released_count[plp]; index++) begin
      int step;
      int row;
      int source;
      step   = WARMUP + index;
      row    = (START_ROW + step) % ROWS;
      source = step - (ROWS - 1 - row) * ROWS;
      if (released[plp][index] !== (tag | 32'(source))) begin
        if (wrong < 5) begin
          $display("handover: PLP %0d cell %0d is %h, expected %h", plp, index, released[plp][index], tag | 32'(source));
        end
        wrong = wrong + 1;
      end
    end
    $display("handover: PLP %0d released %0d cells of %0d, %0d wrong", plp, released_count[plp], expected, wrong);
    if (wrong != 0 || released_count[plp] != expected) begin
      errors = errors + 1;
    end
  endtask

  // stop a run that hangs
  initial begin
    #(12.5 * LIMIT_CYCLES);
    $display("handover: no progress by cycle %0d, in_ready %b", cycle, in_ready);
    check_plp(1, FIRST_CELLS, 32'h1000_0000);
    check_plp(0, SECOND_CELLS, 32'hA000_0000);
    $display("HANDOVER FAIL");
    $finish;
  end

  initial begin
    // reset and align the dividers
    repeat (40) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk_core);
    sync <= 1'b1;
    @(posedge clk_core);
    sync <= 1'b0;
    repeat (8) @(posedge clk_core);

    // run PLP 1 alone in CTI
    $display("handover: cycle %0d, PLP 1 in CTI with %0d cells", cycle, FIRST_CELLS);
    configure_cti(1, 'h10000);
    send(1'b1, 0, {4'd15, 28'd0});
    for (int index = 0; index < FIRST_CELLS; index++) begin
      send(1'b0, 1, 32'h1000_0000 | 32'(index));
    end

    // move CTI to PLP 0 at one marker while PLP 1 still holds staged cells
    $display("handover: cycle %0d, one marker moves CTI from PLP 1 to PLP 0", cycle);
    configure_cti(0, 'h40000);
    send(1'b1, 1, {4'd1, 28'd0});
    send(1'b1, 0, {4'd15, 28'd0});
    for (int index = 0; index < SECOND_CELLS; index++) begin
      send(1'b0, 0, 32'hA000_0000 | 32'(index));
    end
    $display("handover: cycle %0d, every cell of PLP 0 taken", cycle);

    // wait for the releases, then compare
    while (released_count[0] < SECOND_CELLS - WARMUP || released_count[1] < FIRST_CELLS - WARMUP) begin
      @(posedge clk_core);
    end
    repeat (2000) @(posedge clk_core);
    if (cfg_error !== 4'b0000) begin
      $display("handover: cfg_error is %b", cfg_error);
      errors = errors + 1;
    end
    check_plp(1, FIRST_CELLS, 32'h1000_0000);
    check_plp(0, SECOND_CELLS, 32'hA000_0000);
    if (errors == 0) begin
      $display("HANDOVER PASS");
    end else begin
      $display("HANDOVER FAIL");
    end
    $finish;
  end

endmodule
