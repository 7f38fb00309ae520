// A-MPDU builder: pulls retries, takes the queued entries of one session, numbers them and emits MPDU descriptors.
module ampdu_builder
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // MAC OUTPUT
  output logic mpdu_valid,
  input  logic mpdu_ready,
  output logic [127:0] mpdu_data,

  // PULL AND END OF ITS ANSWER
  output logic pull_valid,
  input  logic end_valid,
  input  logic [SID_W-1:0] end_sid,
  input  logic [6:0] end_count,
  output logic end_ready,

  // SESSION QUEUES
  input  logic [NUM_SESSIONS-1:0] queue_nonempty,
  output logic list_read,
  output logic list_write,
  output logic [SID_W-1:0] list_sid,
  output logic [SLOT_W-1:0] list_new_head,
  output logic list_new_nonempty,
  input  logic [SLOT_W-1:0] list_head,
  input  logic [SLOT_W-1:0] list_tail,
  input  logic tail_update,
  input  logic [SID_W-1:0] tail_update_sid,
  input  logic [SLOT_W-1:0] tail_update_slot,
  output logic [SLOT_W-1:0] next_slot_addr,
  input  logic [SLOT_W-1:0] next_slot,

  // ENTRY MEMORY
  output logic mem_valid,
  output logic mem_write,
  output logic [SLOT_W-1:0] mem_slot,
  output logic [63:0] mem_write_data,
  input  logic [63:0] mem_read_data,

  // SLOT STATE
  output logic sent_valid,
  output logic [SLOT_W-1:0] sent_slot,
  output logic discard_valid,
  output logic [SLOT_W-1:0] discard_slot,
  output logic over_valid,
  output logic [SLOT_W-1:0] over_slot,
  output logic [63:0] over_entry,
  input  logic over_ready,
  output logic [1:0] over_reserved,
  input  logic over_room,

  // LINK STATE
  output logic state_request,
  output logic [SID_W-1:0] state_sid,
  input  logic state_grant,
  input  logic [30:0] state_data,

  // SEQUENCE NUMBERS
  output logic seq_req_valid,
  output logic [SID_W-1:0] seq_req_sid,
  output logic seq_req_first,
  input  logic gnt_valid,
  input  logic gnt_ok,
  input  logic [SEQ_W-1:0] gnt_seq,
  input  logic gnt_discard,

  // RESOLVER
  output logic rec_clear,
  output logic [SID_W-1:0] rec_sid,
  output logic rec_valid,
  output logic [SLOT_W-1:0] rec_slot,
  output logic [SEQ_W-1:0] rec_seq,
  output logic amp_sent,
  input  logic resolver_idle
);

  typedef enum logic [3:0] {
    BUILD_IDLE,
    BUILD_WAIT_END,
    BUILD_PICK,
    BUILD_HOLD,
    BUILD_LIST,
    BUILD_LIMITS,
    BUILD_LIMITS_WAIT,
    BUILD_RUN,
    BUILD_CLOSE,
    BUILD_SEND,
    BUILD_RESOLVE
  } build_state_t;

  // An entry that has passed the fit test, or is too long for the link, and waits for its number or for
  // the entries before it.
  typedef struct packed {
    logic valid;
    logic [SLOT_W-1:0] slot;
    slot_entry_t entry;
    logic [5:0] index;
    logic [23:0] offset;
    logic over;                       // goes back to the retry queue once numbered
    logic waiting;
    logic answered;
    logic granted;
    logic discarded;
    logic [SEQ_W-1:0] seq;
  } pending_t;

  build_state_t build_state;
  logic [SID_W-1:0] session;
  logic [AMPDU_LIMIT_W-1:0] length_limit;
  logic [6:0] count_limit;
  logic [SID_W-1:0] end_sid_seen;
  logic end_count_nonzero;
  logic [4:0] hold_count;
  logic [SID_W-1:0] last_picked;
  logic [SLOT_W-1:0] shadow_tail;

  // SESSION PICK
  // Round robin over sessions with queued entries, starting after the last one served.
  logic [NUM_SESSIONS-1:0] after_last;
  logic above_found;
  logic [SID_W-1:0] above_index;
  logic any_found;
  logic [SID_W-1:0] any_index;
  logic [SID_W-1:0] round_robin_pick;

  always_comb begin
    for (int index = 0; index < NUM_SESSIONS; index++) begin
      after_last[index] = SID_W'(index) > last_picked;
    end
  end

  link_find_first #(.INDEX_W(SID_W)) u_above_finder (
    .request(queue_nonempty & after_last),
    .found(above_found),
    .index(above_index)
  );

  link_find_first #(.INDEX_W(SID_W)) u_any_finder (
    .request(queue_nonempty),
    .found(any_found),
    .index(any_index)
  );

  assign round_robin_pick = above_found ? above_index : any_index;

  // CANDIDATE AND PENDING ENTRIES
  logic cursor_valid;
  logic [SLOT_W-1:0] cursor;
  logic fetch_pending;
  logic candidate_valid;
  logic [SLOT_W-1:0] candidate_slot;
  slot_entry_t candidate;
  pending_t pending [2];
  logic [24:0] next_offset;
  logic [6:0] next_index;
  logic close_request;
  logic resume_valid;
  logic [SLOT_W-1:0] resume_slot;
  logic consumed_any;
  logic [SLOT_W-1:0] last_consumed;
  logic any_mpdu;
  logic amp_in_flight;
  logic [1:0] requests_out;
  logic first_request;

  logic staged_valid;
  logic [LEN_W-1:0] staged_len;
  logic [RETRY_W-1:0] staged_retries;
  logic [HANDLE_W-1:0] staged_handle;
  logic [SEQ_W-1:0] staged_seq;
  logic [5:0] staged_index;
  logic [23:0] staged_offset;
  logic obuf_valid;
  logic [127:0] obuf_data;
  logic [127:0] port_data;
  logic out_room;

  // CANDIDATE EVALUATION
  logic [14:0] subframe;
  logic [24:0] end_offset;
  logic oversize;
  logic fits;
  logic needs_number;
  logic candidate_has_next;
  logic evaluating;
  logic pending_room;
  logic do_push;
  logic do_close_fit;
  logic advance;
  logic head_pop;

  assign subframe = {1'b0, candidate.len} + 15'd4;
  assign end_offset = next_offset + {10'b0, subframe};
  assign oversize = {10'b0, subframe} > {1'b0, length_limit};
  assign fits = next_index < count_limit && end_offset <= {1'b0, length_limit};
  assign needs_number = !candidate.seq_valid;
  assign candidate_has_next = candidate_slot != shadow_tail;

  logic head_ready;
  logic head_refused;
  logic head_discarded;
  logic do_confirm;
  logic confirm_write;

  assign head_ready = pending[0].valid && (!pending[0].waiting || (pending[0].answered && pending[0].granted));
  assign head_refused = pending[0].valid && pending[0].waiting && pending[0].answered && !pending[0].granted
                        && !pending[0].discarded;
  assign head_discarded = pending[0].valid && pending[0].waiting && pending[0].answered && pending[0].discarded;
  assign pending_room = !pending[1].valid;

  // An over-limit entry takes its number in order like any other and leaves from the head of the pending
  // pair, so the entries consumed always form the front of the session's queue. It joins only with a credit of
  // the retry channel kept for it, and otherwise closes the A-MPDU and stays queued, so the builder never waits
  // for a retry queue that may be waiting for this link.
  assign over_reserved = 2'(pending[0].valid && pending[0].over) + 2'(pending[1].valid && pending[1].over);
  assign evaluating = build_state == BUILD_RUN && candidate_valid && !close_request && !head_refused;
  assign do_close_fit = evaluating && (oversize ? !over_room : !fits);
  assign do_push = evaluating && (oversize ? over_room : fits) && pending_room
                   && (!needs_number || requests_out != 2'(SEQ_REQ_OUTSTANDING));
  assign advance = do_push;

  assign do_confirm = build_state == BUILD_RUN && head_ready && !pending[0].over && (!staged_valid || out_room);
  assign confirm_write = do_confirm && pending[0].waiting;
  assign over_valid = build_state == BUILD_RUN && head_ready && pending[0].over;
  assign over_slot = pending[0].slot;
  // A discarded entry belongs to a disabled session. Its slot is freed unsent and the A-MPDU goes on.
  assign discard_valid = build_state == BUILD_RUN && head_discarded;
  assign discard_slot = pending[0].slot;
  assign head_pop = do_confirm || (over_valid && over_ready) || discard_valid;

  // FETCH
  // A fetch reads the entry at the cursor, and the following cycle captures it as the next candidate. The request
  // comes from registers only, so the allocation and retry paths that share the banks stay short.
  logic do_fetch;

  assign do_fetch = build_state == BUILD_RUN && !close_request && cursor_valid && !candidate_valid
                    && !fetch_pending && !confirm_write;

  assign mem_valid = confirm_write || do_fetch;
  assign mem_write = confirm_write;
  assign mem_slot = confirm_write ? pending[0].slot : cursor;

  always_comb begin
    mem_write_data = pending[0].entry;
    mem_write_data[SE_SEQ_LSB +: SEQ_W] = pending[0].seq;
    mem_write_data[SE_SEQ_VALID] = 1'b1;
  end

  assign next_slot_addr = build_state == BUILD_CLOSE ? last_consumed : candidate_slot;

  // CONFIRMED AND RETURNED ENTRIES
  logic [SEQ_W-1:0] confirm_seq;
  logic finish;
  logic stage_push;
  logic stage_last;
  mpdu_desc_t stage_desc;

  assign confirm_seq = pending[0].waiting ? pending[0].seq : pending[0].entry.seq;

  always_comb begin
    over_entry = pending[0].entry;
    over_entry[SE_SEQ_LSB +: SEQ_W] = confirm_seq;
    over_entry[SE_SEQ_VALID] = 1'b1;
  end

  assign sent_valid = do_confirm;
  assign sent_slot = pending[0].slot;
  assign rec_valid = do_confirm;
  assign rec_slot = pending[0].slot;
  assign rec_seq = confirm_seq;

  assign finish = build_state == BUILD_RUN && close_request && !pending[0].valid && !fetch_pending
                  && (!staged_valid || out_room);
  assign stage_push = staged_valid && ((do_confirm) || finish);
  assign stage_last = finish;

  // A-MPDU number, so that the MAC can tell one A-MPDU from the next
  logic [15:0] ampdu_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ampdu_number <= '0;
    end else if (stage_push && stage_last) begin
      ampdu_number <= ampdu_number + 1'b1;
    end
  end

  always_comb begin
    stage_desc.ampdu_number = ampdu_number;
    stage_desc.offset = staged_offset;
    stage_desc.index = staged_index;
    stage_desc.retries = staged_retries;
    stage_desc.retry = staged_retries != '0;
    stage_desc.last = stage_last;
    stage_desc.first = staged_index == '0;
    stage_desc.pad = stage_last ? 2'd0 : 2'(-staged_len[1:0]);
    stage_desc.handle = staged_handle;
    stage_desc.sid = session;
    stage_desc.seq = staged_seq;
    stage_desc.delimiter = make_delimiter(staged_len, stage_last && staged_index == '0);
  end

  // GRANT ANSWERS
  // Answers come in request order, so each one belongs to the oldest entry still waiting for its number.
  logic answer_first;
  logic answer_second;

  assign answer_first = gnt_valid && pending[0].valid && pending[0].waiting && !pending[0].answered;
  assign answer_second = gnt_valid && !answer_first && pending[1].valid && pending[1].waiting && !pending[1].answered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending[0].valid <= 1'b0;
      pending[1].valid <= 1'b0;
    end else begin
      pending_t first_next;
      pending_t second_next;
      pending_t pushed;
      first_next = pending[0];
      second_next = pending[1];
      if (answer_first) begin
        first_next.answered = 1'b1;
        first_next.granted = gnt_ok;
        first_next.discarded = gnt_discard;
        first_next.seq = gnt_seq;
      end
      if (answer_second) begin
        second_next.answered = 1'b1;
        second_next.granted = gnt_ok;
        second_next.discarded = gnt_discard;
        second_next.seq = gnt_seq;
      end
      if (build_state != BUILD_RUN || head_refused) begin
        first_next.valid = 1'b0;
        second_next.valid = 1'b0;
      end else if (head_pop) begin
        first_next = second_next;
        second_next.valid = 1'b0;
      end
      pushed.valid = 1'b1;
      pushed.slot = candidate_slot;
      pushed.entry = candidate;
      pushed.index = next_index[5:0];
      pushed.offset = next_offset[23:0];
      pushed.over = oversize;
      pushed.waiting = needs_number;
      pushed.answered = 1'b0;
      pushed.granted = 1'b0;
      pushed.discarded = 1'b0;
      pushed.seq = candidate.seq;
      if (do_push) begin
        if (!first_next.valid) begin
          first_next = pushed;
        end else begin
          second_next = pushed;
        end
      end
      pending[0] <= first_next;
      pending[1] <= second_next;
    end
  end

  // BUILD CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_state <= BUILD_IDLE;
      pull_valid <= 1'b0;
      seq_req_valid <= 1'b0;
      requests_out <= '0;
      cursor_valid <= 1'b0;
      fetch_pending <= 1'b0;
      candidate_valid <= 1'b0;
      staged_valid <= 1'b0;
      close_request <= 1'b0;
      amp_in_flight <= 1'b0;
      last_picked <= '0;
    end else begin
      pull_valid <= 1'b0;
      seq_req_valid <= 1'b0;
      requests_out <= requests_out + 2'(do_push && needs_number) - 2'(gnt_valid && requests_out != '0);

      if (amp_sent) begin
        amp_in_flight <= 1'b0;
      end

      case (build_state)
        BUILD_IDLE: begin
          if (resolver_idle) begin
            pull_valid <= 1'b1;
            build_state <= BUILD_WAIT_END;
          end
        end

        BUILD_WAIT_END: begin
          if (end_valid) begin
            build_state <= BUILD_PICK;
          end
        end

        BUILD_PICK: begin
          if (end_count_nonzero && queue_nonempty[end_sid_seen]) begin
            build_state <= BUILD_LIST;
          end else if (any_found) begin
            last_picked <= round_robin_pick;
            build_state <= BUILD_LIST;
          end else begin
            build_state <= BUILD_HOLD;
          end
        end

        BUILD_HOLD: begin
          if (hold_count == 5'(PULL_REPEAT_CYCLES - 2)) begin
            build_state <= BUILD_IDLE;
          end
        end

        BUILD_LIST: begin
          cursor_valid <= 1'b1;
          close_request <= 1'b0;
          build_state <= BUILD_LIMITS;
        end

        BUILD_LIMITS: begin
          if (state_grant) begin
            build_state <= BUILD_LIMITS_WAIT;
          end
        end

        BUILD_LIMITS_WAIT: begin
          build_state <= BUILD_RUN;
        end

        BUILD_RUN: begin
          if (do_fetch) begin
            fetch_pending <= 1'b1;
            cursor_valid <= 1'b0;
          end else begin
            fetch_pending <= 1'b0;
          end
          if (fetch_pending) begin
            candidate_valid <= 1'b1;
          end else if (advance) begin
            candidate_valid <= 1'b0;
          end
          if (advance && candidate_has_next) begin
            cursor_valid <= 1'b1;
          end
          if (do_push && needs_number) begin
            seq_req_valid <= 1'b1;
          end
          if ((advance && !candidate_has_next) || do_close_fit || head_refused) begin
            close_request <= 1'b1;
          end
          if (do_confirm) begin
            staged_valid <= 1'b1;
          end else if (finish) begin
            staged_valid <= 1'b0;
          end
          if (finish) begin
            build_state <= BUILD_CLOSE;
            amp_in_flight <= staged_valid;
          end
        end

        BUILD_CLOSE: begin
          candidate_valid <= 1'b0;
          cursor_valid <= 1'b0;
          if (requests_out == '0) begin
            build_state <= any_mpdu ? BUILD_SEND : BUILD_IDLE;
          end
        end

        BUILD_SEND: begin
          if (!amp_in_flight) begin
            build_state <= BUILD_RESOLVE;
          end
        end

        default: begin
          if (resolver_idle) begin
            build_state <= BUILD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (build_state == BUILD_IDLE) begin
      hold_count <= '0;
    end else if (build_state == BUILD_HOLD) begin
      hold_count <= hold_count + 5'd1;
    end

    if (build_state == BUILD_WAIT_END && end_valid) begin
      end_sid_seen <= end_sid;
      end_count_nonzero <= end_count != '0;
    end

    if (build_state == BUILD_PICK) begin
      session <= (end_count_nonzero && queue_nonempty[end_sid_seen]) ? end_sid_seen : round_robin_pick;
    end

    if (build_state == BUILD_LIST) begin
      cursor <= list_head;
      next_offset <= '0;
      next_index <= '0;
      first_request <= 1'b1;
      resume_valid <= 1'b0;
      consumed_any <= 1'b0;
      any_mpdu <= 1'b0;
    end

    if (build_state == BUILD_LIST) begin
      shadow_tail <= list_tail;
    end else if (tail_update && tail_update_sid == session) begin
      shadow_tail <= tail_update_slot;
    end

    // A count limit of 0 is taken as 1, and one above 64 as 64.
    if (build_state == BUILD_LIMITS_WAIT) begin
      length_limit <= state_data[LS_LIMIT_LSB +: AMPDU_LIMIT_W];
      if (state_data[LS_COUNT_LSB +: 7] == '0) begin
        count_limit <= 7'd1;
      end else if (state_data[LS_COUNT_LSB +: 7] > 7'(MAX_AMPDU_MPDUS)) begin
        count_limit <= 7'(MAX_AMPDU_MPDUS);
      end else begin
        count_limit <= state_data[LS_COUNT_LSB +: 7];
      end
    end

    if (advance) begin
      cursor <= next_slot;
    end

    if (do_push && !oversize) begin
      next_offset <= end_offset + {23'b0, 2'(-candidate.len[1:0])};
      next_index <= next_index + 7'd1;
    end

    if (do_push) begin
      if (needs_number) begin
        seq_req_sid <= session;
        seq_req_first <= first_request;
        first_request <= 1'b0;
      end
    end

    if (do_close_fit) begin
      resume_valid <= 1'b1;
      resume_slot <= candidate_slot;
    end

    if (head_refused) begin
      resume_valid <= 1'b1;
      resume_slot <= pending[0].slot;
    end

    if (head_pop) begin
      consumed_any <= 1'b1;
      last_consumed <= pending[0].slot;
    end

    if (do_confirm) begin
      any_mpdu <= 1'b1;
    end
  end

  link_gated_reg #(.WIDTH(SLOT_W + 64)) u_candidate (
    .clk(clk),
    .scan_en(scan_en),
    .enable(fetch_pending),
    .d({cursor, mem_read_data}),
    .q({candidate_slot, candidate})
  );

  link_gated_reg #(.WIDTH(LEN_W + RETRY_W + HANDLE_W + SEQ_W + 6 + 24)) u_staged (
    .clk(clk),
    .scan_en(scan_en),
    .enable(do_confirm),
    .d({pending[0].entry.len, pending[0].entry.retries, pending[0].entry.handle, confirm_seq, pending[0].index,
        pending[0].offset}),
    .q({staged_len, staged_retries, staged_handle, staged_seq, staged_index, staged_offset})
  );

  // LIST PORT
  // The first entry not taken becomes the new head. When every fetched entry was taken, the live list decides.
  always_comb begin
    list_read = build_state == BUILD_LIST;
    list_write = 1'b0;
    list_sid = session;
    list_new_head = resume_slot;
    list_new_nonempty = 1'b1;
    if (build_state == BUILD_CLOSE && requests_out == '0 && (resume_valid || consumed_any)) begin
      list_write = 1'b1;
      if (!resume_valid) begin
        list_new_head = next_slot;
        list_new_nonempty = last_consumed != shadow_tail;
      end
    end
  end

  assign end_ready = build_state == BUILD_WAIT_END;
  assign state_request = build_state == BUILD_LIMITS;
  assign state_sid = session;
  assign rec_clear = build_state == BUILD_LIST;
  assign rec_sid = session;

  // OUTPUT REGISTER AND SKID ENTRY
  // The port register is the head of a two-entry queue, so mpdu_ready only steers these flops.
  logic out_pop;

  assign out_pop = mpdu_valid && mpdu_ready;
  assign out_room = !(mpdu_valid && obuf_valid);
  assign amp_sent = out_pop && port_data[76];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mpdu_valid <= 1'b0;
      obuf_valid <= 1'b0;
    end else if (out_pop || !mpdu_valid) begin
      if (obuf_valid) begin
        mpdu_valid <= 1'b1;
        obuf_valid <= stage_push;
      end else begin
        mpdu_valid <= stage_push;
      end
    end else if (stage_push) begin
      obuf_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop || !mpdu_valid) begin
      if (obuf_valid) begin
        port_data <= obuf_data;
      end else if (stage_push) begin
        port_data <= stage_desc;
      end
    end
  end

  link_gated_reg #(.WIDTH(128)) u_obuf (
    .clk(clk),
    .scan_en(scan_en),
    .enable(stage_push && obuf_valid == (out_pop || !mpdu_valid)),
    .d(stage_desc),
    .q(obuf_data)
  );

  assign mpdu_data = port_data;

endmodule
