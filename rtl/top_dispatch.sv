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

  // NUMBER REQUESTS OF THE INPUT
  output logic input_req_valid,
  output logic [SID_W-1:0] input_req_sid,
  output logic input_req_first,
  input  logic input_gnt_valid,
  input  logic input_gnt_ok,
  input  logic [SEQ_W-1:0] input_gnt_seq,
  input  logic input_gnt_discard,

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

  // MPDUS NUMBERED OR DISCARDED
  input  logic count_down_valid,
  input  logic [SID_W-1:0] count_down_sid,

  // SESSION STATUS
  input  logic [SID_W-1:0] status_sid,
  output logic status_pending,

  // EVENTS
  output logic desc_drop,
  output logic retry_drop,
  output logic oversize_drop
);

  logic [SID_W-1:0] check_sid;
  logic [NUM_LINKS-1:0] check_mask;
  logic check_unnumbered;
  logic [SID_W-1:0] intake_sid;
  logic [NUM_LINKS-1:0] intake_mask;
  logic [SID_W-1:0] scan_sid;
  logic [$clog2(NUM_LINKS)-1:0] scan_link;
  logic scan_include;
  logic scan_disabled;
  logic desc_present;
  logic desc_valid;
  logic desc_skip;
  logic desc_numbered;
  logic [SEQ_W-1:0] desc_seq;
  logic [SID_W-1:0] desc_sid;
  logic [LEN_W-1:0] desc_len;
  logic [HANDLE_W-1:0] desc_handle;
  logic [NUM_LINKS-1:0] desc_mask;
  logic [SID_W-1:0] lookup_sid;
  logic status_queued;
  logic [NUM_LINKS-1:0] desc_route;
  logic desc_take;
  logic [NUM_LINKS-1:0] new_room;
  logic [NUM_LINKS-1:0] new_push;
  logic [NUM_LINKS-1:0] slot_add;
  logic [NUM_LINKS-1:0] slot_done;
  logic [NUM_LINKS-1:0] answer_valid;
  logic [1:0] answer_kind;
  logic [63:0] answer_data;
  logic [NUM_LINKS-1:0] answer_take;

  // DESCRIPTOR PATH
  desc_ingress u_desc_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .hold(hold),
    .qm_desc_valid(qm_desc_valid),
    .qm_desc_ready(qm_desc_ready),
    .qm_desc_data(qm_desc_data),
    .check_sid(check_sid),
    .check_mask(check_mask),
    .check_unnumbered(check_unnumbered),
    .req_valid(input_req_valid),
    .req_sid(input_req_sid),
    .req_first(input_req_first),
    .gnt_valid(input_gnt_valid),
    .gnt_ok(input_gnt_ok),
    .gnt_seq(input_gnt_seq),
    .gnt_discard(input_gnt_discard),
    .desc_present(desc_present),
    .desc_valid(desc_valid),
    .desc_skip(desc_skip),
    .desc_numbered(desc_numbered),
    .desc_seq(desc_seq),
    .desc_sid(desc_sid),
    .desc_len(desc_len),
    .desc_handle(desc_handle),
    .desc_mask(desc_mask),
    .lookup_sid(lookup_sid),
    .desc_take(desc_take),
    .status_sid(status_sid),
    .status_queued(status_queued),
    .desc_drop(desc_drop)
  );

  link_steer u_link_steer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .mask_write(mask_write),
    .mask_sid(mask_sid),
    .mask_value(mask_value),
    .check_sid(check_sid),
    .check_mask(check_mask),
    .check_unnumbered(check_unnumbered),
    .intake_sid(intake_sid),
    .intake_mask(intake_mask),
    .scan_sid(scan_sid),
    .scan_link(scan_link),
    .scan_include(scan_include),
    .scan_disabled(scan_disabled),
    .free_slots(free_slots),
    .slot_add(slot_add),
    .slot_done(slot_done),
    .desc_present(desc_present),
    .desc_valid(desc_valid),
    .desc_skip(desc_skip),
    .desc_numbered(desc_numbered),
    .desc_sid(desc_sid),
    .desc_mask(desc_mask),
    .lookup_sid(lookup_sid),
    .desc_take(desc_take),
    .desc_route(desc_route),
    .new_room(new_room),
    .new_push(new_push),
    .count_down_valid(count_down_valid),
    .count_down_sid(count_down_sid),
    .status_sid(status_sid),
    .status_queued(status_queued),
    .status_pending(status_pending)
  );

  // RETRY PATH
  retry_queue u_retry_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .hold(hold),
    .rty_valid(rty_valid),
    .rty_data(rty_data),
    .rty_over(rty_over),
    .rty_credit(rty_credit),
    .pull_valid(pull_valid),
    .free_slots(free_slots),
    .new_push(new_push),
    .slot_done(slot_done),
    .intake_sid(intake_sid),
    .intake_mask(intake_mask),
    .scan_sid(scan_sid),
    .scan_link(scan_link),
    .scan_include(scan_include),
    .scan_disabled(scan_disabled),
    .retry_limit(retry_limit),
    .set_valid(set_valid),
    .set_ready(set_ready),
    .set_sid(set_sid),
    .set_seq(set_seq),
    .answer_valid(answer_valid),
    .answer_kind(answer_kind),
    .answer_data(answer_data),
    .answer_take(answer_take),
    .slot_add(slot_add),
    .retry_drop(retry_drop),
    .oversize_drop(oversize_drop)
  );

  // ASSIGN CHANNELS
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_channel
    dispatch_channel u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .hold(hold),
      .new_valid(desc_valid),
      .new_in_mask(desc_route[link]),
      .new_push(new_push[link]),
      .new_sid(desc_sid),
      .new_len(desc_len),
      .new_handle(desc_handle),
      .new_numbered(desc_numbered),
      .new_seq(desc_seq),
      .new_room(new_room[link]),
      .answer_valid(answer_valid[link]),
      .answer_kind(answer_kind),
      .answer_data(answer_data),
      .answer_take(answer_take[link]),
      .asg_valid(asg_valid[link]),
      .asg_kind(asg_kind[link]),
      .asg_data(asg_data[link]),
      .asg_credit(asg_credit[link]),
      .slot_done(slot_done[link])
    );
  end

endmodule
