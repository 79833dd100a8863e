// Lockstep top

module tdi #(
  parameter int QUEUE_DEPTH = 8
) (
  // clock, sync and reset
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        sync,

  // cell input, clk_eq
  input  logic        in_valid,
  input  logic        in_cfg,
  input  logic [1:0]  in_plp,
  input  logic [31:0] in_data,
  output logic        in_ready,

  // shared cell memory, clk_core
  output logic        mem_req_valid,
  output logic        mem_req_write,
  output logic [1:0]  mem_req_bank,
  output logic [16:0] mem_req_addr,
  output logic [31:0] mem_req_wdata,
  input  logic        mem_slot_valid,
  input  logic [1:0]  mem_slot_bank,
  input  logic        mem_rdata_valid,
  input  logic [31:0] mem_rdata,

  // demapper output, clk_dm
  output logic        dm_valid,
  output logic        dm_last,
  output logic [1:0]  dm_plp,
  output logic [31:0] dm_data,
  input  logic        dm_ready,

  // configuration status
  output logic [3:0]  cfg_error,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        reference_in_ready;
  logic        reference_mem_req_valid;
  logic        reference_mem_req_write;
  logic [1:0]  reference_mem_req_bank;
  logic [16:0] reference_mem_req_addr;
  logic [31:0] reference_mem_req_wdata;
  logic        reference_dm_valid;
  logic        reference_dm_last;
  logic [1:0]  reference_dm_plp;
  logic [31:0] reference_dm_data;
  logic [3:0]  reference_cfg_error;
  logic [7:0]  reference_scan_out;

  // design under change, seen by the testbench
  tdi_current #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_current (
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // reference release on the same inputs
  reference_tdi #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_reference (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .sync            (sync),
    .in_valid        (in_valid),
    .in_cfg          (in_cfg),
    .in_plp          (in_plp),
    .in_data         (in_data),
    .in_ready        (reference_in_ready),
    .mem_req_valid   (reference_mem_req_valid),
    .mem_req_write   (reference_mem_req_write),
    .mem_req_bank    (reference_mem_req_bank),
    .mem_req_addr    (reference_mem_req_addr),
    .mem_req_wdata   (reference_mem_req_wdata),
    .mem_slot_valid  (mem_slot_valid),
    .mem_slot_bank   (mem_slot_bank),
    .mem_rdata_valid (mem_rdata_valid),
    .mem_rdata       (mem_rdata),
    .dm_valid        (reference_dm_valid),
    .dm_last         (reference_dm_last),
    .dm_plp          (reference_dm_plp),
    .dm_data         (reference_dm_data),
    .dm_ready        (dm_ready),
    .cfg_error       (reference_cfg_error),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (reference_scan_out)
  );

  // divided clocks for testbenches that watch them
  logic clk_eq;
  logic clk_dm;

  assign clk_eq = u_current.clk_eq;
  assign clk_dm = u_current.clk_dm;

  // Count clk_core cycles
  longint cycle = 0;
  longint compared = 0;
  int     differences = 0;

  always @(posedge clk_core) cycle++;

  // Compare one port
  task automatic compare(input string port, input logic [31:0] current, input logic [31:0] reference);
    if (current !== reference) begin
      differences++;
      $display("lockstep: MISMATCH in cycle %0d (%0t): %s is %h, the reference gives %h",
               cycle, $time, port, current, reference);
    end
  endtask

  // Compare every output at the falling edge
  // Outputs move only at rising edges, so both copies have settled here. The
  // run stops after the first cycle that differs.
  always @(negedge clk_core) begin
    compare("in_ready", 32'(in_ready), 32'(reference_in_ready));
    compare("mem_req_valid", 32'(mem_req_valid), 32'(reference_mem_req_valid));
    compare("mem_req_write", 32'(mem_req_write), 32'(reference_mem_req_write));
    compare("mem_req_bank", 32'(mem_req_bank), 32'(reference_mem_req_bank));
    compare("mem_req_addr", 32'(mem_req_addr), 32'(reference_mem_req_addr));
    compare("mem_req_wdata", mem_req_wdata, reference_mem_req_wdata);
    compare("dm_valid", 32'(dm_valid), 32'(reference_dm_valid));
    compare("dm_last", 32'(dm_last), 32'(reference_dm_last));
    compare("dm_plp", 32'(dm_plp), 32'(reference_dm_plp));
    compare("dm_data", dm_data, reference_dm_data);
    compare("cfg_error", 32'(cfg_error), 32'(reference_cfg_error));
    compare("scan_out", 32'(scan_out), 32'(reference_scan_out));
    compared++;
    if (differences > 0) $finish;
  end

  // Report the count
  final $display("lockstep: %0d cycles compared, %0d differences", compared, differences);

endmodule
