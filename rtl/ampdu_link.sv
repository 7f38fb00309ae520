// One link partition: in-flight slots, link state, A-MPDU builder and block-ack resolver.
module ampdu_link
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // MAC SIDE, SOUTH EDGE
  output logic mpdu_valid,
  input  logic mpdu_ready,
  output logic [127:0] mpdu_data,
  input  logic ba_valid,
  output logic ba_ready,
  input  logic ba_last,
  input  logic [63:0] ba_data,

  // TOP SIDE, NORTH EDGE
  input  logic asg_valid,
  input  logic [1:0] asg_kind,
  input  logic [63:0] asg_data,
  output logic asg_credit,
  output logic [FREE_W-1:0] free_slots,

  output logic seq_req_valid,
  output logic [SID_W-1:0] seq_req_sid,
  output logic seq_req_first,
  input  logic seq_gnt_valid,
  input  logic seq_gnt_ok,
  input  logic [SEQ_W-1:0] seq_gnt_seq,

  output logic sb_valid,
  output logic [SID_W-1:0] sb_sid,
  output logic [2:0] sb_row,
  output logic [ROW_BITS-1:0] sb_mask,
  output logic sb_last,
  input  logic sb_credit,

  output logic rty_valid,
  output logic [63:0] rty_data,
  output logic rty_over,
  input  logic rty_credit,

  output logic pull_valid,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // SCAN
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

endmodule
