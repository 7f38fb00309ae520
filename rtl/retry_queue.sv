// Retry queue: failed MPDUs of every link in age order, drops at the limits and the answers to pulls.
module retry_queue import ampdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic hold,

  // RETURNED ENTRIES AND PULLS
  input  logic [NUM_LINKS-1:0] rty_valid,
  input  logic [NUM_LINKS-1:0][63:0] rty_data,
  input  logic [NUM_LINKS-1:0] rty_over,
  output logic [NUM_LINKS-1:0] rty_credit,
  input  logic [NUM_LINKS-1:0] pull_valid,

  // LINK ROOM
  input  logic [NUM_LINKS-1:0][FREE_W-1:0] free_slots,
  input  logic [NUM_LINKS-1:0] new_push,
  input  logic [NUM_LINKS-1:0] slot_done,

  // SESSION MASK LOOKUPS
  output logic [SID_W-1:0] intake_sid,
  input  logic [NUM_LINKS-1:0] intake_mask,
  output logic [SID_W-1:0] scan_sid,
  output logic [$clog2(NUM_LINKS)-1:0] scan_link,
  input  logic scan_include,                   // scan_link is in the mask of scan_sid
  input  logic scan_disabled,                  // the mask of scan_sid is empty
  input  logic [RETRY_W-1:0] retry_limit,

  // SET TO THE SCOREBOARD
  output logic set_valid,
  input  logic set_ready,
  output logic [SID_W-1:0] set_sid,
  output logic [SEQ_W-1:0] set_seq,

  // PULL ANSWERS
  output logic [NUM_LINKS-1:0] answer_valid,
  output logic [1:0] answer_kind,
  output logic [63:0] answer_data,
  input  logic [NUM_LINKS-1:0] answer_take,
  output logic [NUM_LINKS-1:0] slot_add,       // a retry entry handed to the link, one cycle later

  // EVENTS
  output logic retry_drop,
  output logic oversize_drop
);

  localparam int DEPTH = 256;
  localparam int POS_W = 8;
  localparam int ANSWER_DEPTH = 2;
  localparam int LINK_W = $clog2(NUM_LINKS);
  localparam int HANDED_W = $clog2(MAX_AMPDU_MPDUS + 1);
  localparam int PLACES_W = POS_W + 2;
  localparam int FLIGHT_W = 6;
  localparam int HELD_ROOM = ADMIT_FREE_SLOTS + 8;   // places held and headroom together, with margin for lags
  localparam int ROOMY = HELD_ROOM + 8;              // headroom above which a hand-out keeps no place

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_WAIT,
    SERVE_SCAN
  } serve_state_t;

  typedef struct packed {
    logic [LINK_W-1:0] link;
    logic [1:0] kind;
    logic [63:0] data;
  } answer_t;

  // RECEIVE BUFFERS
  logic [NUM_LINKS-1:0] buffer_ready;
  logic [NUM_LINKS-1:0][2:0] buffer_count;
  logic [NUM_LINKS-1:0][63:0] buffer_data;
  logic [NUM_LINKS-1:0] buffer_over;
  logic [NUM_LINKS-1:0] pop;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_receive
    retry_receive u_receive (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .rty_valid(rty_valid[link]),
      .rty_data(rty_data[link]),
      .rty_over(rty_over[link]),
      .rty_credit(rty_credit[link]),
      .pop(pop[link]),
      .not_empty(buffer_ready[link]),
      .count(buffer_count[link]),
      .head_data(buffer_data[link]),
      .head_over(buffer_over[link])
    );
  end

  // QUEUE STATE
  logic [POS_W:0] head;
  logic [POS_W:0] tail;
  logic [POS_W:0] occupied;
  logic [DEPTH-1:0] entry_valid;
  logic head_blocked;
  logic head_step;
  logic head_advance;

  // PLACES HELD FOR LINKS
  logic [PLACES_W-1:0] places;                   // stored, in the stages, not yet passed by the head, and held
  logic [NUM_LINKS-1:0][POS_W:0] held;           // places kept for the entries that each link may still return
  logic [NUM_LINKS-1:0] held_use;
  logic [NUM_LINKS-1:0] held_any;                 // held is not zero
  logic [NUM_LINKS-1:0] held_spare;
  logic [NUM_LINKS-1:0] release_last;
  logic [NUM_LINKS-1:0] release_select;
  logic release_any;
  logic fresh_room;                              // places below 256
  logic over_full;                               // places above 256
  logic pop_held;
  logic pop_fresh;
  logic [PLACES_W-1:0] places_base;
  logic head_advance_q;
  logic stage2_drop_q;

  // LINK ROOM
  logic [NUM_LINKS-1:0][FREE_W-1:0] free_q;
  logic [NUM_LINKS-1:0][FLIGHT_W-1:0] flight_q;
  logic [NUM_LINKS-1:0] pushed_q;
  logic [NUM_LINKS-1:0][FREE_W:0] headroom_q;
  logic [HANDED_W-1:0] hand_limit;
  logic front_clear;                             // every place the scan passed is free or handed out
  logic roomy;                                   // the served link has room to spare, see ROOMY
  logic [NUM_LINKS-1:0] hand_keep;               // slot_add of a hand-out that keeps a place

  // INTAKE STAGES
  logic [NUM_LINKS-1:0] intake_request;
  logic [LINK_W-1:0] round_robin;
  logic [LINK_W-1:0] pop_link;
  logic pop_any;
  logic pop_enable;
  logic intake_free;
  logic stage1_valid;
  logic [LINK_W-1:0] stage1_link;
  logic stage1_over;
  slot_entry_t stage1_entry;
  slot_entry_t stage1_updated;
  logic [NUM_LINKS-1:0] stage1_eligible;
  logic stage1_limit;
  logic stage2_valid;
  logic stage2_store;
  logic stage2_limit;
  logic stage2_disabled;
  logic stage2_drop;
  slot_entry_t stage2_entry;
  logic stage2_done;
  logic stage2_free;
  logic stage2_load;
  logic stage1_clk;
  logic stage2_clk;

  // SRAM PORT
  logic write_want;
  logic read_want;
  logic write_grant;
  logic read_grant;
  logic read_slot;
  logic [63:0] read_data;
  logic sram_enable;
  logic [POS_W-1:0] sram_address;

  // PULLS
  logic [NUM_LINKS-1:0] pull_q;
  logic [NUM_LINKS-1:0] pending;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] ahead;    // ahead[j][k]: the pull of link j came before that of link k
  logic [NUM_LINKS-1:0] arrival;
  logic [NUM_LINKS-1:0] stays;
  logic [NUM_LINKS-1:0] oldest;
  logic [LINK_W-1:0] oldest_link;
  logic [NUM_LINKS-1:0] pull_done;
  serve_state_t state;
  logic [LINK_W-1:0] serve_link;
  logic [NUM_LINKS-1:0][2:0] ahead_count;       // entries received before the pull, still to take in
  logic drained;

  // SCAN
  logic [POS_W:0] scan_position;
  logic [POS_W:0] scan_end;
  logic scan_at_end;
  logic scan_valid;
  logic scan_advance;
  logic read_pending;
  logic [POS_W-1:0] read_pending_position;
  logic session_known;
  logic [SID_W-1:0] session;
  logic [HANDED_W-1:0] handed;
  logic scan_stop;
  logic match;
  logic hand_out;
  logic scan_finish;
  logic [SID_W-1:0] read_sid;
  logic [NUM_LINKS-1:0] read_exclude;
  logic scan_drop;
  logic [1:0] scan_set_count;
  logic [1:0][SID_W+SEQ_W-1:0] scan_set_entry;   // [0] is the oldest
  logic scan_set_valid;
  logic scan_set_move;

  // ANSWER BUFFER
  answer_t answer_head;
  answer_t answer_next;
  logic answer_head_valid;
  logic answer_next_valid;
  logic [1:0] answer_count;
  logic answer_push;
  answer_t answer_in;
  logic answer_pop;
  logic answer_head_load;
  logic answer_head_clk;
  logic answer_next_clk;

  logic retry_drop_q;
  logic oversize_drop_q;

  // POSITION DECODE
  function automatic logic [DEPTH-1:0] decode_position(input logic [POS_W-1:0] position);
    logic [15:0] high;
    logic [15:0] low;
    for (int i = 0; i < 16; i++) begin
      high[i] = (position[7:4] == 4'(i));
      low[i] = (position[3:0] == 4'(i));
    end
    for (int i = 0; i < DEPTH; i++) begin
      decode_position[i] = high[i / 16] & low[i % 16];
    end
  endfunction

  // INTAKE ARBITRATION
  // While a pull waits, only entries received before it are taken in, so that the pull sees all of them.
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      intake_request[link] = buffer_ready[link] & ((state != SERVE_WAIT) | (ahead_count[link] != '0)) &
                             (held_use[link] | fresh_room);
    end
    pop_any = 1'b0;
    pop_link = round_robin;
    for (int offset = NUM_LINKS - 1; offset >= 0; offset--) begin
      if (intake_request[LINK_W'(round_robin + LINK_W'(offset))]) begin
        pop_any = 1'b1;
        pop_link = LINK_W'(round_robin + LINK_W'(offset));
      end
    end
  end

  assign occupied = tail - head;
  assign pop_enable = pop_any & ~hold & intake_free;
  assign pop = pop_enable ? (NUM_LINKS'(1) << pop_link) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (pop_enable) begin
      round_robin <= pop_link + 1'b1;
    end
  end

  // STAGE 1: CLASSIFY
  assign intake_sid = stage1_entry.sid;
  assign stage1_limit = (stage1_entry.retries >= retry_limit);

  always_comb begin
    stage1_updated = stage1_entry;
    if (stage1_over) begin
      stage1_updated.exclude = stage1_entry.exclude | (NUM_LINKS'(1) << stage1_link);
    end
    stage1_eligible = intake_mask & ~stage1_updated.exclude;
  end

  assign intake_free = ~stage1_valid | stage2_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (intake_free) begin
        stage1_valid <= pop_enable;
      end
      if (stage2_free) begin
        stage2_valid <= stage1_valid;
      end
    end
  end

  // The two stage registers are clocked through gates of their own in place of their load selects.
  assign stage2_load = stage2_free & stage1_valid;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(pop_enable),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_load),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_link <= pop_link;
    stage1_over <= buffer_over[pop_link];
    stage1_entry <= buffer_data[pop_link];
  end

  always_ff @(posedge stage2_clk) begin
    stage2_store <= ~stage1_limit & (stage1_eligible != '0);
    stage2_limit <= stage1_limit;
    stage2_disabled <= intake_mask == '0;
    stage2_entry <= stage1_updated;
  end

  // STAGE 2: STORE OR DROP
  // A drop waits for the SET register, which holds one SET until the scoreboard takes it. An entry of a
  // disabled session (empty mask) counts as a retry drop.
  assign write_want = stage2_valid & stage2_store;
  assign stage2_done = stage2_valid & (stage2_store ? write_grant : (~set_valid | set_ready));
  assign stage2_free = ~stage2_valid | stage2_done;
  assign stage2_drop = stage2_done & ~stage2_store;

  // A drop found by a scan waits in a two-entry queue of its own and moves to the SET register in a cycle
  // that no intake drop takes, so that the two drops are also counted in different cycles.
  assign scan_set_move = scan_set_valid & (~set_valid | set_ready) & ~(stage2_valid & ~stage2_store);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      retry_drop_q <= 1'b0;
      oversize_drop_q <= 1'b0;
    end else begin
      if (stage2_drop || scan_set_move) begin
        set_valid <= 1'b1;
      end else if (set_ready) begin
        set_valid <= 1'b0;
      end
      retry_drop_q <= (stage2_drop & (stage2_limit | stage2_disabled)) | scan_set_move;
      oversize_drop_q <= stage2_drop & ~stage2_limit & ~stage2_disabled;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_drop) begin
      set_sid <= stage2_entry.sid;
      set_seq <= stage2_entry.seq;
    end else if (scan_set_move) begin
      {set_sid, set_seq} <= scan_set_entry[0];
    end
  end

  assign retry_drop = retry_drop_q;
  assign oversize_drop = oversize_drop_q;

  // ENTRY STATE
  // The head passes an empty place one cycle after finding it and then looks again, so it steps at most
  // every second cycle. It never passes the scan position, nor moves while a scan is about to start, so
  // that the tail cannot come round to a place that the scan has still to read.
  assign head_blocked = ((state == SERVE_SCAN) && (head == scan_position)) || (state == SERVE_WAIT);
  assign head_advance = head_step & ~head_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      head_step <= 1'b0;
    end else begin
      if (write_grant) begin
        tail <= tail + 1'b1;
      end
      if (head_advance) begin
        head <= head + 1'b1;
      end
      head_step <= ~head_step & (occupied != '0) & ~entry_valid[head[POS_W-1:0]] & ~head_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      logic [DEPTH-1:0] write_select;
      logic [DEPTH-1:0] clear_select;
      write_select = write_grant ? decode_position(tail[POS_W-1:0]) : '0;
      clear_select = (hand_out || scan_drop) ? decode_position(read_pending_position) : '0;
      entry_valid <= (entry_valid & ~clear_select) | write_select;
    end
  end

  // SRAM PORT
  // During a scan, reads and writes own alternate cycles and each may take the other's cycle when it is
  // unused. The write side looks only at flops, which keeps the scan off the intake enables.
  assign write_grant = write_want & ((state != SERVE_SCAN) | ~read_slot);
  assign read_grant = read_want & (read_slot | ~write_want);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  assign sram_enable = write_grant | read_grant;
  assign sram_address = write_grant ? tail[POS_W-1:0] : scan_position[POS_W-1:0];

  sram_256x64 u_entries (
    .clk(clk),
    .enable(sram_enable),
    .write(write_grant),
    .address(sram_address),
    .write_data(stage2_entry),
    .read_data(read_data)
  );

  // LINK ROOM
  // Free slots of each link less the entries on their way to it, as the steering counts them. A pull is
  // answered with no more entries than this room had while the pull waited, so an answer never waits for a
  // slot. New entries reach the link only while it keeps 64 free, and none while the answer is open.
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
        headroom_q[link] <= {1'b0, free_q[link]} - (FREE_W + 1)'(base);
      end
      pushed_q <= new_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      roomy <= 1'b0;
      hand_keep <= '0;
    end else begin
      roomy <= ~headroom_q[serve_link][FREE_W] & (headroom_q[serve_link][FREE_W-1:0] > FREE_W'(ROOMY));
      hand_keep <= (hand_out & ~roomy) ? (NUM_LINKS'(1) << serve_link) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SERVE_WAIT) begin
      if (headroom_q[serve_link][FREE_W]) begin
        hand_limit <= '0;
      end else if (headroom_q[serve_link][FREE_W-1:0] > FREE_W'(MAX_AMPDU_MPDUS)) begin
        hand_limit <= HANDED_W'(MAX_AMPDU_MPDUS);
      end else begin
        hand_limit <= HANDED_W'(headroom_q[serve_link]);
      end
    end
  end

  // PLACES HELD FOR LINKS
  // An entry handed to a link with little room keeps a place, and the next entry taken in from that link
  // uses it. New entries leave a link 64 free slots, and each entry handed in below 80 since then added a
  // place, so its places held and its room together stay at 64 or more, and a link without room can always
  // return its failed MPDUs. Places held beyond 72 are given back one at a time, while the link has nothing
  // buffered. A hand-out is counted one cycle late, to keep the scan's match off these adders. The count is
  // then one low for a cycle, which no pop can exploit, because the hand-out moved a stored entry's place.
  // The head's step and a drop at the intake are counted one cycle late too, which only holds a pop back.
  // The pop arrives late, so each count is formed for both outcomes and the pop only selects, and the flags
  // that gate the intake are registers of their own.
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      held_use[link] = held_any[link] & ~over_full;
    end
    release_select = '0;
    for (int link = NUM_LINKS - 1; link >= 0; link--) begin
      if (held_spare[link] && held_any[link] && !release_last[link] && !buffer_ready[link]) begin
        release_select = NUM_LINKS'(1) << link;
      end
    end
  end

  assign release_any = release_select != '0;
  assign pop_held = |(pop & held_use);
  assign pop_fresh = pop_enable & ~pop_held;
  assign places_base = places + PLACES_W'(hand_keep != '0) - PLACES_W'(head_advance_q) - PLACES_W'(stage2_drop_q)
                       - PLACES_W'(release_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places <= '0;
      head_advance_q <= 1'b0;
      stage2_drop_q <= 1'b0;
      fresh_room <= 1'b1;
      over_full <= 1'b0;
      held <= '0;
      held_any <= '0;
      held_spare <= '0;
      release_last <= '0;
    end else begin
      head_advance_q <= head_advance;
      stage2_drop_q <= stage2_drop;
      if (pop_fresh) begin
        places <= places_base + 1'b1;
        fresh_room <= places_base < PLACES_W'(DEPTH - 1);
        over_full <= places_base > PLACES_W'(DEPTH - 1);
      end else begin
        places <= places_base;
        fresh_room <= places_base < PLACES_W'(DEPTH);
        over_full <= places_base > PLACES_W'(DEPTH);
      end
      for (int link = 0; link < NUM_LINKS; link++) begin
        logic [POS_W:0] held_up;
        held_up = held[link] + (POS_W + 1)'(hand_keep[link]);
        if ((pop[link] && held_use[link]) || release_select[link]) begin
          held[link] <= held_up - 1'b1;
          held_any[link] <= held_up > (POS_W + 1)'(1);
        end else begin
          held[link] <= held_up;
          held_any[link] <= held_up != '0;
        end
        held_spare[link] <= $signed({2'b00, held[link]}) + $signed({headroom_q[link][FREE_W], headroom_q[link]}) >
                            $signed((FREE_W + 2)'(HELD_ROOM));
      end
      release_last <= release_select;
    end
  end

`ifndef SYNTHESIS
  // The running count of places matches the queue, the stages and the places held
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      int total;
      total = int'(occupied) + int'(stage1_valid) + int'(stage2_valid) + int'(head_advance_q) + int'(stage2_drop_q);
      for (int link = 0; link < NUM_LINKS; link++) begin
        total = total + int'(held[link]);
      end
      assert (int'(places) == total)
        else $error("retry queue counts %0d places, %0d are taken or held", places, total);
      assert (fresh_room == (places < PLACES_W'(DEPTH)) && over_full == (places > PLACES_W'(DEPTH)))
        else $error("retry queue flags disagree with its count of %0d places", places);
      for (int link = 0; link < NUM_LINKS; link++) begin
        assert (held_any[link] == (held[link] != '0))
          else $error("retry queue flag of link %0d disagrees with its %0d places held", link, held[link]);
      end
      assert (int'(occupied) + int'(stage1_valid) + int'(stage2_valid) <= DEPTH)
        else $error("retry queue holds %0d entries in %0d places", int'(occupied) + int'(stage1_valid) + int'(stage2_valid), DEPTH);
    end
  end
`endif

  // PULL ORDER
  // A link has one pull open at a time, and a pull that arrives while its own is open merges with it.
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      arrival[link] = pull_q[link] & (~pending[link] | pull_done[link]);
      stays[link] = pending[link] & ~pull_done[link];
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < NUM_LINKS; other++) begin
        if (other != link) begin
          blocked = blocked | (pending[other] & ahead[other][link]);
        end
      end
      oldest[link] = pending[link] & ~blocked;
    end
    oldest_link = '0;
    for (int link = NUM_LINKS - 1; link >= 0; link--) begin
      if (oldest[link]) begin
        oldest_link = LINK_W'(link);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_q <= '0;
      pending <= '0;
      ahead <= '0;
    end else begin
      pull_q <= hold ? '0 : pull_valid;
      pending <= stays | arrival;
      for (int first = 0; first < NUM_LINKS; first++) begin
        for (int second = 0; second < NUM_LINKS; second++) begin
          if (first != second) begin
            if (arrival[second]) begin
              ahead[first][second] <= stays[first] | (arrival[first] & (first < second));
            end else if (arrival[first]) begin
              ahead[first][second] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // PULL SERVICE
  // An entry that the queue cannot take in now is left buffered, and the pull goes ahead of it.
  always_comb begin
    logic taken_in;
    taken_in = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      taken_in = taken_in & ((ahead_count[link] == '0) | ~(held_use[link] | fresh_room));
    end
    drained = taken_in & ~stage1_valid & ~stage2_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SERVE_IDLE;
      serve_link <= '0;
      ahead_count <= '0;
    end else begin
      case (state)
        SERVE_IDLE: begin
          if ((pending != '0) && !hold) begin
            state <= SERVE_WAIT;
            serve_link <= oldest_link;
            for (int link = 0; link < NUM_LINKS; link++) begin
              ahead_count[link] <= buffer_count[link] - 3'(pop[link]);
            end
          end
        end
        SERVE_WAIT: begin
          for (int link = 0; link < NUM_LINKS; link++) begin
            ahead_count[link] <= ahead_count[link] - 3'(pop[link]);
          end
          if (drained) begin
            state <= SERVE_SCAN;
          end
        end
        SERVE_SCAN: begin
          if (scan_finish) begin
            state <= SERVE_IDLE;
          end
        end
        default: begin
          state <= SERVE_IDLE;
        end
      endcase
    end
  end

  assign pull_done = scan_finish ? (NUM_LINKS'(1) << serve_link) : '0;

  // SCAN
  // The scan reads every stored entry from the head to the tail of the snapshot, in age order.
  assign scan_at_end = (scan_position == scan_end);
  assign scan_valid = entry_valid[scan_position[POS_W-1:0]];
  assign read_want = (state == SERVE_SCAN) & ~scan_at_end & scan_valid &
                     ((answer_count + 2'(read_pending)) < 2'(ANSWER_DEPTH)) &
                     ((scan_set_count + 2'(read_pending)) < 2'd2) &
                     ((handed + HANDED_W'(read_pending)) < hand_limit);
  assign scan_advance = (state == SERVE_SCAN) & ~scan_at_end & (~scan_valid | read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_position <= '0;
      scan_end <= '0;
    end else if (state == SERVE_WAIT && drained) begin
      scan_position <= head;
      scan_end <= tail;
    end else if (scan_advance) begin
      scan_position <= scan_position + 1'b1;
    end
  end

  // READ DATA
  // The first entry that the link may take fixes the session, and the rest of that session follow. While
  // every place is taken or held, an entry that would keep a place is handed out only when no stored entry
  // lies ahead of it, because a hole frees its place only once the head has passed it.
  assign read_sid = read_data[SE_SID_LSB +: SID_W];
  assign read_exclude = read_data[SE_EXCLUDE_LSB +: NUM_LINKS];
  assign scan_sid = read_sid;
  assign scan_link = serve_link;
  assign match = read_pending & scan_include & ~read_exclude[serve_link] &
                 (~session_known | (read_sid == session)) & (fresh_room | front_clear | roomy);
  assign hand_out = match;

  // DROPS ON THE WAY
  // An entry of a disabled session that the scan reads is dropped. A read is issued only while the drop
  // queue has room for every read in flight, so such an entry always finds a place.
  assign scan_drop = read_pending & scan_disabled;
  assign scan_set_valid = scan_set_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_set_count <= '0;
    end else begin
      scan_set_count <= scan_set_count + 2'(scan_drop) - 2'(scan_set_move);
    end
  end

  always_ff @(posedge clk) begin
    logic [SID_W+SEQ_W-1:0] dropped;
    dropped = {read_sid, read_data[SE_SEQ_LSB +: SEQ_W]};
    if (scan_set_move) begin
      scan_set_entry[0] <= (scan_drop && scan_set_count == 2'd1) ? dropped : scan_set_entry[1];
    end else if (scan_drop && scan_set_count == 2'd0) begin
      scan_set_entry[0] <= dropped;
    end
    if (scan_drop && (scan_set_count - 2'(scan_set_move)) == 2'd1) begin
      scan_set_entry[1] <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_clear <= 1'b0;
    end else if (state == SERVE_WAIT) begin
      front_clear <= 1'b1;
    end else if (read_pending && !hand_out && !scan_drop) begin
      front_clear <= 1'b0;
    end
  end

  // SCAN END
  assign scan_stop = (state == SERVE_SCAN) & ~read_pending &
                     (scan_at_end | (handed == hand_limit));
  assign scan_finish = scan_stop & (answer_count < 2'(ANSWER_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      session_known <= 1'b0;
      handed <= '0;
    end else begin
      read_pending <= read_grant;
      if (state == SERVE_WAIT) begin
        session_known <= 1'b0;
        handed <= '0;
      end else begin
        if (match) begin
          session_known <= 1'b1;
        end
        if (hand_out) begin
          handed <= handed + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_pending_position <= scan_position[POS_W-1:0];
    end
    if (match && !session_known) begin
      session <= read_sid;
    end
  end

  // ANSWER BUFFER
  always_comb begin
    answer_in.link = serve_link;
    if (hand_out) begin
      answer_in.kind = ASG_RETRY;
      answer_in.data = read_data;
    end else begin
      answer_in.kind = ASG_END;
      answer_in.data = '0;
      answer_in.data[SID_W-1:0] = session_known ? session : '0;
      answer_in.data[SID_W +: HANDED_W] = handed;
    end
  end

  // The head of the buffer is a register of its own, so the channels see the answer straight from flops.
  assign answer_push = hand_out | scan_finish;
  assign answer_pop = |(answer_valid & answer_take);
  assign answer_count = 2'(answer_head_valid) + 2'(answer_next_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_head_valid <= 1'b0;
      answer_next_valid <= 1'b0;
    end else begin
      answer_head_valid <= (answer_head_valid & ~answer_pop) | answer_next_valid | answer_push;
      answer_next_valid <= (answer_next_valid & (~answer_pop | answer_push)) |
                           (~answer_next_valid & answer_head_valid & answer_push & ~answer_pop);
    end
  end

  assign answer_head_load = ~answer_head_valid | answer_pop;

  clock_gate u_answer_head_gate (
    .clk(clk),
    .enable(answer_head_load),
    .test_enable(test_enable),
    .gated_clk(answer_head_clk)
  );

  clock_gate u_answer_next_gate (
    .clk(clk),
    .enable(answer_push),
    .test_enable(test_enable),
    .gated_clk(answer_next_clk)
  );

  always_ff @(posedge answer_head_clk) begin
    answer_head <= answer_next_valid ? answer_next : answer_in;
  end

  always_ff @(posedge answer_next_clk) begin
    answer_next <= answer_in;
  end

  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      answer_valid[link] = answer_head_valid & (answer_head.link == LINK_W'(link));
    end
  end

  // A handed-out entry counts as in flight to its link from the cycle after it enters the buffer, which is
  // no later than the channel can send it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_add <= '0;
    end else begin
      slot_add <= hand_out ? (NUM_LINKS'(1) << serve_link) : '0;
    end
  end

  assign answer_kind = answer_head.kind;
  assign answer_data = answer_head.data;

endmodule
