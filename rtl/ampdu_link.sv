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
  input  logic seq_gnt_discard,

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

  // INPUT CAPTURE
  // Every input from the top and the MAC is registered before any logic. mpdu_ready alone steers the output register.
  logic ba_valid_q;
  logic ba_last_q;
  logic [63:0] ba_data_q;
  logic asg_valid_q;
  logic [1:0] asg_kind_q;
  logic [63:0] asg_data_q;
  logic gnt_valid_q;
  logic gnt_ok_q;
  logic [SEQ_W-1:0] gnt_seq_q;
  logic gnt_discard_q;
  logic sb_credit_q;
  logic rty_credit_q;
  logic cfg_valid_q;
  logic cfg_write_q;
  logic [7:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ba_valid_q <= 1'b0;
      asg_valid_q <= 1'b0;
      gnt_valid_q <= 1'b0;
      sb_credit_q <= 1'b0;
      rty_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      ba_valid_q <= ba_valid;
      asg_valid_q <= asg_valid;
      gnt_valid_q <= seq_gnt_valid;
      sb_credit_q <= sb_credit;
      rty_credit_q <= rty_credit;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    ba_last_q <= ba_last;
    ba_data_q <= ba_data;
    asg_kind_q <= asg_kind;
    asg_data_q <= asg_data;
    gnt_ok_q <= seq_gnt_ok;
    gnt_seq_q <= seq_gnt_seq;
    gnt_discard_q <= seq_gnt_discard;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // UNIT CONNECTIONS
  logic end_valid;
  logic [SID_W-1:0] end_sid;
  logic [6:0] end_count;
  logic end_ready;
  logic [NUM_SESSIONS-1:0] queue_nonempty;
  logic list_read;
  logic list_write;
  logic [SID_W-1:0] list_sid;
  logic [SLOT_W-1:0] list_new_head;
  logic list_new_nonempty;
  logic [SLOT_W-1:0] list_head;
  logic [SLOT_W-1:0] list_tail;
  logic tail_update;
  logic [SID_W-1:0] tail_update_sid;
  logic [SLOT_W-1:0] tail_update_slot;
  logic [SLOT_W-1:0] next_slot_addr;
  logic [SLOT_W-1:0] next_slot;
  logic mem_valid;
  logic mem_write;
  logic [SLOT_W-1:0] mem_slot;
  logic build_mem_valid;
  logic [SLOT_W-1:0] build_mem_slot;
  logic retire_mem_valid;
  logic [SLOT_W-1:0] retire_mem_slot;
  logic [63:0] mem_write_data;
  logic [63:0] mem_read_data;
  logic sent_valid;
  logic [SLOT_W-1:0] sent_slot;
  logic discard_valid;
  logic [SLOT_W-1:0] discard_slot;
  logic over_valid;
  logic [SLOT_W-1:0] over_slot;
  logic [63:0] over_entry;
  logic over_ready;
  logic [1:0] over_reserved;
  logic over_room;
  logic retire_valid;
  logic [SLOT_W-1:0] retire_slot;
  logic retire_acked;
  logic state_request;
  logic [SID_W-1:0] state_sid;
  logic state_grant;
  logic [30:0] state_data;
  logic rec_clear;
  logic [SID_W-1:0] rec_sid;
  logic rec_valid;
  logic [SLOT_W-1:0] rec_slot;
  logic [SEQ_W-1:0] rec_seq;
  logic amp_sent;
  logic resolver_idle;
  logic report_drop;

  // The builder and the retirement pass never run together, so they share the builder's SRAM port.
  assign mem_valid = build_mem_valid || retire_mem_valid;
  assign mem_slot = retire_mem_valid ? retire_mem_slot : build_mem_slot;

  slot_table u_slot_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .asg_in_valid(asg_valid_q),
    .asg_in_kind(asg_kind_q),
    .asg_in_data(asg_data_q),
    .asg_credit(asg_credit),
    .free_slots(free_slots),
    .end_valid(end_valid),
    .end_sid(end_sid),
    .end_count(end_count),
    .end_ready(end_ready),
    .queue_nonempty(queue_nonempty),
    .list_read(list_read),
    .list_write(list_write),
    .list_sid(list_sid),
    .list_new_head(list_new_head),
    .list_new_nonempty(list_new_nonempty),
    .list_head(list_head),
    .list_tail(list_tail),
    .tail_update(tail_update),
    .tail_update_sid(tail_update_sid),
    .tail_update_slot(tail_update_slot),
    .next_slot_addr(next_slot_addr),
    .next_slot(next_slot),
    .mem_valid(mem_valid),
    .mem_write(mem_write),
    .mem_slot(mem_slot),
    .mem_write_data(mem_write_data),
    .mem_read_data(mem_read_data),
    .sent_valid(sent_valid),
    .sent_slot(sent_slot),
    .discard_valid(discard_valid),
    .discard_slot(discard_slot),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_acked(retire_acked),
    .over_valid(over_valid),
    .over_slot(over_slot),
    .over_entry(over_entry),
    .over_ready(over_ready),
    .over_reserved(over_reserved),
    .over_room(over_room),
    .rty_valid(rty_valid),
    .rty_data(rty_data),
    .rty_over(rty_over),
    .rty_credit_in(rty_credit_q)
  );

  ampdu_builder u_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mpdu_valid(mpdu_valid),
    .mpdu_ready(mpdu_ready),
    .mpdu_data(mpdu_data),
    .pull_valid(pull_valid),
    .end_valid(end_valid),
    .end_sid(end_sid),
    .end_count(end_count),
    .end_ready(end_ready),
    .queue_nonempty(queue_nonempty),
    .list_read(list_read),
    .list_write(list_write),
    .list_sid(list_sid),
    .list_new_head(list_new_head),
    .list_new_nonempty(list_new_nonempty),
    .list_head(list_head),
    .list_tail(list_tail),
    .tail_update(tail_update),
    .tail_update_sid(tail_update_sid),
    .tail_update_slot(tail_update_slot),
    .next_slot_addr(next_slot_addr),
    .next_slot(next_slot),
    .mem_valid(build_mem_valid),
    .mem_write(mem_write),
    .mem_slot(build_mem_slot),
    .mem_write_data(mem_write_data),
    .mem_read_data(mem_read_data),
    .sent_valid(sent_valid),
    .sent_slot(sent_slot),
    .discard_valid(discard_valid),
    .discard_slot(discard_slot),
    .over_valid(over_valid),
    .over_slot(over_slot),
    .over_entry(over_entry),
    .over_ready(over_ready),
    .over_reserved(over_reserved),
    .over_room(over_room),
    .state_request(state_request),
    .state_sid(state_sid),
    .state_grant(state_grant),
    .state_data(state_data),
    .seq_req_valid(seq_req_valid),
    .seq_req_sid(seq_req_sid),
    .seq_req_first(seq_req_first),
    .gnt_valid(gnt_valid_q),
    .gnt_ok(gnt_ok_q),
    .gnt_seq(gnt_seq_q),
    .gnt_discard(gnt_discard_q),
    .rec_clear(rec_clear),
    .rec_sid(rec_sid),
    .rec_valid(rec_valid),
    .rec_slot(rec_slot),
    .rec_seq(rec_seq),
    .amp_sent(amp_sent),
    .resolver_idle(resolver_idle)
  );

  ba_resolver u_resolver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
    .idle(resolver_idle),
    .sb_valid(sb_valid),
    .sb_sid(sb_sid),
    .sb_row(sb_row),
    .sb_mask(sb_mask),
    .sb_last(sb_last),
    .sb_credit_in(sb_credit_q),
    .mem_valid(retire_mem_valid),
    .mem_slot(retire_mem_slot),
    .mem_read_position(mem_read_data[SE_SEQ_LSB +: 10]),
    .retire_valid(retire_valid),
    .retire_slot(retire_slot),
    .retire_acked(retire_acked),
    .report_drop(report_drop)
  );

  link_state u_link_state (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_in_valid(cfg_valid_q),
    .cfg_in_write(cfg_write_q),
    .cfg_in_addr(cfg_addr_q),
    .cfg_in_wdata(cfg_wdata_q),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .report_drop(report_drop),
    .state_request(state_request),
    .state_sid(state_sid),
    .state_grant(state_grant),
    .state_data(state_data)
  );

  // SCAN
  // Chains are stitched after the floorplan, so the RTL drives the outputs low and leaves test_mode unused.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{test_mode, scan_in};

endmodule
