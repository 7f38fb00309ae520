// Sequence allocator: grants numbers inside each session's window and moves the window with background walks.
module seq_alloc import ampdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic sweeping,
  input  logic [7:0] sweep_row,
  input  logic phase_odd,

  // NUMBER REQUESTS, STRAIGHT FROM THE PARTITION PORTS
  input  logic [NUM_LINKS-1:0] seq_req_valid,
  input  logic [NUM_LINKS-1:0][SID_W-1:0] seq_req_sid,
  input  logic [NUM_LINKS-1:0] seq_req_first,
  output logic [NUM_LINKS-1:0] seq_gnt_valid,
  output logic [NUM_LINKS-1:0] seq_gnt_ok,
  output logic [NUM_LINKS-1:0][SEQ_W-1:0] seq_gnt_seq,
  output logic [NUM_LINKS-1:0] seq_gnt_discard,

  // NUMBER REQUESTS OF THE DESCRIPTOR INPUT
  input  logic input_req_valid,
  input  logic [SID_W-1:0] input_req_sid,
  input  logic input_req_first,
  output logic input_gnt_valid,
  output logic input_gnt_ok,
  output logic [SEQ_W-1:0] input_gnt_seq,
  output logic input_gnt_discard,

  // SESSION COMMAND
  input  logic sess_valid,
  input  logic sess_enable,
  input  logic sess_query,                 // read the row only
  input  logic [SID_W-1:0] sess_sid,
  input  logic [SEQ_W-1:0] sess_start,
  input  logic [10:0] sess_size,
  output logic sess_done,
  output logic sess_enabled,               // with sess_done: the row's enable bit
  output logic sess_outstanding,           // with sess_done: next differs from the window start

  // SCOREBOARD OPERATIONS
  output logic sb_op_valid,
  output logic [1:0] sb_op_code,
  output logic [1:0] sb_op_bank,
  output logic [7:0] sb_op_row,
  output logic [6:0] sb_op_bit,
  input  logic sb_op_accept,
  input  logic walk_valid,
  input  logic [7:0] walk_count,
  input  logic walk_end,

  // WALK TRIGGERS
  input  logic [NUM_LINKS-1:0] merged_valid,
  input  logic [NUM_LINKS-1:0][SID_W-1:0] merged_sid,
  input  logic set_done_valid,
  input  logic [SID_W-1:0] set_done_sid,

  // MPDUS NUMBERED OR DISCARDED
  output logic count_down_valid,
  output logic [SID_W-1:0] count_down_sid,
  output logic discard_event,

  // COUNTER EVENTS
  output logic request_waiting,
  output logic grant_event,                // a request answered, granted or refused
  output logic grant_timed,                // a grant whose request never waited beside another
  output logic [8:0] grant_latency
);

  // SESSION ROW
  localparam int ROW_NEXT = 0;
  localparam int ROW_WS = 12;
  localparam int ROW_SIZE = 24;
  localparam int ROW_ENABLE = 35;

  localparam int REQ_DEPTH = SEQ_REQ_OUTSTANDING;
  localparam int INPUT_DEPTH = INPUT_REQ_OUTSTANDING;
  localparam int REQUESTERS = NUM_LINKS + 1;
  localparam int REQUESTER_W = $clog2(REQUESTERS);
  localparam logic [REQUESTER_W-1:0] INPUT = REQUESTER_W'(NUM_LINKS);
  localparam int INPUT_COUNT_W = $clog2(INPUT_DEPTH + 1);
  localparam int STAMP_W = 8;
  localparam int FORCE_SLOTS = 32;
  localparam int PENDING = 4;

  localparam logic [1:0] OP_GRANT = 2'd0;
  localparam logic [1:0] OP_COMMAND = 2'd1;
  localparam logic [1:0] OP_TOUCH = 2'd2;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_BANK,
    WALK_WAIT
  } walk_state_t;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_HOLD,
    COMMAND_CLEAR,
    COMMAND_WRITE,
    COMMAND_WAIT
  } command_state_t;

  function automatic logic [7:0] first_set_128(input logic [NUM_SESSIONS-1:0] bits);
    logic [NUM_SESSIONS-1:0] found;
    logic [NUM_SESSIONS-1:0][6:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int j = 0; j < (NUM_SESSIONS >> (level + 1)); j++) begin
        if (found[2*j]) begin
          index[j] = index[2*j];
        end else begin
          index[j] = index[2*j+1] | 7'(1 << level);
        end
        found[j] = found[2*j] | found[2*j+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Free-running cycle count for latency stamps
  logic [STAMP_W-1:0] now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // REQUEST BUFFERS
  // Requesters 0 to 3 are the links and requester 4 is the descriptor input.
  logic [REQUESTERS-1:0] head_valid;
  logic [REQUESTERS-1:0][SID_W-1:0] head_sid;
  logic [REQUESTERS-1:0] head_first;
  logic [REQUESTERS-1:0][STAMP_W-1:0] head_stamp;
  logic [REQUESTERS-1:0] head_contended;
  logic [REQUESTERS-1:0] requester_issue;
  logic [NUM_LINKS-1:0][1:0] link_count;
  logic [INPUT_COUNT_W-1:0] input_count;
  logic crowded;

  // Grant latency is judged only where no other request waited, so every waiting entry is marked once two wait
  always_comb begin
    logic [3:0] waiting;
    waiting = 4'(input_count);
    for (int link = 0; link < NUM_LINKS; link++) begin
      waiting = waiting + 4'(link_count[link]);
    end
    crowded = (waiting > 4'd1);
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    logic [REQ_DEPTH-1:0][SID_W+STAMP_W:0] entry;
    logic write_pointer;
    logic read_pointer;
    logic [1:0] count;
    logic [REQ_DEPTH-1:0] contended;
    logic push;

    assign push = seq_req_valid[link] && !sweeping;
    assign link_count[link] = count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        count <= '0;
      end else begin
        if (push) begin
          write_pointer <= !write_pointer;
        end
        if (requester_issue[link]) begin
          read_pointer <= !read_pointer;
        end
        count <= count + 2'(push) - 2'(requester_issue[link]);
      end
      if (push) begin
        entry[write_pointer] <= {now, seq_req_first[link], seq_req_sid[link]};
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < REQ_DEPTH; index++) begin
        if (push && (write_pointer == 1'(index))) begin
          contended[index] <= 1'b0;
        end else if (crowded) begin
          contended[index] <= 1'b1;
        end
      end
    end

    assign head_contended[link] = contended[read_pointer] || crowded;
    assign head_valid[link] = (count != '0);
    assign {head_stamp[link], head_first[link], head_sid[link]} = entry[read_pointer];
  end

  // The input keeps at most INPUT_DEPTH requests outstanding, so its buffer never overflows.
  logic [INPUT_DEPTH-1:0][SID_W:0] input_entry;
  logic [$clog2(INPUT_DEPTH)-1:0] input_write_pointer;
  logic [$clog2(INPUT_DEPTH)-1:0] input_read_pointer;
  logic input_push;

  assign input_push = input_req_valid && !sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write_pointer <= '0;
      input_read_pointer <= '0;
      input_count <= '0;
    end else begin
      if (input_push) begin
        input_write_pointer <= input_write_pointer + 1'b1;
      end
      if (requester_issue[INPUT]) begin
        input_read_pointer <= input_read_pointer + 1'b1;
      end
      input_count <= input_count + INPUT_COUNT_W'(input_push) - INPUT_COUNT_W'(requester_issue[INPUT]);
    end
    if (input_push) begin
      input_entry[input_write_pointer] <= {input_req_first, input_req_sid};
    end
  end

  // Latency is measured on link requests alone, so an input request never counts as uncontended.
  assign head_valid[INPUT] = (input_count != '0);
  assign {head_first[INPUT], head_sid[INPUT]} = input_entry[input_read_pointer];
  assign head_stamp[INPUT] = '0;
  assign head_contended[INPUT] = 1'b1;

  assign request_waiting = |head_valid;

  // WALK AND COMMAND STATE
  walk_state_t walk_state;
  logic [SID_W-1:0] walk_sid;
  logic [9:0] walk_ws;                     // window start within the 1,024 positions
  logic touch_in_flight;
  logic [NUM_SESSIONS-1:0] walk_wanted;
  logic pick_valid;
  logic [SID_W-1:0] pick_sid;

  // Walk results waiting to be added to their session's window start
  logic [PENDING-1:0] pending_valid;
  logic [PENDING-1:0][SID_W-1:0] pending_sid;
  logic [PENDING-1:0][7:0] pending_count;
  logic [PENDING-1:0] pending_end;
  logic pending_any;
  logic pending_full;
  logic pending_for_command;
  logic [SID_W-1:0] pending_first_sid;
  logic [PENDING-1:0] pending_free;

  command_state_t command_state;
  logic command_enable;
  logic command_query;
  logic [SID_W-1:0] command_sid;
  logic [SEQ_W-1:0] command_start;
  logic [10:0] command_size;
  logic [2:0] clear_count;

  // SLOT CHOICE (EVEN CYCLES)
  logic slot_open;
  logic command_wants;
  logic touch_wants;
  logic background_wants;
  logic background_urgent;
  logic background_first;
  logic [5:0] background_wait;
  logic [REQUESTERS-1:0] requester_pick;
  logic issue_valid;
  logic [1:0] issue_op;
  logic [SID_W-1:0] issue_sid;
  logic [REQUESTER_W-1:0] issue_requester;
  logic issue_first;
  logic [STAMP_W-1:0] issue_stamp;
  logic issue_contended;

  assign slot_open = !phase_odd && !sweeping;
  assign command_wants = (command_state == COMMAND_WRITE);
  assign touch_wants = !touch_in_flight
                       && (pending_any || ((walk_state == WALK_IDLE) && pick_valid));
  assign background_wants = command_wants || touch_wants;

  // Walks and commands take free slots. A command, a full result table or a result that a command waits
  // for takes a slot from the grants after a long wait, so that neither stalls for good.
  assign background_urgent = command_wants
                             || (pending_any && !touch_in_flight && (pending_full || pending_for_command));
  assign background_first = background_wants
                            && (!request_waiting || (background_urgent && (background_wait == 6'(FORCE_SLOTS))));

  sb_rr_arbiter #(.N(REQUESTERS)) u_requester_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .enable(slot_open && !background_first),
    .request(head_valid),
    .grant(requester_pick)
  );

  assign requester_issue = requester_pick;

  always_comb begin
    issue_valid = 1'b0;
    issue_op = OP_GRANT;
    issue_sid = '0;
    issue_requester = '0;
    issue_first = 1'b0;
    issue_stamp = '0;
    issue_contended = 1'b0;
    if (slot_open && background_first) begin
      issue_valid = 1'b1;
      if (command_wants) begin
        issue_op = OP_COMMAND;
        issue_sid = command_sid;
      end else begin
        issue_op = OP_TOUCH;
        issue_sid = pending_any ? pending_first_sid : pick_sid;
      end
    end else begin
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        if (requester_pick[requester]) begin
          issue_valid = 1'b1;
          issue_sid = head_sid[requester];
          issue_requester = REQUESTER_W'(requester);
          issue_first = head_first[requester];
          issue_stamp = head_stamp[requester];
          issue_contended = head_contended[requester];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !background_urgent) begin
      background_wait <= '0;
    end else if (slot_open) begin
      if (background_first) begin
        background_wait <= '0;
      end else if (background_wait != 6'(FORCE_SLOTS)) begin
        background_wait <= background_wait + 1'b1;
      end
    end
  end

  // STAGE 2, READ DATA ARRIVES (ODD CYCLE)
  logic s2_valid;
  logic [1:0] s2_op;
  logic [SID_W-1:0] s2_sid;
  logic [REQUESTER_W-1:0] s2_requester;
  logic s2_first;
  logic [STAMP_W-1:0] s2_stamp;
  logic s2_contended;
  logic s2_refusing;
  logic [REQUESTERS-1:0] refusing;

  logic write_full;
  logic [SID_W-1:0] write_sid;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue_valid;
    end
    if (issue_valid) begin
      s2_op <= issue_op;
      s2_sid <= issue_sid;
      s2_requester <= issue_requester;
      s2_first <= issue_first;
      s2_stamp <= issue_stamp;
      s2_contended <= issue_contended;
    end
  end

  always_comb begin
    s2_refusing = 1'b0;
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      if (s2_requester == REQUESTER_W'(requester)) begin
        s2_refusing = refusing[requester];
      end
    end
  end

  // STAGE 3, CAPTURE AND MERGE (EVEN CYCLE)
  logic s3_valid;
  logic [1:0] s3_op;
  logic [SID_W-1:0] s3_sid;
  logic [REQUESTER_W-1:0] s3_requester;
  logic s3_blocked;
  logic [STAMP_W-1:0] s3_stamp;
  logic s3_contended;
  logic s3_forward;
  logic [63:0] captured;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    if (s2_valid) begin
      s3_op <= s2_op;
      s3_sid <= s2_sid;
      s3_requester <= s2_requester;
      s3_blocked <= s2_refusing && !s2_first;
      s3_stamp <= s2_stamp;
      s3_contended <= s2_contended;
      s3_forward <= write_full && (write_sid == s2_sid);
      captured <= read_data;
    end
  end

  // Merge
  logic [63:0] row_in;
  logic [SEQ_W-1:0] row_next;
  logic [SEQ_W-1:0] row_ws;
  logic [10:0] row_size;
  logic row_enable;
  logic [SEQ_W-1:0] outstanding;
  logic [SEQ_W-1:0] room;
  logic is_grant;
  logic blocked;
  logic grant_ok;
  logic discard;
  logic near_end;
  logic [PENDING-1:0] fold_hit;
  logic [7:0] fold_count;
  logic fold_end;
  logic fold;
  logic command_block;
  logic [SEQ_W-1:0] new_ws;
  logic [SEQ_W-1:0] new_next;
  logic [63:0] merged;
  logic walk_touch;
  logic walk_follow;
  logic walk_launch;
  logic read_hit;

  assign row_in = s3_forward ? write_data : captured;
  assign row_next = row_in[ROW_NEXT +: SEQ_W];
  assign row_ws = row_in[ROW_WS +: SEQ_W];
  assign row_size = row_in[ROW_SIZE +: 11];
  assign row_enable = row_in[ROW_ENABLE];

  assign outstanding = row_next - row_ws;
  assign room = row_ws + SEQ_W'(row_size) - row_next;

  // A request of a disabled session is discarded, except where its requester is still owed refusals. The
  // requester has then let go of the refused entry's followers, which must stay unnumbered. The refusal
  // state is read in stage 2, where the previous operation has already written it.
  assign is_grant = s3_valid && (s3_op == OP_GRANT);
  assign blocked = s3_blocked;
  assign grant_ok = row_enable && (outstanding < SEQ_W'(row_size)) && !blocked;
  assign discard = !row_enable && !blocked;

  // Within 128 of the window's end after this grant
  assign near_end = row_enable && ((room <= SEQ_W'(128)) || (grant_ok && (room == SEQ_W'(129))));

  // Any operation other than a command touches its session's row for the walk
  assign walk_touch = s3_valid && (s3_op != OP_COMMAND);
  always_comb begin
    fold_count = '0;
    fold_end = 1'b0;
    for (int entry = 0; entry < PENDING; entry++) begin
      fold_hit[entry] = walk_touch && pending_valid[entry] && (pending_sid[entry] == s3_sid);
      if (fold_hit[entry]) begin
        fold_count = fold_count | pending_count[entry];
        fold_end = fold_end | pending_end[entry];
      end
    end
  end

  assign fold = |fold_hit;
  assign new_ws = row_ws + SEQ_W'(fold_count);
  assign new_next = row_next + SEQ_W'(is_grant && grant_ok);

  // A walk that reached the row's end short of next goes on with the next row
  assign walk_follow = fold && fold_end && (outstanding != SEQ_W'(fold_count));

  assign read_hit = walk_touch && (walk_state == WALK_READ) && (walk_sid == s3_sid);
  assign command_block = (command_state != COMMAND_IDLE) && (command_sid == s3_sid);

  // Every launch reads the row in the same operation that folds any waiting result of the session. A
  // disabled session is walked too, so that its window start reaches next as its MPDUs finish.
  assign walk_launch = walk_touch
                       && (read_hit
                           || ((walk_state == WALK_IDLE) && !pending_full && !command_block
                               && (walk_wanted[s3_sid] || (is_grant && near_end) || walk_follow)));

  always_comb begin
    merged = '0;
    if (s3_op == OP_COMMAND) begin
      if (command_query) begin
        merged = row_in;
      end else if (command_enable) begin
        merged[ROW_NEXT +: SEQ_W] = command_start;
        merged[ROW_WS +: SEQ_W] = command_start;
        merged[ROW_SIZE +: 11] = command_size;
        merged[ROW_ENABLE] = 1'b1;
      end else begin
        merged = row_in;
        merged[ROW_ENABLE] = 1'b0;
      end
    end else begin
      merged[ROW_NEXT +: SEQ_W] = new_next;
      merged[ROW_WS +: SEQ_W] = new_ws;
      merged[ROW_SIZE +: 11] = row_size;
      merged[ROW_ENABLE] = row_enable;
    end
  end

  // STAGE 4, WRITE (ODD CYCLE)
  // A query leaves the row unwritten. Its merged row still goes to the write-data flop, which equals the
  // stored row, so the forward to the next operation stays correct.
  logic s4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      write_full <= 1'b0;
      refusing <= '0;
    end else begin
      s4_valid <= s3_valid && !((s3_op == OP_COMMAND) && command_query);
      if (s3_valid) begin
        write_full <= 1'b1;
      end
      if (is_grant) begin
        refusing[s3_requester] <= !grant_ok && !discard;
      end
    end
    if (s3_valid) begin
      write_sid <= s3_sid;
      write_data <= merged;
    end
  end

  // ANSWERS
  // Only a link's grant or discard lowers the session's unnumbered count, since the input's descriptors
  // are counted at steering and only when they leave without a number.
  logic s3_input;

  assign s3_input = (s3_requester == INPUT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_gnt_valid <= '0;
      seq_gnt_ok <= '0;
      seq_gnt_seq <= '0;
      seq_gnt_discard <= '0;
      input_gnt_valid <= 1'b0;
      input_gnt_ok <= 1'b0;
      input_gnt_seq <= '0;
      input_gnt_discard <= 1'b0;
      grant_event <= 1'b0;
      grant_timed <= 1'b0;
      count_down_valid <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        seq_gnt_valid[link] <= is_grant && (s3_requester == REQUESTER_W'(link));
        if (is_grant && (s3_requester == REQUESTER_W'(link))) begin
          seq_gnt_ok[link] <= grant_ok;
          seq_gnt_seq[link] <= row_next;
          seq_gnt_discard[link] <= discard;
        end
      end
      input_gnt_valid <= is_grant && s3_input;
      if (is_grant && s3_input) begin
        input_gnt_ok <= grant_ok;
        input_gnt_seq <= row_next;
        input_gnt_discard <= discard;
      end
      grant_event <= is_grant;
      grant_timed <= is_grant && grant_ok && !s3_contended;
      count_down_valid <= is_grant && !s3_input && (grant_ok || discard);
      discard_event <= is_grant && discard;
    end
    if (is_grant) begin
      count_down_sid <= s3_sid;
      // Two more cycles for the hops between the partition and the top
      grant_latency <= 9'(STAMP_W'(now - s3_stamp)) + 9'd2;
    end
  end

  // WALK ENGINE
  logic [NUM_SESSIONS-1:0] wanted_set;
  logic [NUM_SESSIONS-1:0] wanted_clear;
  logic [NUM_SESSIONS-1:0] pick_candidates;
  logic [NUM_SESSIONS-1:0] pick_above;
  logic [7:0] pick_upper;
  logic [7:0] pick_any;

  always_comb begin
    wanted_set = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (merged_valid[link]) begin
        wanted_set[merged_sid[link]] = 1'b1;
      end
    end
    if (set_done_valid) begin
      wanted_set[set_done_sid] = 1'b1;
    end
    if (((is_grant && near_end) || walk_follow) && !walk_launch) begin
      wanted_set[s3_sid] = 1'b1;
    end
    wanted_clear = '0;
    if (walk_launch || read_hit) begin
      wanted_clear[s3_sid] = 1'b1;
    end
    if (sess_valid && sess_enable && !sess_query && !sweeping && (command_state == COMMAND_IDLE)) begin
      wanted_clear[sess_sid] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sweeping) begin
      walk_wanted <= '0;
    end else begin
      walk_wanted <= (walk_wanted & ~wanted_clear) | wanted_set;
    end
  end

  // Round-robin pick of a session to walk in a free slot, one cycle behind the wanted flags
  always_comb begin
    pick_candidates = walk_wanted;
    if (command_state != COMMAND_IDLE) begin
      pick_candidates[command_sid] = 1'b0;
    end
    pick_above = ~((NUM_SESSIONS'(2) << pick_sid) - NUM_SESSIONS'(1));
    pick_upper = first_set_128(pick_candidates & pick_above);
    pick_any = first_set_128(pick_candidates);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_sid <= '0;
    end else begin
      pick_valid <= pick_any[7];
      if (pick_upper[7]) begin
        pick_sid <= pick_upper[6:0];
      end else if (pick_any[7]) begin
        pick_sid <= pick_any[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      touch_in_flight <= 1'b0;
    end else begin
      if (issue_valid && (issue_op == OP_TOUCH)) begin
        touch_in_flight <= 1'b1;
      end else if (s3_valid && (s3_op == OP_TOUCH)) begin
        touch_in_flight <= 1'b0;
      end
      if (walk_launch) begin
        walk_state <= WALK_BANK;
      end else begin
        unique case (walk_state)
          WALK_IDLE: begin
            if (issue_valid && (issue_op == OP_TOUCH) && !pending_any) begin
              walk_state <= WALK_READ;
            end
          end
          WALK_READ: begin
            if (read_hit) begin
              walk_state <= WALK_IDLE;
            end
          end
          WALK_BANK: begin
            if (sb_op_accept) begin
              walk_state <= WALK_WAIT;
            end
          end
          WALK_WAIT: begin
            if (walk_valid) begin
              walk_state <= WALK_IDLE;
            end
          end
          default: ;
        endcase
      end
    end
    if (walk_launch) begin
      walk_sid <= s3_sid;
      walk_ws <= new_ws[9:0];
    end else if ((walk_state == WALK_IDLE) && issue_valid && (issue_op == OP_TOUCH) && !pending_any) begin
      walk_sid <= pick_sid;
    end
  end

  // Result table. A launch needs a free entry, so a result always finds one.
  always_comb begin
    pending_free = '0;
    pending_first_sid = '0;
    pending_for_command = 1'b0;
    for (int entry = PENDING - 1; entry >= 0; entry--) begin
      if (!pending_valid[entry]) begin
        pending_free = PENDING'(1) << entry;
      end else begin
        pending_first_sid = pending_sid[entry];
        if ((command_state != COMMAND_IDLE) && (pending_sid[entry] == command_sid)) begin
          pending_for_command = 1'b1;
        end
      end
    end
  end

  assign pending_any = |pending_valid;
  assign pending_full = &pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      for (int entry = 0; entry < PENDING; entry++) begin
        if (fold_hit[entry]) begin
          pending_valid[entry] <= 1'b0;
        end else if ((walk_state == WALK_WAIT) && walk_valid && (walk_count != '0) && pending_free[entry]) begin
          pending_valid[entry] <= 1'b1;
        end
      end
    end
    for (int entry = 0; entry < PENDING; entry++) begin
      if ((walk_state == WALK_WAIT) && walk_valid && pending_free[entry]) begin
        pending_sid[entry] <= walk_sid;
        pending_count[entry] <= walk_count;
        pending_end[entry] <= walk_end;
      end
    end
  end

  // SESSION COMMAND
  logic command_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      sess_done <= 1'b0;
      sess_enabled <= 1'b0;
      sess_outstanding <= 1'b0;
    end else begin
      sess_done <= 1'b0;
      unique case (command_state)
        COMMAND_IDLE: begin
          if (sess_valid && !sweeping) begin
            command_state <= COMMAND_HOLD;
          end
        end
        COMMAND_HOLD: begin
          // Wait until the walk engine has let go of this session
          if (((walk_state == WALK_IDLE) || (walk_sid != command_sid)) && !pending_for_command) begin
            command_state <= command_enable ? COMMAND_CLEAR : COMMAND_WRITE;
          end
        end
        COMMAND_CLEAR: begin
          if (command_port && sb_op_accept && (clear_count == 3'd7)) begin
            command_state <= COMMAND_WRITE;
          end
        end
        COMMAND_WRITE: begin
          if (issue_valid && (issue_op == OP_COMMAND)) begin
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          if (s3_valid && (s3_op == OP_COMMAND)) begin
            command_state <= COMMAND_IDLE;
            sess_done <= 1'b1;
            sess_enabled <= row_enable;
            sess_outstanding <= outstanding != '0;
          end
        end
        default: ;
      endcase
    end
    if (command_state == COMMAND_IDLE) begin
      clear_count <= '0;
    end else if (command_port && sb_op_accept) begin
      clear_count <= clear_count + 1'b1;
    end
    if ((command_state == COMMAND_IDLE) && sess_valid && !sweeping) begin
      command_enable <= sess_enable && !sess_query;
      command_query <= sess_query;
      command_sid <= sess_sid;
      command_start <= sess_start;
      command_size <= sess_size;
    end
  end

  // SCOREBOARD PORT
  assign command_port = (walk_state != WALK_BANK) && (command_state == COMMAND_CLEAR);

  always_comb begin
    sb_op_valid = 1'b0;
    sb_op_code = SB_WALK;
    sb_op_bank = walk_ws[8:7];
    sb_op_row = {walk_sid, walk_ws[9]};
    sb_op_bit = walk_ws[6:0];
    if (walk_state == WALK_BANK) begin
      sb_op_valid = 1'b1;
    end else if (command_port) begin
      sb_op_valid = 1'b1;
      sb_op_code = SB_CLEAR;
      sb_op_bank = clear_count[2:1];
      sb_op_row = {command_sid, clear_count[0]};
      sb_op_bit = '0;
    end
  end

  // SRAM
  logic sram_enable;
  logic sram_write;
  logic [SID_W-1:0] sram_address;
  logic [63:0] sram_write_data;

  always_comb begin
    sram_enable = issue_valid || s4_valid || sweeping;
    sram_write = s4_valid || sweeping;
    sram_address = issue_sid;
    sram_write_data = write_data;
    if (sweeping) begin
      sram_enable = !sweep_row[7];
      sram_address = sweep_row[6:0];
      sram_write_data = '0;
    end else if (s4_valid) begin
      sram_address = write_sid;
    end
  end

  sram_128x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(read_data)
  );

endmodule
