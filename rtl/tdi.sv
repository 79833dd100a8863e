// Mulanje-TDI time deinterleaver

module tdi
  import tdi_pkg::*;
#(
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

  logic clk_eq;
  logic clk_dm;
  logic core_rst;
  logic eq_rst;
  logic dm_rst;
  logic ports_open;
  logic eq_edge;
  logic dm_edge;

  settings_t [3:0] settings;
  logic [3:0]      plp_start;
  logic [3:0]      drain_request;
  logic [3:0]      plp_idle;

  logic [3:0][9:0] staging_level;
  logic            stage_pop;
  logic [1:0]      stage_pop_plp;
  logic            stage_valid;
  logic [31:0]     stage_data;

  logic            pointer_clear;
  logic            pointer_busy;
  logic            pointer_read;
  logic [10:0]     pointer_read_row;
  logic [10:0]     pointer_read_value;
  logic            pointer_write;
  logic [10:0]     pointer_write_row;
  logic [10:0]     pointer_write_value;

  logic [3:0][5:0] frames_written;
  logic [3:0][5:0] blocks_read;
  logic [7:0]      freed_column;
  logic [14:0]     freed_row;

  logic            write_enq_valid;
  logic            write_enq_write;
  logic [1:0]      write_enq_plp;
  logic [18:0]     write_enq_address;
  logic [31:0]     write_enq_data;
  logic            write_enq_ready;

  logic            read_enq_valid;
  logic [1:0]      read_enq_plp;
  logic [18:0]     read_enq_address;
  logic [9:0]      read_enq_tag;
  logic            read_enq_ready;

  logic [3:0][9:0] write_next_tag;
  logic [3:0][9:0] read_next_tag;
  logic [3:0][9:0] next_tag;
  logic [3:0][9:0] release_pointer;
  logic [3:0]      window_wide;

  logic            issue_read;
  logic [1:0]      issue_plp;
  logic [9:0]      issue_tag;

  logic [3:0]      write_idle;
  logic [3:0]      read_idle;
  logic [3:0]      scheduler_pending;
  logic [3:0]      release_idle;

  // clocks and resets
  tdi_clocking u_clocking (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .sync       (sync),
    .scan_en    (scan_en),
    .clk_eq     (clk_eq),
    .clk_dm     (clk_dm),
    .core_rst   (core_rst),
    .eq_rst     (eq_rst),
    .dm_rst     (dm_rst),
    .ports_open (ports_open),
    .eq_edge    (eq_edge),
    .dm_edge    (dm_edge)
  );

  // cell input, configuration and staging
  tdi_input u_input (
    .clk_core      (clk_core),
    .clk_eq        (clk_eq),
    .core_rst      (core_rst),
    .eq_rst        (eq_rst),
    .ports_open    (ports_open),
    .eq_edge       (eq_edge),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_cfg        (in_cfg),
    .in_plp        (in_plp),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .settings      (settings),
    .plp_start     (plp_start),
    .cfg_error     (cfg_error),
    .drain_request (drain_request),
    .plp_idle      (plp_idle),
    .staging_level (staging_level),
    .stage_pop     (stage_pop),
    .stage_pop_plp (stage_pop_plp),
    .stage_valid   (stage_valid),
    .stage_data    (stage_data)
  );

  // write addresses
  tdi_write_engine u_write_engine (
    .clk_core            (clk_core),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .settings            (settings),
    .plp_start           (plp_start),
    .staging_level       (staging_level),
    .stage_pop           (stage_pop),
    .stage_pop_plp       (stage_pop_plp),
    .stage_valid         (stage_valid),
    .stage_data          (stage_data),
    .pointer_clear       (pointer_clear),
    .pointer_busy        (pointer_busy),
    .pointer_read        (pointer_read),
    .pointer_read_row    (pointer_read_row),
    .pointer_read_value  (pointer_read_value),
    .pointer_write       (pointer_write),
    .pointer_write_row   (pointer_write_row),
    .pointer_write_value (pointer_write_value),
    .frames_written      (frames_written),
    .blocks_read         (blocks_read),
    .freed_column        (freed_column),
    .freed_row           (freed_row),
    .enq_valid           (write_enq_valid),
    .enq_write           (write_enq_write),
    .enq_plp             (write_enq_plp),
    .enq_address         (write_enq_address),
    .enq_data            (write_enq_data),
    .enq_ready           (write_enq_ready),
    .next_tag            (write_next_tag),
    .idle                (write_idle)
  );

  // delay-line pointers
  tdi_pointer_table u_pointer_table (
    .clk_core    (clk_core),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .clear       (pointer_clear),
    .busy        (pointer_busy),
    .read        (pointer_read),
    .read_row    (pointer_read_row),
    .read_value  (pointer_read_value),
    .write       (pointer_write),
    .write_row   (pointer_write_row),
    .write_value (pointer_write_value)
  );

  // read addresses in FEC-block order
  tdi_read_engine u_read_engine (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .settings       (settings),
    .plp_start      (plp_start),
    .frames_written (frames_written),
    .blocks_read    (blocks_read),
    .freed_column   (freed_column),
    .freed_row      (freed_row),
    .enq_valid      (read_enq_valid),
    .enq_plp        (read_enq_plp),
    .enq_address    (read_enq_address),
    .enq_tag        (read_enq_tag),
    .enq_ready      (read_enq_ready),
    .next_tag       (read_next_tag),
    .idle           (read_idle)
  );

  // bank queues and memory port
  tdi_bank_scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank_scheduler (
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .wr_valid        (write_enq_valid),
    .wr_write        (write_enq_write),
    .wr_plp          (write_enq_plp),
    .wr_address      (write_enq_address),
    .wr_data         (write_enq_data),
    .wr_ready        (write_enq_ready),
    .rd_valid        (read_enq_valid),
    .rd_plp          (read_enq_plp),
    .rd_address      (read_enq_address),
    .rd_tag          (read_enq_tag),
    .rd_ready        (read_enq_ready),
    .release_pointer (release_pointer),
    .window_wide     (window_wide),
    .mem_slot_valid  (mem_slot_valid),
    .mem_slot_bank   (mem_slot_bank),
    .mem_req_valid   (mem_req_valid),
    .mem_req_write   (mem_req_write),
    .mem_req_bank    (mem_req_bank),
    .mem_req_addr    (mem_req_addr),
    .mem_req_wdata   (mem_req_wdata),
    .issue_read      (issue_read),
    .issue_plp       (issue_plp),
    .issue_tag       (issue_tag),
    .plp_pending     (scheduler_pending)
  );

  // reorder and demapper port
  tdi_release u_release (
    .clk_core        (clk_core),
    .clk_dm          (clk_dm),
    .core_rst        (core_rst),
    .dm_rst          (dm_rst),
    .ports_open      (ports_open),
    .dm_edge         (dm_edge),
    .scan_en         (scan_en),
    .settings        (settings),
    .plp_start       (plp_start),
    .issue_read      (issue_read),
    .issue_plp       (issue_plp),
    .issue_tag       (issue_tag),
    .mem_rdata_valid (mem_rdata_valid),
    .mem_rdata       (mem_rdata),
    .next_tag        (next_tag),
    .release_pointer (release_pointer),
    .idle            (release_idle),
    .dm_valid        (dm_valid),
    .dm_last         (dm_last),
    .dm_plp          (dm_plp),
    .dm_data         (dm_data),
    .dm_ready        (dm_ready)
  );

  // per-PLP release window and drain state
  always_comb begin
    for (int plp = 0; plp < PLPS; plp++) begin
      window_wide[plp] = settings[plp].mode == MODE_CTI;
      next_tag[plp]    = window_wide[plp] ? write_next_tag[plp] : read_next_tag[plp];
      plp_idle[plp]    = write_idle[plp] & read_idle[plp] & ~scheduler_pending[plp] & release_idle[plp];
    end
  end

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
