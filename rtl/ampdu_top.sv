// Multi-link A-MPDU transmit engine: four link partitions and the units that they share.
module ampdu_top
  import ampdu_pkg::*;
(
  // CLOCKS, RESETS AND TEST, WEST EDGE
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic scan_en,
  input  logic test_mode,

  // APB, WEST EDGE
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  // QUEUE MANAGER, SOUTH EDGE
  input  logic qm_desc_valid,
  output logic qm_desc_ready,
  input  logic [127:0] qm_desc_data,

  // LINK 0, SOUTH EDGE
  output logic mpdu0_valid,
  input  logic mpdu0_ready,
  output logic [127:0] mpdu0_data,
  input  logic ba0_valid,
  output logic ba0_ready,
  input  logic ba0_last,
  input  logic [63:0] ba0_data,

  // LINK 1, SOUTH EDGE
  output logic mpdu1_valid,
  input  logic mpdu1_ready,
  output logic [127:0] mpdu1_data,
  input  logic ba1_valid,
  output logic ba1_ready,
  input  logic ba1_last,
  input  logic [63:0] ba1_data,

  // LINK 2, SOUTH EDGE
  output logic mpdu2_valid,
  input  logic mpdu2_ready,
  output logic [127:0] mpdu2_data,
  input  logic ba2_valid,
  output logic ba2_ready,
  input  logic ba2_last,
  input  logic [63:0] ba2_data,

  // LINK 3, SOUTH EDGE
  output logic mpdu3_valid,
  input  logic mpdu3_ready,
  output logic [127:0] mpdu3_data,
  input  logic ba3_valid,
  output logic ba3_ready,
  input  logic ba3_last,
  input  logic [63:0] ba3_data,

  // SCAN, NORTH EDGE
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // LINK CHANNELS
  logic [NUM_LINKS-1:0] asg_valid;
  logic [NUM_LINKS-1:0][1:0] asg_kind;
  logic [NUM_LINKS-1:0][63:0] asg_data;
  logic [NUM_LINKS-1:0] asg_credit;
  logic [NUM_LINKS-1:0][FREE_W-1:0] free_slots;
  logic [NUM_LINKS-1:0] seq_req_valid;
  logic [NUM_LINKS-1:0][SID_W-1:0] seq_req_sid;
  logic [NUM_LINKS-1:0] seq_req_first;
  logic [NUM_LINKS-1:0] seq_gnt_valid;
  logic [NUM_LINKS-1:0] seq_gnt_ok;
  logic [NUM_LINKS-1:0][SEQ_W-1:0] seq_gnt_seq;
  logic [NUM_LINKS-1:0] seq_gnt_discard;
  logic input_req_valid;
  logic [SID_W-1:0] input_req_sid;
  logic input_req_first;
  logic input_gnt_valid;
  logic input_gnt_ok;
  logic [SEQ_W-1:0] input_gnt_seq;
  logic input_gnt_discard;
  logic [NUM_LINKS-1:0] sb_valid;
  logic [NUM_LINKS-1:0][SID_W-1:0] sb_sid;
  logic [NUM_LINKS-1:0][2:0] sb_row;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0] sb_mask;
  logic [NUM_LINKS-1:0] sb_last;
  logic [NUM_LINKS-1:0] sb_credit;
  logic [NUM_LINKS-1:0] rty_valid;
  logic [NUM_LINKS-1:0][63:0] rty_data;
  logic [NUM_LINKS-1:0] rty_over;
  logic [NUM_LINKS-1:0] rty_credit;
  logic [NUM_LINKS-1:0] pull_valid;
  logic [NUM_LINKS-1:0] cfg_valid;
  logic [NUM_LINKS-1:0] cfg_write;
  logic [NUM_LINKS-1:0][7:0] cfg_addr;
  logic [NUM_LINKS-1:0][31:0] cfg_wdata;
  logic [NUM_LINKS-1:0] cfg_rvalid;
  logic [NUM_LINKS-1:0][31:0] cfg_rdata;
  logic [NUM_LINKS-1:0] ba_valid;
  logic [NUM_LINKS-1:0] ba_ready;
  logic [NUM_LINKS-1:0] ba_last;

  // RESETS AND HOLDS
  logic core_rst_n;
  logic core_rst_pclk_n;
  logic apb_rst_n;
  logic apb_rst_clk_n;
  logic sb_rst_n;
  logic dispatch_rst_n;
  logic regs_rst_n;
  logic [NUM_LINKS-1:0] link_rst_n;
  logic dispatch_hold;
  logic core_busy;

  // REGISTER CROSSING
  logic req_toggle;
  logic [11:0] req_addr;
  logic req_write;
  logic [31:0] req_wdata;
  logic [SEQ_W-1:0] req_sess_start;
  logic [10:0] req_sess_size;
  logic [NUM_LINKS-1:0] req_sess_links;
  logic ack_toggle;
  logic [31:0] ack_rdata;
  logic ack_error;
  logic core_reset;
  logic [3:0] event_toggle;
  logic [3:0] event_seen;

  // SHARED UNIT CONTROLS
  logic sweeping;
  logic [NUM_LINKS-1:0] report_start;
  logic set_valid;
  logic set_ready;
  logic [SID_W-1:0] set_sid;
  logic [SEQ_W-1:0] set_seq;
  logic sess_valid;
  logic sess_enable;
  logic sess_query;
  logic [SID_W-1:0] sess_sid;
  logic [SEQ_W-1:0] sess_start;
  logic [10:0] sess_size;
  logic sess_done;
  logic sess_enabled;
  logic sess_outstanding;
  logic sess_pending;
  logic mask_write;
  logic [SID_W-1:0] mask_sid;
  logic [NUM_LINKS-1:0] mask_value;
  logic [RETRY_W-1:0] retry_limit;
  logic desc_drop;
  logic discard_event;
  logic retry_drop;
  logic oversize_drop;
  logic count_down_valid;
  logic [SID_W-1:0] count_down_sid;
  logic perf_clear;
  logic [31:0] perf_grants;
  logic [31:0] perf_grant_busy;
  logic [31:0] perf_grant_lat_max;
  logic [31:0] perf_bank_ops;
  logic [31:0] perf_bank_busy;
  logic [31:0] perf_ba_resolve_max;

  // RESET SYNCHRONIZERS
  reset_sync u_reset_sync (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .core_rst_n(core_rst_n),
    .core_rst_pclk_n(core_rst_pclk_n),
    .apb_rst_n(apb_rst_n),
    .apb_rst_clk_n(apb_rst_clk_n)
  );

  // The links stay in reset until the sweep has ended, which holds their
  // mpdu valids and ba readies low for as long as the banks are cleared.
  reset_hold u_reset_hold (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .sweeping(sweeping),
    .sb_rst_n(sb_rst_n),
    .dispatch_rst_n(dispatch_rst_n),
    .regs_rst_n(regs_rst_n),
    .link_rst_n(link_rst_n),
    .dispatch_hold(dispatch_hold),
    .core_busy(core_busy)
  );

  // REGISTERS
  // apb_pstrb is ignored because every write is a whole word, and apb_penable
  // is not needed because the slave answers in the cycle after psel.
  apb_regs u_apb_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .core_rst_n(core_rst_pclk_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq(irq),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .req_sess_start(req_sess_start),
    .req_sess_size(req_sess_size),
    .req_sess_links(req_sess_links),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_busy(core_busy),
    .core_reset(core_reset),
    .event_toggle(event_toggle),
    .event_seen(event_seen)
  );

  core_regs u_core_regs (
    .clk(clk),
    .rst_n(regs_rst_n),
    .busy(core_busy),
    .apb_rst_n(apb_rst_clk_n),
    .req_toggle(req_toggle),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .req_sess_start(req_sess_start),
    .req_sess_size(req_sess_size),
    .req_sess_links(req_sess_links),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_reset(core_reset),
    .event_seen(event_seen),
    .event_toggle(event_toggle),
    .sess_valid(sess_valid),
    .sess_enable(sess_enable),
    .sess_query(sess_query),
    .sess_sid(sess_sid),
    .sess_start(sess_start),
    .sess_size(sess_size),
    .sess_done(sess_done),
    .sess_enabled(sess_enabled),
    .sess_outstanding(sess_outstanding),
    .sess_pending(sess_pending),
    .mask_write(mask_write),
    .mask_sid(mask_sid),
    .mask_value(mask_value),
    .retry_limit(retry_limit),
    .desc_drop(desc_drop),
    .discard(discard_event),
    .retry_drop(retry_drop),
    .oversize_drop(oversize_drop),
    .perf_clear(perf_clear),
    .perf_grants(perf_grants),
    .perf_grant_busy(perf_grant_busy),
    .perf_grant_lat_max(perf_grant_lat_max),
    .perf_bank_ops(perf_bank_ops),
    .perf_bank_busy(perf_bank_busy),
    .perf_ba_resolve_max(perf_ba_resolve_max),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

  // SHARED UNITS
  top_report_start u_report_start (
    .clk(clk),
    .rst_n(sb_rst_n),
    .ba_valid(ba_valid),
    .ba_ready(ba_ready),
    .ba_last(ba_last),
    .report_start(report_start)
  );

  sb_system u_sb (
    .clk(clk),
    .rst_n(sb_rst_n),
    .test_enable(scan_en),
    .seq_req_valid(seq_req_valid),
    .seq_req_sid(seq_req_sid),
    .seq_req_first(seq_req_first),
    .seq_gnt_valid(seq_gnt_valid),
    .seq_gnt_ok(seq_gnt_ok),
    .seq_gnt_seq(seq_gnt_seq),
    .seq_gnt_discard(seq_gnt_discard),
    .input_req_valid(input_req_valid),
    .input_req_sid(input_req_sid),
    .input_req_first(input_req_first),
    .input_gnt_valid(input_gnt_valid),
    .input_gnt_ok(input_gnt_ok),
    .input_gnt_seq(input_gnt_seq),
    .input_gnt_discard(input_gnt_discard),
    .sb_valid(sb_valid),
    .sb_sid(sb_sid),
    .sb_row(sb_row),
    .sb_mask(sb_mask),
    .sb_last(sb_last),
    .sb_credit(sb_credit),
    .set_valid(set_valid),
    .set_ready(set_ready),
    .set_sid(set_sid),
    .set_seq(set_seq),
    .sess_valid(sess_valid),
    .sess_enable(sess_enable),
    .sess_query(sess_query),
    .sess_sid(sess_sid),
    .sess_start(sess_start),
    .sess_size(sess_size),
    .sess_done(sess_done),
    .sess_enabled(sess_enabled),
    .sess_outstanding(sess_outstanding),
    .report_start(report_start),
    .count_down_valid(count_down_valid),
    .count_down_sid(count_down_sid),
    .discard_event(discard_event),
    .sweeping(sweeping),
    .perf_clear(perf_clear),
    .perf_grants(perf_grants),
    .perf_grant_busy(perf_grant_busy),
    .perf_grant_lat_max(perf_grant_lat_max),
    .perf_bank_ops(perf_bank_ops),
    .perf_bank_busy(perf_bank_busy),
    .perf_ba_resolve_max(perf_ba_resolve_max)
  );

  top_dispatch u_dispatch (
    .clk(clk),
    .rst_n(dispatch_rst_n),
    .test_enable(scan_en),
    .hold(dispatch_hold),
    .qm_desc_valid(qm_desc_valid),
    .qm_desc_ready(qm_desc_ready),
    .qm_desc_data(qm_desc_data),
    .asg_valid(asg_valid),
    .asg_kind(asg_kind),
    .asg_data(asg_data),
    .asg_credit(asg_credit),
    .free_slots(free_slots),
    .rty_valid(rty_valid),
    .rty_data(rty_data),
    .rty_over(rty_over),
    .rty_credit(rty_credit),
    .pull_valid(pull_valid),
    .input_req_valid(input_req_valid),
    .input_req_sid(input_req_sid),
    .input_req_first(input_req_first),
    .input_gnt_valid(input_gnt_valid),
    .input_gnt_ok(input_gnt_ok),
    .input_gnt_seq(input_gnt_seq),
    .input_gnt_discard(input_gnt_discard),
    .set_valid(set_valid),
    .set_ready(set_ready),
    .set_sid(set_sid),
    .set_seq(set_seq),
    .mask_write(mask_write),
    .mask_sid(mask_sid),
    .mask_value(mask_value),
    .retry_limit(retry_limit),
    .count_down_valid(count_down_valid),
    .count_down_sid(count_down_sid),
    .status_sid(sess_sid),
    .status_pending(sess_pending),
    .desc_drop(desc_drop),
    .retry_drop(retry_drop),
    .oversize_drop(oversize_drop)
  );

  // LINK PARTITIONS
  ampdu_link u_link0 (
    .clk(clk),
    .rst_n(link_rst_n[0]),
    .mpdu_valid(mpdu0_valid),
    .mpdu_ready(mpdu0_ready),
    .mpdu_data(mpdu0_data),
    .ba_valid(ba0_valid),
    .ba_ready(ba0_ready),
    .ba_last(ba0_last),
    .ba_data(ba0_data),
    .asg_valid(asg_valid[0]),
    .asg_kind(asg_kind[0]),
    .asg_data(asg_data[0]),
    .asg_credit(asg_credit[0]),
    .free_slots(free_slots[0]),
    .seq_req_valid(seq_req_valid[0]),
    .seq_req_sid(seq_req_sid[0]),
    .seq_req_first(seq_req_first[0]),
    .seq_gnt_valid(seq_gnt_valid[0]),
    .seq_gnt_ok(seq_gnt_ok[0]),
    .seq_gnt_seq(seq_gnt_seq[0]),
    .seq_gnt_discard(seq_gnt_discard[0]),
    .sb_valid(sb_valid[0]),
    .sb_sid(sb_sid[0]),
    .sb_row(sb_row[0]),
    .sb_mask(sb_mask[0]),
    .sb_last(sb_last[0]),
    .sb_credit(sb_credit[0]),
    .rty_valid(rty_valid[0]),
    .rty_data(rty_data[0]),
    .rty_over(rty_over[0]),
    .rty_credit(rty_credit[0]),
    .pull_valid(pull_valid[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  ampdu_link u_link1 (
    .clk(clk),
    .rst_n(link_rst_n[1]),
    .mpdu_valid(mpdu1_valid),
    .mpdu_ready(mpdu1_ready),
    .mpdu_data(mpdu1_data),
    .ba_valid(ba1_valid),
    .ba_ready(ba1_ready),
    .ba_last(ba1_last),
    .ba_data(ba1_data),
    .asg_valid(asg_valid[1]),
    .asg_kind(asg_kind[1]),
    .asg_data(asg_data[1]),
    .asg_credit(asg_credit[1]),
    .free_slots(free_slots[1]),
    .seq_req_valid(seq_req_valid[1]),
    .seq_req_sid(seq_req_sid[1]),
    .seq_req_first(seq_req_first[1]),
    .seq_gnt_valid(seq_gnt_valid[1]),
    .seq_gnt_ok(seq_gnt_ok[1]),
    .seq_gnt_seq(seq_gnt_seq[1]),
    .seq_gnt_discard(seq_gnt_discard[1]),
    .sb_valid(sb_valid[1]),
    .sb_sid(sb_sid[1]),
    .sb_row(sb_row[1]),
    .sb_mask(sb_mask[1]),
    .sb_last(sb_last[1]),
    .sb_credit(sb_credit[1]),
    .rty_valid(rty_valid[1]),
    .rty_data(rty_data[1]),
    .rty_over(rty_over[1]),
    .rty_credit(rty_credit[1]),
    .pull_valid(pull_valid[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  ampdu_link u_link2 (
    .clk(clk),
    .rst_n(link_rst_n[2]),
    .mpdu_valid(mpdu2_valid),
    .mpdu_ready(mpdu2_ready),
    .mpdu_data(mpdu2_data),
    .ba_valid(ba2_valid),
    .ba_ready(ba2_ready),
    .ba_last(ba2_last),
    .ba_data(ba2_data),
    .asg_valid(asg_valid[2]),
    .asg_kind(asg_kind[2]),
    .asg_data(asg_data[2]),
    .asg_credit(asg_credit[2]),
    .free_slots(free_slots[2]),
    .seq_req_valid(seq_req_valid[2]),
    .seq_req_sid(seq_req_sid[2]),
    .seq_req_first(seq_req_first[2]),
    .seq_gnt_valid(seq_gnt_valid[2]),
    .seq_gnt_ok(seq_gnt_ok[2]),
    .seq_gnt_seq(seq_gnt_seq[2]),
    .seq_gnt_discard(seq_gnt_discard[2]),
    .sb_valid(sb_valid[2]),
    .sb_sid(sb_sid[2]),
    .sb_row(sb_row[2]),
    .sb_mask(sb_mask[2]),
    .sb_last(sb_last[2]),
    .sb_credit(sb_credit[2]),
    .rty_valid(rty_valid[2]),
    .rty_data(rty_data[2]),
    .rty_over(rty_over[2]),
    .rty_credit(rty_credit[2]),
    .pull_valid(pull_valid[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  ampdu_link u_link3 (
    .clk(clk),
    .rst_n(link_rst_n[3]),
    .mpdu_valid(mpdu3_valid),
    .mpdu_ready(mpdu3_ready),
    .mpdu_data(mpdu3_data),
    .ba_valid(ba3_valid),
    .ba_ready(ba3_ready),
    .ba_last(ba3_last),
    .ba_data(ba3_data),
    .asg_valid(asg_valid[3]),
    .asg_kind(asg_kind[3]),
    .asg_data(asg_data[3]),
    .asg_credit(asg_credit[3]),
    .free_slots(free_slots[3]),
    .seq_req_valid(seq_req_valid[3]),
    .seq_req_sid(seq_req_sid[3]),
    .seq_req_first(seq_req_first[3]),
    .seq_gnt_valid(seq_gnt_valid[3]),
    .seq_gnt_ok(seq_gnt_ok[3]),
    .seq_gnt_seq(seq_gnt_seq[3]),
    .seq_gnt_discard(seq_gnt_discard[3]),
    .sb_valid(sb_valid[3]),
    .sb_sid(sb_sid[3]),
    .sb_row(sb_row[3]),
    .sb_mask(sb_mask[3]),
    .sb_last(sb_last[3]),
    .sb_credit(sb_credit[3]),
    .rty_valid(rty_valid[3]),
    .rty_data(rty_data[3]),
    .rty_over(rty_over[3]),
    .rty_credit(rty_credit[3]),
    .pull_valid(pull_valid[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // REPORT BEATS SEEN AT THE PORTS
  assign ba_valid = {ba3_valid, ba2_valid, ba1_valid, ba0_valid};
  assign ba_ready = {ba3_ready, ba2_ready, ba1_ready, ba0_ready};
  assign ba_last = {ba3_last, ba2_last, ba1_last, ba0_last};

  // SCAN
  // The top's own chains are stitched after the floorplan, so their outputs
  // are tied low here and scan_in[19:16] is left open.
  assign scan_out[19:16] = '0;

  // UNUSED INPUTS
  logic unused_inputs;
  assign unused_inputs = ^{apb_penable, apb_pstrb, scan_in[19:16]};

endmodule
