module sweep_link
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // MAC SIDE
  input  logic ba_valid,
  output logic ba_ready,
  input  logic ba_last,
  input  logic [63:0] ba_data,

  // A-MPDU RECORD
  input  logic rec_clear,
  input  logic [SID_W-1:0] rec_sid,
  input  logic rec_valid,
  input  logic [SLOT_W-1:0] rec_slot,
  input  logic [SEQ_W-1:0] rec_seq,
  input  logic amp_sent,
  output logic idle,

  // TOP SIDE
  output logic sb_valid,
  output logic [SID_W-1:0] sb_sid,
  output logic [2:0] sb_row,
  output logic [ROW_BITS-1:0] sb_mask,
  output logic sb_last,
  input  logic sb_credit,

  // SLOT TABLE
  output logic mem_valid,
  output logic [SLOT_W-1:0] mem_slot,
  input  logic [9:0] mem_read_position,
  output logic retire_valid,
  output logic [SLOT_W-1:0] retire_slot,
  output logic retire_acked,
  output logic report_drop
);

  // PORT REGISTERS OF AMPDU_LINK
  logic ba_valid_q;
  logic ba_last_q;
  logic [63:0] ba_data_q;
  logic sb_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ba_valid_q <= 1'b0;
      sb_credit_q <= 1'b0;
    end else begin
      ba_valid_q <= ba_valid;
      sb_credit_q <= sb_credit;
    end
  end

  always_ff @(posedge clk) begin
    ba_last_q <= ba_last;
    ba_data_q <= ba_data;
  end

  ba_resolver u_resolver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ba_in_valid(ba_valid_q),
    .ba_in_last(ba_last_q),
    .ba_in_data(ba_data_q),
    .ba_ready(ba_ready),
    .rec_clear(rec_clear),
    .rec_sid(rec_sid),
    .rec_valid(rec_valid),
    .rec_slot(rec_slot),
    .rec_seq(rec_seq),
    .amp_sent(amp_sent),
    .idle(idle),
    .sb_valid(sb_valid),
    .sb_sid(sb_sid),
    .sb_row(sb_row),
    .sb_mask(sb_mask),
    .sb_last(sb_last),
    .sb_credit_in(sb_credit_q),
    .mem_valid(mem_valid),
    .mem_slot(mem_slot),
    .mem_read_position(mem_read_position),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_acked(retire_acked),
    .report_drop(report_drop)
  );

endmodule
