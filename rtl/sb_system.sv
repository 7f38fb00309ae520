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
  output logic [NUM_LINKS-1:0] seq_gnt_discard,
  input  logic input_req_valid,
  input  logic [SID_W-1:0] input_req_sid,
  input  logic input_req_first,
  output logic input_gnt_valid,
  output logic input_gnt_ok,
  output logic [SEQ_W-1:0] input_gnt_seq,
  output logic input_gnt_discard,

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
  input  logic sess_query,
  input  logic [SID_W-1:0] sess_sid,
  input  logic [SEQ_W-1:0] sess_start,
  input  logic [10:0] sess_size,
  output logic sess_done,
  output logic sess_enabled,
  output logic sess_outstanding,

  input  logic [NUM_LINKS-1:0] report_start,

  // MPDUS NUMBERED OR DISCARDED
  output logic count_down_valid,
  output logic [SID_W-1:0] count_down_sid,
  output logic discard_event,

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

  // SWEEP AND SLOT PHASE
  logic [7:0] sweep_row;
  logic phase_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= !phase_odd;
      if (sweeping) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == 8'hFF) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  // CROSSBAR
  logic alloc_valid;
  logic [1:0] alloc_code;
  logic [1:0] alloc_bank;
  logic [7:0] alloc_row;
  logic [6:0] alloc_bit;
  logic alloc_accept;
  logic [NUM_BANKS-1:0] bank_valid;
  logic [NUM_BANKS-1:0][1:0] bank_code;
  logic [NUM_BANKS-1:0][7:0] bank_row;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] bank_mask;
  logic [NUM_BANKS-1:0][6:0] bank_bit;
  logic [NUM_LINKS-1:0] last_accept;
  logic [NUM_LINKS-1:0][SID_W-1:0] last_sid;
  logic set_accept;
  logic [SID_W-1:0] set_accept_sid;
  logic [2:0] ops_accepted;
  logic [2:0] banks_waiting;

  sb_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .sweeping(sweeping),
    .phase_odd(phase_odd),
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
    .alloc_valid(alloc_valid),
    .alloc_code(alloc_code),
    .alloc_bank(alloc_bank),
    .alloc_row(alloc_row),
    .alloc_bit(alloc_bit),
    .alloc_accept(alloc_accept),
    .bank_valid(bank_valid),
    .bank_code(bank_code),
    .bank_row(bank_row),
    .bank_mask(bank_mask),
    .bank_bit(bank_bit),
    .last_accept(last_accept),
    .last_sid(last_sid),
    .set_accept(set_accept),
    .set_accept_sid(set_accept_sid),
    .ops_accepted(ops_accepted),
    .banks_waiting(banks_waiting)
  );

  // BANKS
  logic [NUM_BANKS-1:0] walk_valid;
  logic [NUM_BANKS-1:0][7:0] walk_count;
  logic [NUM_BANKS-1:0] walk_end;
  logic walk_any;
  logic [7:0] walk_any_count;
  logic walk_any_end;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    sb_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .sweep(sweeping),
      .sweep_row(sweep_row),
      .op_valid(bank_valid[bank]),
      .op_code(bank_code[bank]),
      .op_row(bank_row[bank]),
      .op_mask(bank_mask[bank]),
      .op_bit(bank_bit[bank]),
      .walk_valid(walk_valid[bank]),
      .walk_count(walk_count[bank]),
      .walk_end(walk_end[bank])
    );
  end

  // Only one walk is in flight, so the results can be ORed
  always_comb begin
    walk_any = 1'b0;
    walk_any_count = '0;
    walk_any_end = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (walk_valid[bank]) begin
        walk_any = 1'b1;
        walk_any_count = walk_any_count | walk_count[bank];
        walk_any_end = walk_any_end | walk_end[bank];
      end
    end
  end

  // ALLOCATOR
  logic request_waiting;
  logic grant_event;
  logic grant_timed;
  logic [8:0] grant_latency;

  seq_alloc u_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .sweeping(sweeping),
    .sweep_row(sweep_row),
    .phase_odd(phase_odd),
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
    .sess_valid(sess_valid),
    .sess_enable(sess_enable),
    .sess_query(sess_query),
    .sess_sid(sess_sid),
    .sess_start(sess_start),
    .sess_size(sess_size),
    .sess_done(sess_done),
    .sess_enabled(sess_enabled),
    .sess_outstanding(sess_outstanding),
    .sb_op_valid(alloc_valid),
    .sb_op_code(alloc_code),
    .sb_op_bank(alloc_bank),
    .sb_op_row(alloc_row),
    .sb_op_bit(alloc_bit),
    .sb_op_accept(alloc_accept),
    .walk_valid(walk_any),
    .walk_count(walk_any_count),
    .walk_end(walk_any_end),
    .merged_valid(last_accept),
    .merged_sid(last_sid),
    .set_done_valid(set_accept),
    .set_done_sid(set_accept_sid),
    .count_down_valid(count_down_valid),
    .count_down_sid(count_down_sid),
    .discard_event(discard_event),
    .request_waiting(request_waiting),
    .grant_event(grant_event),
    .grant_timed(grant_timed),
    .grant_latency(grant_latency)
  );

  // REPORT RESOLUTION TIMES
  localparam int RESOLVE_W = 10;

  logic [NUM_LINKS-1:0] resolve_active;
  logic [NUM_LINKS-1:0][RESOLVE_W-1:0] resolve_timer;
  logic [NUM_LINKS-1:0][RESOLVE_W-1:0] resolve_done;
  logic [RESOLVE_W-1:0] resolve_longest;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_resolve
    always_ff @(posedge clk) begin
      if (!rst_n || sweeping) begin
        resolve_active[link] <= 1'b0;
        resolve_done[link] <= '0;
      end else begin
        resolve_done[link] <= (resolve_active[link] && last_accept[link]) ? resolve_timer[link] : '0;
        if (report_start[link]) begin
          resolve_active[link] <= 1'b1;
        end else if (last_accept[link]) begin
          resolve_active[link] <= 1'b0;
        end
      end
      // report_start is registered one cycle after the first beat was accepted, so the count starts at 2
      if (report_start[link]) begin
        resolve_timer[link] <= RESOLVE_W'(2);
      end else if (resolve_timer[link] != '1) begin
        resolve_timer[link] <= resolve_timer[link] + 1'b1;
      end
    end
  end

  always_comb begin
    resolve_longest = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (resolve_done[link] > resolve_longest) begin
        resolve_longest = resolve_done[link];
      end
    end
  end

  // PERFORMANCE COUNTERS
  logic [2:0] ops_accepted_q;
  logic [2:0] banks_waiting_q;
  logic request_waiting_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops_accepted_q <= '0;
      banks_waiting_q <= '0;
      request_waiting_q <= 1'b0;
    end else begin
      ops_accepted_q <= ops_accepted;
      banks_waiting_q <= banks_waiting;
      request_waiting_q <= request_waiting;
    end
  end

  sb_perf_counter #(.STEP_W(1)) u_count_grants (
    .clk(clk), .rst_n(rst_n), .clear(perf_clear), .step(grant_event), .value(perf_grants)
  );

  sb_perf_counter #(.STEP_W(1)) u_count_grant_busy (
    .clk(clk), .rst_n(rst_n), .clear(perf_clear), .step(request_waiting_q), .value(perf_grant_busy)
  );

  sb_perf_counter #(.STEP_W(3)) u_count_bank_ops (
    .clk(clk), .rst_n(rst_n), .clear(perf_clear), .step(ops_accepted_q), .value(perf_bank_ops)
  );

  sb_perf_counter #(.STEP_W(3)) u_count_bank_busy (
    .clk(clk), .rst_n(rst_n), .clear(perf_clear), .step(banks_waiting_q), .value(perf_bank_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || perf_clear) begin
      perf_grant_lat_max <= '0;
      perf_ba_resolve_max <= '0;
    end else begin
      if (grant_timed && (32'(grant_latency) > perf_grant_lat_max)) begin
        perf_grant_lat_max <= 32'(grant_latency);
      end
      if (32'(resolve_longest) > perf_ba_resolve_max) begin
        perf_ba_resolve_max <= 32'(resolve_longest);
      end
    end
  end

endmodule
