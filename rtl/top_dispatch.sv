// Descriptor intake, link steering, retry queue and the assign channel of every link.
module top_dispatch import ampdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic hold,

  // DESCRIPTOR INPUT
  input  logic qm_desc_valid,
  output logic qm_desc_ready,
  input  logic [127:0] qm_desc_data,

  // ASSIGN CHANNELS
  output logic [NUM_LINKS-1:0] asg_valid,
  output logic [NUM_LINKS-1:0][1:0] asg_kind,
  output logic [NUM_LINKS-1:0][63:0] asg_data,
  input  logic [NUM_LINKS-1:0] asg_credit,
  input  logic [NUM_LINKS-1:0][FREE_W-1:0] free_slots,

  // RETURNED ENTRIES AND PULLS
  input  logic [NUM_LINKS-1:0] rty_valid,
  input  logic [NUM_LINKS-1:0][63:0] rty_data,
  input  logic [NUM_LINKS-1:0] rty_over,
  output logic [NUM_LINKS-1:0] rty_credit,
  input  logic [NUM_LINKS-1:0] pull_valid,

  // SET TO THE SCOREBOARD
  output logic set_valid,
  input  logic set_ready,
  output logic [SID_W-1:0] set_sid,
  output logic [SEQ_W-1:0] set_seq,

  // SESSION LINK MASKS
  input  logic mask_write,
  input  logic [SID_W-1:0] mask_sid,
  input  logic [NUM_LINKS-1:0] mask_value,
  input  logic [RETRY_W-1:0] retry_limit,

  // EVENTS
  output logic desc_drop,
  output logic retry_drop,
  output logic oversize_drop
);

  assign qm_desc_ready = 1'b0;
  assign asg_valid = '0;
  assign asg_kind = '0;
  assign asg_data = '0;
  assign rty_credit = '0;
  assign set_valid = 1'b0;
  assign set_sid = '0;
  assign set_seq = '0;
  assign desc_drop = 1'b0;
  assign retry_drop = 1'b0;
  assign oversize_drop = 1'b0;

endmodule
