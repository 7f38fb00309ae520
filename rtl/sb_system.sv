// Scoreboard banks, their crossbar and the sequence allocator of the top.
module sb_system import ampdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // SEQUENCE REQUESTS
  input  logic [NUM_LINKS-1:0] seq_req_valid,
  input  logic [NUM_LINKS-1:0][SID_W-1:0] seq_req_sid,
  input  logic [NUM_LINKS-1:0] seq_req_first,
  output logic [NUM_LINKS-1:0] seq_gnt_valid,
  output logic [NUM_LINKS-1:0] seq_gnt_ok,
  output logic [NUM_LINKS-1:0][SEQ_W-1:0] seq_gnt_seq,

  // ROW UPDATES
  input  logic [NUM_LINKS-1:0] sb_valid,
  input  logic [NUM_LINKS-1:0][SID_W-1:0] sb_sid,
  input  logic [NUM_LINKS-1:0][2:0] sb_row,
  input  logic [NUM_LINKS-1:0][ROW_BITS-1:0] sb_mask,
  input  logic [NUM_LINKS-1:0] sb_last,
  output logic [NUM_LINKS-1:0] sb_credit,

  // SET OF A DROPPED MPDU
  input  logic set_valid,
  output logic set_ready,
  input  logic [SID_W-1:0] set_sid,
  input  logic [SEQ_W-1:0] set_seq,

  // SESSION COMMAND
  input  logic sess_valid,
  input  logic sess_enable,
  input  logic [SID_W-1:0] sess_sid,
  input  logic [SEQ_W-1:0] sess_start,
  input  logic [10:0] sess_size,
  output logic sess_done,

  input  logic [NUM_LINKS-1:0] report_start,

  // STATUS AND COUNTERS
  output logic sweeping,
  input  logic perf_clear,
  output logic [31:0] perf_grants,
  output logic [31:0] perf_grant_busy,
  output logic [31:0] perf_grant_lat_max,
  output logic [31:0] perf_bank_ops,
  output logic [31:0] perf_bank_busy,
  output logic [31:0] perf_ba_resolve_max
);

  // Placeholder outputs until the banks and the allocator are connected.
  assign seq_gnt_valid = '0;
  assign seq_gnt_ok = '0;
  assign seq_gnt_seq = '0;
  assign sb_credit = '0;
  assign set_ready = 1'b0;
  assign sess_done = 1'b0;
  assign sweeping = 1'b1;
  assign perf_grants = '0;
  assign perf_grant_busy = '0;
  assign perf_grant_lat_max = '0;
  assign perf_bank_ops = '0;
  assign perf_bank_busy = '0;
  assign perf_ba_resolve_max = '0;

endmodule
