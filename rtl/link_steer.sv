// Session link masks, unnumbered counts and the choice of link for each new descriptor.
module link_steer import ampdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // MASK WRITE
  input  logic mask_write,
  input  logic [SID_W-1:0] mask_sid,
  input  logic [NUM_LINKS-1:0] mask_value,

  // MASK LOOKUPS
  input  logic [SID_W-1:0] check_sid,
  output logic [NUM_LINKS-1:0] check_mask,
  output logic check_unnumbered,                // MPDUs of check_sid without a number, steered
  input  logic [SID_W-1:0] intake_sid,
  output logic [NUM_LINKS-1:0] intake_mask,
  input  logic [SID_W-1:0] scan_sid,
  input  logic [$clog2(NUM_LINKS)-1:0] scan_link,
  output logic scan_include,
  output logic scan_disabled,

  // LINK STATE
  input  logic [NUM_LINKS-1:0][FREE_W-1:0] free_slots,
  input  logic [NUM_LINKS-1:0] slot_add,        // retry entry committed to the link
  input  logic [NUM_LINKS-1:0] slot_done,       // committed entry now counted in free_slots

  // DESCRIPTOR
  input  logic desc_present,                    // a head, answered or not
  input  logic desc_valid,                      // a head ready for steering
  input  logic desc_skip,                       // the head leaves without steering
  input  logic desc_numbered,
  input  logic [SID_W-1:0] desc_sid,
  input  logic [NUM_LINKS-1:0] desc_mask,
  input  logic [SID_W-1:0] lookup_sid,          // session of the head after it leaves, or of a new head
  output logic desc_take,
  output logic [NUM_LINKS-1:0] desc_route,      // links the head may go to
  input  logic [NUM_LINKS-1:0] new_room,
  output logic [NUM_LINKS-1:0] new_push,

  // MPDUS NUMBERED OR DISCARDED
  input  logic count_down_valid,
  input  logic [SID_W-1:0] count_down_sid,

  // SESSION STATUS
  input  logic [SID_W-1:0] status_sid,
  input  logic status_queued,                   // a descriptor of status_sid waits at the input
  output logic status_pending                   // MPDUs of the session without a number, or on their way
);

  localparam int FLIGHT_W = 6;
  localparam int FREE_EXT_W = FREE_W + 1;
  localparam int LINK_W = $clog2(NUM_LINKS);
  localparam int COUNT_W = FREE_W;               // 512 slots and the entries in flight

  logic [NUM_LINKS-1:0] masks [NUM_SESSIONS];
  logic [NUM_SESSIONS-1:0] active;
  logic [NUM_LINKS-1:0] mask_data;
  logic [NUM_LINKS-1:0][FREE_W-1:0] free_q;
  logic [NUM_LINKS-1:0][FLIGHT_W-1:0] flight_q;    // entries in flight, less a push of the last cycle
  logic [NUM_LINKS-1:0] pushed_q;
  logic [NUM_LINKS-1:0][FREE_EXT_W-1:0] headroom_q;   // free_q less flight_q, signed
  logic [NUM_LINKS-1:0] qualifies;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] first;     // first[i][j]: link i has at least the headroom of link j
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] beats;
  logic [NUM_LINKS-1:0] winner;
  logic [LINK_W-1:0] winner_link;
  logic fire;
  logic fire_unnumbered;
  logic pop;

  // MASK FLOPS
  // Each session's mask has a clock gate of its own, which also opens during reset because every mask
  // clears synchronously. The rows then share one data input and need no load selects.
  assign mask_data = rst_n ? mask_value : '0;

  for (genvar sid = 0; sid < NUM_SESSIONS; sid++) begin : g_mask
    logic row_clk;
    logic [NUM_LINKS-1:0] row;

    clock_gate u_gate (
      .clk(clk),
      .enable((mask_write && mask_sid == SID_W'(sid)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= mask_data;
    end

    assign masks[sid] = row;
    assign active[sid] = |row;
  end

  // MASK LOOKUPS
  // A descriptor is checked at least one cycle after the port took it, so a mask written in the cycle of
  // that transfer already applies and no forward is needed.
  assign check_mask = masks[check_sid];
  assign intake_mask = masks[intake_sid];

  always_comb begin
    logic [NUM_SESSIONS-1:0] column;
    for (int sid = 0; sid < NUM_SESSIONS; sid++) begin
      column[sid] = masks[sid][scan_link];
    end
    scan_include = column[scan_sid];
  end

  assign scan_disabled = !active[scan_sid];

  // UNNUMBERED COUNTS
  // A session whose count is not zero goes to its home link alone. Every row has one clock gate and takes
  // either the shared increment value or the shared decrement value. An increment is written one cycle
  // after its steering decision and carries the whole new count, so the row write needs no read of its own.
  logic [COUNT_W-1:0] unnumbered [NUM_SESSIONS];
  logic [NUM_SESSIONS-1:0] counted;
  logic [LINK_W-1:0] home [NUM_SESSIONS];
  logic up_valid;
  logic [SID_W-1:0] up_sid;
  logic [LINK_W-1:0] up_link;
  logic [COUNT_W-1:0] up_count;                  // the session's count after the steering decision
  logic [COUNT_W-1:0] up_data;
  logic [SID_W-1:0] down_sid;
  logic [COUNT_W-1:0] down_count;
  logic [COUNT_W-1:0] down_data;
  logic [LINK_W-1:0] home_data;
  logic [COUNT_W-1:0] head_count;                // count of the head's session, all events included
  logic head_restrict;
  logic [LINK_W-1:0] head_home;

  // The status lookup borrows the decrement path's read in cycles without a grant.
  assign up_data = up_count - COUNT_W'(count_down_valid && count_down_sid == up_sid);
  assign down_sid = count_down_valid ? count_down_sid : status_sid;
  assign down_count = unnumbered[down_sid];
  assign down_data = rst_n ? (down_count - 1'b1) : '0;
  assign home_data = rst_n ? up_link : '0;

  for (genvar sid = 0; sid < NUM_SESSIONS; sid++) begin : g_count
    logic row_clk;
    logic home_clk;
    logic up_hit;
    logic down_hit;
    logic [COUNT_W-1:0] row;
    logic [LINK_W-1:0] row_home;

    assign up_hit = up_valid && up_sid == SID_W'(sid);
    assign down_hit = count_down_valid && count_down_sid == SID_W'(sid);

    clock_gate u_count_gate (
      .clk(clk),
      .enable(up_hit || down_hit || !rst_n),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    clock_gate u_home_gate (
      .clk(clk),
      .enable(up_hit || !rst_n),
      .test_enable(test_enable),
      .gated_clk(home_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= up_hit ? up_data : down_data;
    end

    always_ff @(posedge home_clk) begin
      row_home <= home_data;
    end

    assign unnumbered[sid] = row;
    assign counted[sid] = |row;
    assign home[sid] = row_home;
  end

  // The increment still on its way to its row is forwarded to the input's check.
  assign check_unnumbered = counted[check_sid] || (up_valid && up_sid == check_sid);

  // HEAD LOOKUP
  // The head's count and home are flops, so the steering loop sees no array read. The lookup is made for
  // the entry that becomes the head, with the increment not yet written and this cycle's events forwarded.
  // The steering decision only selects among values formed without it.
  logic up_hits_lookup;
  logic [COUNT_W-1:0] lookup_count;
  logic [LINK_W-1:0] lookup_home;
  logic [COUNT_W-1:0] moved_count;
  logic [COUNT_W-1:0] stay_count;
  logic same_session;
  logic [COUNT_W-1:0] head_count_next;
  logic [LINK_W-1:0] head_home_next;
  logic head_restrict_next;

  assign up_hits_lookup = up_valid && up_sid == lookup_sid;
  assign lookup_count = up_hits_lookup ? up_count : unnumbered[lookup_sid];
  assign lookup_home = up_hits_lookup ? up_link : home[lookup_sid];
  assign moved_count = lookup_count - COUNT_W'(count_down_valid && count_down_sid == lookup_sid);
  assign stay_count = head_count - COUNT_W'(count_down_valid && count_down_sid == desc_sid);
  assign same_session = lookup_sid == desc_sid;

  // Only a descriptor that leaves without a number is counted. A numbered one, or one discarded at the
  // input, leaves the count of the next head of the same session as it was.
  always_comb begin
    head_count_next = stay_count;
    head_home_next = head_home;
    head_restrict_next = stay_count != '0;
    if (fire_unnumbered && same_session) begin
      head_count_next = stay_count + 1'b1;
      head_home_next = winner_link;
      head_restrict_next = 1'b1;
    end else if ((pop && !same_session) || !desc_present) begin
      head_count_next = moved_count;
      head_home_next = lookup_home;
      head_restrict_next = moved_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      head_count <= '0;
      head_restrict <= 1'b0;
      head_home <= '0;
    end else begin
      up_valid <= fire_unnumbered;
      head_count <= head_count_next;
      head_restrict <= head_restrict_next;
      head_home <= head_home_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fire_unnumbered) begin
      up_sid <= desc_sid;
      up_link <= winner_link;
      up_count <= stay_count + 1'b1;
    end
  end

  // A numbered descriptor may go to any link of its session.
  assign desc_route = (head_restrict && !desc_numbered) ? (NUM_LINKS'(1) << head_home) : desc_mask;

  // SESSION STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else if (!count_down_valid) begin
      status_pending <= (down_count != '0) || (up_valid && up_sid == status_sid) || status_queued;
    end
  end

  // LINK CHOICE
  // headroom_q leaves out the pushes of the last cycle, which pushed_q holds, so a push never reaches the
  // comparators in the cycle that made it. At most one link is one lower than its headroom_q.
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      logic [FREE_W-1:0] threshold;
      threshold = pushed_q[link] ? FREE_W'(ADMIT_FREE_SLOTS + 1) : FREE_W'(ADMIT_FREE_SLOTS);
      qualifies[link] = desc_route[link] & ~headroom_q[link][FREE_W] &
                        (headroom_q[link][FREE_W-1:0] > threshold);
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int other = 0; other < NUM_LINKS; other++) begin
        logic [FREE_W:0] difference;
        logic at_least;
        logic more;
        logic at_least_less_one;
        difference = {1'b0, headroom_q[link][FREE_W-1:0]} - {1'b0, headroom_q[other][FREE_W-1:0]};
        at_least = ~difference[FREE_W];
        more = at_least & (difference != '0);
        at_least_less_one = at_least | (&difference);
        if (pushed_q[link]) begin
          first[link][other] = more;
        end else if (pushed_q[other]) begin
          first[link][other] = at_least_less_one;
        end else begin
          first[link][other] = at_least;
        end
      end
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int other = 0; other < NUM_LINKS; other++) begin
        if (other == link) begin
          beats[link][other] = 1'b1;
        end else if (other > link) begin
          beats[link][other] = ~qualifies[other] | first[link][other];
        end else begin
          beats[link][other] = ~qualifies[other] | ~first[other][link];
        end
      end
      winner[link] = qualifies[link] & (&beats[link]);
    end
    winner_link = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (winner[link]) begin
        winner_link = LINK_W'(link);
      end
    end
  end

  // The descriptor waits for its link when that link's channel is busy, rather than moving to another.
  assign fire = desc_valid & (|(winner & new_room));
  assign fire_unnumbered = fire & ~desc_numbered;
  assign pop = fire | desc_skip;
  assign desc_take = fire;
  assign new_push = fire ? winner : '0;

`ifndef SYNTHESIS
  // Checked only once a reset has been seen, since the flops start from any state
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A numbered descriptor never passes an earlier one of its session that is still without a number
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && fire && desc_numbered) begin
      assert (head_count == '0)
        else $error("numbered descriptor of session %0d steered while %0d of its MPDUs have no number",
                    desc_sid, head_count);
    end
  end
`endif

  // ENTRIES IN FLIGHT
  // A push reaches flight_q and headroom_q one cycle late through pushed_q, so their adders see only flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      flight_q <= '0;
      pushed_q <= '0;
      headroom_q <= '0;
    end else begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        logic [FLIGHT_W-1:0] base;
        base = flight_q[link] + FLIGHT_W'(pushed_q[link]) + FLIGHT_W'(slot_add[link]) - FLIGHT_W'(slot_done[link]);
        free_q[link] <= free_slots[link];
        flight_q[link] <= base;
        headroom_q[link] <= {1'b0, free_q[link]} - FREE_EXT_W'(base);
      end
      pushed_q <= new_push;
    end
  end

endmodule
