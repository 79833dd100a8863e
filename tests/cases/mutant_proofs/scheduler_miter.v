// Bank scheduler against its mutant

module scheduler_miter (
  input         core_rst,
  input         wr_valid,
  input         wr_write,
  input  [1:0]  wr_plp,
  input  [18:0] wr_address,
  input  [31:0] wr_data,
  input         rd_valid,
  input  [1:0]  rd_plp,
  input  [18:0] rd_address,
  input  [9:0]  rd_tag,
  input  [39:0] release_pointer,
  input  [3:0]  window_wide,
  input         mem_slot_valid,
  input  [1:0]  mem_slot_bank
);

  // clk_core, one global step per phase
  reg clk_core = 1'b0;
  reg first = 1'b1;

  always @($global_clock) begin
    clk_core <= !clk_core;
    first    <= 1'b0;
  end

  // Take new inputs in the high phase and hold them through the low phase.
  // Every input comes from a clk_core register, so it settles just after the
  // rising edge and the falling edge sees the value that the next rising edge
  // will sample.
  wire [134:0] fresh = {core_rst, wr_valid, wr_write, wr_plp, wr_address, wr_data, rd_valid, rd_plp,
                        rd_address, rd_tag, release_pointer, window_wide, mem_slot_valid, mem_slot_bank};
  reg  [134:0] held;
  wire [134:0] driven = clk_core ? fresh : held;

  always @($global_clock) begin
    held <= driven;
  end

  wire        core_rst_driven;
  wire        wr_valid_driven;
  wire        wr_write_driven;
  wire [1:0]  wr_plp_driven;
  wire [18:0] wr_address_driven;
  wire [31:0] wr_data_driven;
  wire        rd_valid_driven;
  wire [1:0]  rd_plp_driven;
  wire [18:0] rd_address_driven;
  wire [9:0]  rd_tag_driven;
  wire [39:0] release_pointer_driven;
  wire [3:0]  window_wide_driven;
  wire        mem_slot_valid_driven;
  wire [1:0]  mem_slot_bank_driven;

  assign {core_rst_driven, wr_valid_driven, wr_write_driven, wr_plp_driven, wr_address_driven, wr_data_driven,
          rd_valid_driven, rd_plp_driven, rd_address_driven, rd_tag_driven, release_pointer_driven,
          window_wide_driven, mem_slot_valid_driven, mem_slot_bank_driven} = driven;

  // reset in the first cycle
  wire reset = core_rst_driven | first;

  wire        original_wr_ready, mutant_wr_ready;
  wire        original_rd_ready, mutant_rd_ready;
  wire        original_mem_req_valid, mutant_mem_req_valid;
  wire        original_mem_req_write, mutant_mem_req_write;
  wire [1:0]  original_mem_req_bank, mutant_mem_req_bank;
  wire [16:0] original_mem_req_addr, mutant_mem_req_addr;
  wire [31:0] original_mem_req_wdata, mutant_mem_req_wdata;
  wire        original_issue_read, mutant_issue_read;
  wire [1:0]  original_issue_plp, mutant_issue_plp;
  wire [9:0]  original_issue_tag, mutant_issue_tag;
  wire [3:0]  original_plp_pending, mutant_plp_pending;

  tdi_bank_scheduler original (
    .clk_core        (clk_core),
    .core_rst        (reset),
    .scan_en         (1'b0),
    .wr_valid        (wr_valid_driven),
    .wr_write        (wr_write_driven),
    .wr_plp          (wr_plp_driven),
    .wr_address      (wr_address_driven),
    .wr_data         (wr_data_driven),
    .wr_ready        (original_wr_ready),
    .rd_valid        (rd_valid_driven),
    .rd_plp          (rd_plp_driven),
    .rd_address      (rd_address_driven),
    .rd_tag          (rd_tag_driven),
    .rd_ready        (original_rd_ready),
    .release_pointer (release_pointer_driven),
    .window_wide     (window_wide_driven),
    .mem_slot_valid  (mem_slot_valid_driven),
    .mem_slot_bank   (mem_slot_bank_driven),
    .mem_req_valid   (original_mem_req_valid),
    .mem_req_write   (original_mem_req_write),
    .mem_req_bank    (original_mem_req_bank),
    .mem_req_addr    (original_mem_req_addr),
    .mem_req_wdata   (original_mem_req_wdata),
    .issue_read      (original_issue_read),
    .issue_plp       (original_issue_plp),
    .issue_tag       (original_issue_tag),
    .plp_pending     (original_plp_pending)
  );

  tdi_bank_scheduler_mutant mutant (
    .clk_core        (clk_core),
    .core_rst        (reset),
    .scan_en         (1'b0),
    .wr_valid        (wr_valid_driven),
    .wr_write        (wr_write_driven),
    .wr_plp          (wr_plp_driven),
    .wr_address      (wr_address_driven),
    .wr_data         (wr_data_driven),
    .wr_ready        (mutant_wr_ready),
    .rd_valid        (rd_valid_driven),
    .rd_plp          (rd_plp_driven),
    .rd_address      (rd_address_driven),
    .rd_tag          (rd_tag_driven),
    .rd_ready        (mutant_rd_ready),
    .release_pointer (release_pointer_driven),
    .window_wide     (window_wide_driven),
    .mem_slot_valid  (mem_slot_valid_driven),
    .mem_slot_bank   (mem_slot_bank_driven),
    .mem_req_valid   (mutant_mem_req_valid),
    .mem_req_write   (mutant_mem_req_write),
    .mem_req_bank    (mutant_mem_req_bank),
    .mem_req_addr    (mutant_mem_req_addr),
    .mem_req_wdata   (mutant_mem_req_wdata),
    .issue_read      (mutant_issue_read),
    .issue_plp       (mutant_issue_plp),
    .issue_tag       (mutant_issue_tag),
    .plp_pending     (mutant_plp_pending)
  );

  // Compare every output in both phases. The rising-edge samples that the
  // readers take are a subset of these.
  always @* begin
    assert (original_wr_ready == mutant_wr_ready);
    assert (original_rd_ready == mutant_rd_ready);
    assert (original_mem_req_valid == mutant_mem_req_valid);
    assert (original_mem_req_write == mutant_mem_req_write);
    assert (original_mem_req_bank == mutant_mem_req_bank);
    assert (original_mem_req_addr == mutant_mem_req_addr);
    assert (original_mem_req_wdata == mutant_mem_req_wdata);
    assert (original_issue_read == mutant_issue_read);
    assert (original_issue_plp == mutant_issue_plp);
    assert (original_issue_tag == mutant_issue_tag);
    assert (original_plp_pending == mutant_plp_pending);
  end

endmodule
