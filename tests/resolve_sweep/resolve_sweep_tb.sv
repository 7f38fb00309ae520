module resolve_sweep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ampdu_pkg::*;

  localparam int BUDGET = 26;               // cycles from the first beat to the last accept
  localparam int CHUNKS = 16;
  localparam int REPORT_BEATS = 17;         // header and sixteen bitmap beats
  localparam int SESSION = 5;               // the reporting session, window start 0
  localparam int SIDE_SESSION = 40;         // walks and SETs of bank b use session 40 + b
  localparam int SIDE_START = 64;           // window start of session 40 + b is 64 + 128 b
  localparam int SIDE_SIZE = 64;
  localparam int PRIME_SESSION = 120;       // rows of the empty updates that set the bank arbiters
  localparam int CASE_TIMEOUT = 400;
  localparam int REST_CYCLES = 2;
  localparam int SETUP_TIMEOUT = 2000;

  // CASE CLASSES
  localparam int CLASS_PLAIN = 0;
  localparam int CLASS_WINDOW = 1;
  localparam int CLASS_ARBITER = 2;
  localparam int CLASS_OFFSET = 3;
  localparam int CLASS_WINDOW_OFFSET = 4;
  localparam int CLASS_TRAFFIC = 5;
  localparam int CLASS_CREDIT = 6;
  localparam int CLASS_ALL = 7;
  localparam int CLASSES = 8;

  typedef struct {
    int sweep_class;
    longint number;
    bit window;                             // own numbers in one window, reports start anywhere in it
    int chunk [NUM_LINKS];                  // start chunk, from the window start for window cases
    int offset [NUM_LINKS];
    int base;                               // multiple of 1,024 added to every start number
    bit phase;                              // phase_odd in the header cycle
    bit traffic;                            // SETs and a walk request in target_bank
    int target_bank;
    int walk_delay;                         // header to walk request, in cycles
    int hold_link;                          // -1 for none
    int per_chunk;                          // own numbers of each link in every chunk
    int pointer [NUM_BANKS];                // link granted last by each bank before the reports
  } sweep_case_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  longint cycle = 0;

  always #0.625 clk = ~clk;

  logic sb_rst_n;
  logic dispatch_rst_n;
  logic regs_rst_n;
  logic [NUM_LINKS-1:0] link_rst_n;
  logic dispatch_hold;
  logic core_busy;
  logic sweeping;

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

  // LINK PORTS
  logic [NUM_LINKS-1:0] ba_valid = '0;
  logic [NUM_LINKS-1:0] ba_ready;
  logic [NUM_LINKS-1:0] ba_last = '0;
  logic [NUM_LINKS-1:0][63:0] ba_data = '0;
  logic [NUM_LINKS-1:0] rec_clear = '0;
  logic [NUM_LINKS-1:0] rec_valid = '0;
  logic [NUM_LINKS-1:0][SLOT_W-1:0] rec_slot = '0;
  logic [NUM_LINKS-1:0][SEQ_W-1:0] rec_seq = '0;
  logic [NUM_LINKS-1:0] amp_sent = '0;
  logic [NUM_LINKS-1:0] idle;
  logic [NUM_LINKS-1:0] sb_valid;
  logic [NUM_LINKS-1:0][SID_W-1:0] sb_sid;
  logic [NUM_LINKS-1:0][2:0] sb_row;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0] sb_mask;
  logic [NUM_LINKS-1:0] sb_last;
  logic [NUM_LINKS-1:0] sb_credit;
  logic [NUM_LINKS-1:0] swallow = '0;
  logic [NUM_LINKS-1:0] link_sb_credit;
  logic [NUM_LINKS-1:0] mem_valid;
  logic [NUM_LINKS-1:0][SLOT_W-1:0] mem_slot;
  logic [NUM_LINKS-1:0][9:0] mem_read_position;
  logic [NUM_LINKS-1:0] retire_valid;
  logic [NUM_LINKS-1:0][SLOT_W-1:0] retire_slot;
  logic [NUM_LINKS-1:0] retire_acked;
  logic [NUM_LINKS-1:0] report_drop;

  // Row updates as sb_system sees them. They pass straight through, except while a case sets the arbiters or
  // holds a link's updates.
  logic [NUM_LINKS-1:0] hold_mode = '0;
  logic [NUM_LINKS-1:0] replay_valid = '0;
  logic [NUM_LINKS-1:0][SID_W-1:0] replay_sid = '0;
  logic [NUM_LINKS-1:0][2:0] replay_row = '0;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0] replay_mask = '0;
  logic [NUM_LINKS-1:0] replay_last = '0;
  logic [NUM_LINKS-1:0] top_sb_valid;
  logic [NUM_LINKS-1:0][SID_W-1:0] top_sb_sid;
  logic [NUM_LINKS-1:0][2:0] top_sb_row;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0] top_sb_mask;
  logic [NUM_LINKS-1:0] top_sb_last;

  // Resolver state seen by the credit checks
  logic [NUM_LINKS-1:0][2:0] link_credits;
  logic [NUM_LINKS-1:0] link_wants_send;
  logic [NUM_LINKS-1:0] link_settled;

  // The slot table answers a read in the next cycle
  logic [9:0] slot_position [NUM_LINKS][SLOTS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    sweep_link u_link (
      .clk(clk),
      .rst_n(link_rst_n[link]),
      .ba_valid(ba_valid[link]),
      .ba_ready(ba_ready[link]),
      .ba_last(ba_last[link]),
      .ba_data(ba_data[link]),
      .rec_clear(rec_clear[link]),
      .rec_sid(SID_W'(SESSION)),
      .rec_valid(rec_valid[link]),
      .rec_slot(rec_slot[link]),
      .rec_seq(rec_seq[link]),
      .amp_sent(amp_sent[link]),
      .idle(idle[link]),
      .sb_valid(sb_valid[link]),
      .sb_sid(sb_sid[link]),
      .sb_row(sb_row[link]),
      .sb_mask(sb_mask[link]),
      .sb_last(sb_last[link]),
      .sb_credit(link_sb_credit[link]),
      .mem_valid(mem_valid[link]),
      .mem_slot(mem_slot[link]),
      .mem_read_position(mem_read_position[link]),
      .retire_valid(retire_valid[link]),
      .retire_slot(retire_slot[link]),
      .retire_acked(retire_acked[link]),
      .report_drop(report_drop[link])
    );

    always_ff @(posedge clk) begin
      if (mem_valid[link]) begin
        mem_read_position[link] <= slot_position[link][mem_slot[link]];
      end
    end

    // Credits of the arbiter setting updates are kept from the link, which never sent them
    assign link_sb_credit[link] = sb_credit[link] && !swallow[link];

    assign top_sb_valid[link] = hold_mode[link] ? replay_valid[link] : sb_valid[link];
    assign top_sb_sid[link] = hold_mode[link] ? replay_sid[link] : sb_sid[link];
    assign top_sb_row[link] = hold_mode[link] ? replay_row[link] : sb_row[link];
    assign top_sb_mask[link] = hold_mode[link] ? replay_mask[link] : sb_mask[link];
    assign top_sb_last[link] = hold_mode[link] ? replay_last[link] : sb_last[link];

    assign link_credits[link] = u_link.u_resolver.sb_credits;
    assign link_wants_send[link] = u_link.u_resolver.ready != '0
                                   && (u_link.u_resolver.settled || u_link.u_resolver.acked_many);
    assign link_settled[link] = u_link.u_resolver.settled;
  end

  // SHARED UNITS OF THE TOP
  logic [NUM_LINKS-1:0] report_start;
  logic set_valid = 1'b0;
  logic set_ready;
  logic [SID_W-1:0] set_sid = '0;
  logic [SEQ_W-1:0] set_seq = '0;
  logic sess_valid = 1'b0;
  logic sess_enable = 1'b0;
  logic sess_query = 1'b0;
  logic [SID_W-1:0] sess_sid = '0;
  logic [SEQ_W-1:0] sess_start = '0;
  logic [10:0] sess_size = '0;
  logic sess_done;
  logic sess_enabled;
  logic sess_outstanding;
  logic input_req_valid = 1'b0;
  logic [SID_W-1:0] input_req_sid = '0;
  logic input_gnt_valid;
  logic input_gnt_ok;
  logic [SEQ_W-1:0] input_gnt_seq;
  logic input_gnt_discard;
  logic [NUM_LINKS-1:0] seq_gnt_valid;
  logic [NUM_LINKS-1:0] seq_gnt_ok;
  logic [NUM_LINKS-1:0][SEQ_W-1:0] seq_gnt_seq;
  logic [NUM_LINKS-1:0] seq_gnt_discard;
  logic count_down_valid;
  logic [SID_W-1:0] count_down_sid;
  logic discard_event;
  logic perf_clear = 1'b0;
  logic [31:0] perf_grants;
  logic [31:0] perf_grant_busy;
  logic [31:0] perf_grant_lat_max;
  logic [31:0] perf_bank_ops;
  logic [31:0] perf_bank_busy;
  logic [31:0] perf_ba_resolve_max;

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
    .test_enable(1'b0),
    .seq_req_valid('0),
    .seq_req_sid('0),
    .seq_req_first('0),
    .seq_gnt_valid(seq_gnt_valid),
    .seq_gnt_ok(seq_gnt_ok),
    .seq_gnt_seq(seq_gnt_seq),
    .seq_gnt_discard(seq_gnt_discard),
    .input_req_valid(input_req_valid),
    .input_req_sid(input_req_sid),
    .input_req_first(1'b1),
    .input_gnt_valid(input_gnt_valid),
    .input_gnt_ok(input_gnt_ok),
    .input_gnt_seq(input_gnt_seq),
    .input_gnt_discard(input_gnt_discard),
    .sb_valid(top_sb_valid),
    .sb_sid(top_sb_sid),
    .sb_row(top_sb_row),
    .sb_mask(top_sb_mask),
    .sb_last(top_sb_last),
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

  // Last grant of each bank arbiter
  logic [NUM_BANKS-1:0][NUM_LINKS+1:0] arbiter_above;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_arbiter
    assign arbiter_above[bank] = u_sb.u_xbar.g_bank[bank].u_arbiter.above_last;
  end

  // Allocator state for the quiet check between cases
  logic alloc_quiet;

  assign alloc_quiet = u_sb.u_alloc.walk_state == 0 && u_sb.u_alloc.pending_valid == '0
                       && !u_sb.u_alloc.touch_in_flight && u_sb.u_alloc.walk_wanted == '0
                       && u_sb.u_alloc.input_count == '0 && u_sb.u_alloc.command_state == 0
                       && !u_sb.u_alloc.s2_valid && !u_sb.u_alloc.s3_valid;

  // RUN SETTINGS
  int shard = 0;
  int shards = 1;
  longint samples = 4096;
  int chunk_mpdus = 0;
  int refine = 32;
  longint unsigned seed = 1;
  int only_class = -1;
  longint only_number = -1;
  bit trace = 1'b0;
  bit events = 1'b0;
  int pointer_code = -1;
  int class_mask = (1 << CLASSES) - 1;

  // RESULTS
  string class_name [CLASSES] = '{"plain", "window", "arbiter", "offset", "woffset", "traffic", "credit", "all"};
  longint class_cases [CLASSES];
  longint class_over [CLASSES];
  int class_worst [CLASSES];
  string class_worst_case [CLASSES];
  int class_phase_worst [CLASSES][2];
  longint class_starved [CLASSES];
  int class_starved_worst [CLASSES];
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // CASE GENERATION
  function automatic longint unsigned mix(longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int draw(ref longint unsigned state, input int limit);
    state = mix(state);
    return int'(state % longint'(limit));
  endfunction

  // Final rows of one report: the row of its last chunk, and the start row when the wrap step runs
  function automatic int final_bank_count(sweep_case_t c, int bank);
    int count = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      int last_row = ((c.chunk[link] + CHUNKS - 1) % CHUNKS) / 2;
      int first_row = c.chunk[link] / 2;
      if ((last_row % NUM_BANKS) == bank || (c.offset[link] != 0 && (first_row % NUM_BANKS) == bank)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int busiest_final_bank(sweep_case_t c);
    int best = 0;
    for (int bank = 1; bank < NUM_BANKS; bank++) begin
      if (final_bank_count(c, bank) > final_bank_count(c, best)) begin
        best = bank;
      end
    end
    return best;
  endfunction

  function automatic longint class_size(int sweep_class);
    case (sweep_class)
      CLASS_PLAIN: return 2 * 65536;
      CLASS_WINDOW: return 2 * 65536;
      CLASS_TRAFFIC: return 65536;
      CLASS_OFFSET: return 2 * samples;
      CLASS_WINDOW_OFFSET: return 2 * samples;
      default: return samples;
    endcase
  endfunction

  // Plain, window and traffic cases take every start chunk combination from the case number. An arbiter case is
  // a plain or window case, number n[39:8] of class n[43:40], with the bank arbiters set by n[7:0].
  function automatic sweep_case_t case_of(int sweep_class, longint number);
    sweep_case_t c;
    longint unsigned state;
    int source_class;
    longint source_number;
    bit zero_offsets;

    source_class = sweep_class == CLASS_ARBITER ? int'(number >> 40) : sweep_class;
    source_number = sweep_class == CLASS_ARBITER ? (number >> 8) & 64'hFF_FFFF_FFFF : number;
    state = mix(seed ^ (longint'(source_class) << 48) ^ longint'(source_number));
    c.sweep_class = sweep_class;
    c.number = number;
    c.window = source_class == CLASS_WINDOW || source_class == CLASS_WINDOW_OFFSET;
    c.traffic = 1'b0;
    c.hold_link = -1;
    c.walk_delay = 0;
    c.target_bank = 0;

    for (int link = 0; link < NUM_LINKS; link++) begin
      if (source_class == CLASS_PLAIN || source_class == CLASS_TRAFFIC) begin
        c.chunk[link] = int'((source_number >> (4 * link)) & 15);
      end else if (source_class == CLASS_WINDOW) begin
        c.chunk[link] = int'((source_number >> (4 * link)) & 15) - 8;
      end else if (source_class == CLASS_WINDOW_OFFSET) begin
        c.chunk[link] = draw(state, CHUNKS) - 8;
      end else begin
        c.chunk[link] = draw(state, CHUNKS);
      end
      c.offset[link] = 0;
      if (source_class == CLASS_OFFSET || source_class == CLASS_WINDOW_OFFSET || source_class == CLASS_ALL
          || (source_class == CLASS_CREDIT && draw(state, 2) == 1)) begin
        c.offset[link] = draw(state, 64);
      end
    end
    c.phase = source_class == CLASS_PLAIN || source_class == CLASS_WINDOW ? source_number[16] : draw(state, 2) == 1;
    c.base = draw(state, 4) * 1024;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      c.pointer[bank] = draw(state, NUM_LINKS);
      if (sweep_class == CLASS_ARBITER) begin
        c.pointer[bank] = int'((number >> (2 * bank)) & 3);
      end else if (pointer_code >= 0) begin
        c.pointer[bank] = (pointer_code >> (2 * bank)) & 3;
      end
    end

    if (source_class == CLASS_TRAFFIC || source_class == CLASS_ALL) begin
      c.traffic = 1'b1;
      c.target_bank = source_class == CLASS_TRAFFIC || draw(state, 2) == 0 ? busiest_final_bank(c)
                                                                          : draw(state, NUM_BANKS);
      c.walk_delay = 6 + draw(state, 16);
    end
    if (source_class == CLASS_CREDIT || source_class == CLASS_ALL) begin
      c.hold_link = draw(state, NUM_LINKS);
    end

    // The number of own numbers in a chunk changes nothing in time while every start is chunk aligned
    zero_offsets = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      zero_offsets &= c.offset[link] == 0;
    end
    c.per_chunk = chunk_mpdus > 0 ? chunk_mpdus : (zero_offsets ? 1 : 4);
    return c;
  endfunction

  function automatic string describe(sweep_case_t c);
    string text;
    string chunks;
    chunks = "chunks";
    if (c.window) begin
      chunks = "window chunks";
    end
    text = $sformatf("%s case %0d: %s %0d %0d %0d %0d, offsets %0d %0d %0d %0d, base %0d, phase_odd %0d",
                     class_name[c.sweep_class], c.number, chunks, c.chunk[0], c.chunk[1], c.chunk[2], c.chunk[3],
                     c.offset[0], c.offset[1], c.offset[2], c.offset[3], c.base, c.phase);
    text = {text, $sformatf(", %0d MPDUs a chunk", c.per_chunk)};
    if (c.traffic) begin
      text = {text, $sformatf(", SETs and walk in bank %0d, walk request %0d cycles after the headers",
                              c.target_bank, c.walk_delay)};
    end
    if (c.hold_link >= 0) begin
      text = {text, $sformatf(", link %0d held", c.hold_link)};
    end
    text = {text, $sformatf(", arbiters after links %0d %0d %0d %0d", c.pointer[0], c.pointer[1], c.pointer[2],
                            c.pointer[3])};
    return text;
  endfunction

  // NUMBER LAYOUT
  // Link k owns the positions p with p mod 4 = 1 and p[3:2] = k, up to four of them in each 64-bit chunk.
  // Position 0, the window start of the session, is never owned, so the session's walks always count 0.
  function automatic int owner_of(int position, int per_chunk);
    if ((position % 4) != 1 || ((position >> 4) & 3) >= per_chunk) begin
      return -1;
    end
    return (position >> 2) & 3;
  endfunction

  // CYCLE ENGINE
  // Every process works at the falling edge: it samples the cycle's flops and drives the cycle's inputs.
  bit report_armed = 1'b0;
  bit report_running = 1'b0;
  bit want_phase = 1'b0;
  longint header_cycle;
  int beat_index [NUM_LINKS];
  logic [63:0] beat [NUM_LINKS][REPORT_BEATS];
  longint beat_cycle [NUM_LINKS][REPORT_BEATS];
  longint start_seen [NUM_LINKS];

  bit set_stream = 1'b0;
  int set_bank = 0;
  int set_count = 0;
  longint walk_cycle = -1;
  int walk_bank = 0;

  int pushed [NUM_LINKS];
  int returned [NUM_LINKS];
  int last_index [NUM_LINKS];
  int last_count [NUM_LINKS];
  longint last_accept [NUM_LINKS];
  int retired [NUM_LINKS];
  int retired_acked [NUM_LINKS];
  bit starved_any;                          // a link with a row ready and all its credits out
  bit starved_final;                        // the same after its last step
  int target_sets;                         // cycles with a SET or a walk waiting for the target bank
  int target_walks;
  bit perf_clear_request = 1'b0;

  int hold_link = -1;
  bit hold_release = 1'b0;
  bit held_out = 1'b0;
  logic [SID_W+3+ROW_BITS:0] held [NUM_LINKS][$];
  logic [SID_W+3+ROW_BITS:0] prime [NUM_LINKS][$];
  int swallow_count [NUM_LINKS];

  task automatic step();
    @(negedge clk);
    cycle++;

    // SAMPLE
    for (int link = 0; link < NUM_LINKS; link++) begin
      swallow[link] = sb_credit[link] && swallow_count[link] > 0;
      if (swallow[link]) begin
        swallow_count[link]--;
      end else if (sb_credit[link]) begin
        returned[link]++;
        if (returned[link] == last_index[link]) begin
          last_accept[link] = cycle - 1;
        end
      end
      if (report_start[link]) begin
        start_seen[link] = cycle;
      end
      if (retire_valid[link]) begin
        retired[link]++;
        retired_acked[link] += int'(retire_acked[link]);
      end
      if (report_drop[link]) begin
        fail($sformatf("link %0d dropped its report", link));
      end
      if (report_running && link_wants_send[link] && link_credits[link] == '0) begin
        starved_any = 1'b1;
        if (link_settled[link]) begin
          starved_final = 1'b1;
        end
      end
    end

    if (report_running && u_sb.u_xbar.set_pending && u_sb.u_xbar.set_pending_seq[8:7] == 2'(set_bank)) begin
      target_sets++;
    end
    if (report_running && u_sb.u_xbar.alloc_valid && u_sb.u_xbar.alloc_bank == 2'(walk_bank)
        && u_sb.u_xbar.alloc_code == SB_WALK) begin
      target_walks++;
    end

    // DRIVE
    perf_clear = perf_clear_request;
    perf_clear_request = 1'b0;

    if (report_armed && ba_ready == '1 && u_sb.phase_odd == want_phase) begin
      report_armed = 1'b0;
      report_running = 1'b1;
      header_cycle = cycle;
      if (events) begin
        $display("  cycle +0: headers accepted, phase_odd %0d", u_sb.phase_odd);
      end
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      if (report_running && beat_index[link] < REPORT_BEATS) begin
        ba_valid[link] = 1'b1;
        ba_data[link] = beat[link][beat_index[link]];
        ba_last[link] = beat_index[link] == REPORT_BEATS - 1;
        if (ba_ready[link]) begin
          beat_cycle[link][beat_index[link]] = cycle;
          beat_index[link]++;
        end
      end else begin
        ba_valid[link] = 1'b0;
        ba_last[link] = 1'b0;
      end
    end

    if (set_stream) begin
      set_valid = 1'b1;
      set_sid = SID_W'(SIDE_SESSION + set_bank);
      set_seq = SEQ_W'(SIDE_START + 128 * set_bank + 1 + (set_count % 63));
      if (set_ready) begin
        set_count++;
      end
    end else begin
      set_valid = 1'b0;
    end

    input_req_valid = cycle == walk_cycle;
    input_req_sid = SID_W'(SIDE_SESSION + walk_bank);

    // A held link's updates queue here and reach the crossbar in order, one a cycle, once released
    for (int link = 0; link < NUM_LINKS; link++) begin
      replay_valid[link] = 1'b0;
      if (prime[link].size() > 0) begin
        replay_valid[link] = 1'b1;
        {replay_last[link], replay_mask[link], replay_row[link], replay_sid[link]} = prime[link].pop_front();
        swallow_count[link]++;
        continue;
      end
      if (link == hold_link) begin
        if (sb_valid[link]) begin
          held[link].push_back({sb_last[link], sb_mask[link], sb_row[link], sb_sid[link]});
        end
        if (!hold_release && link_credits[link] == '0 && link_settled[link] && link_wants_send[link]) begin
          hold_release = 1'b1;
          held_out = 1'b1;
        end
        if (hold_release && held[link].size() > 0) begin
          replay_valid[link] = 1'b1;
          {replay_last[link], replay_mask[link], replay_row[link], replay_sid[link]} = held[link].pop_front();
        end
      end
      if (events && report_running && (top_sb_valid[link] || sb_credit[link] || link_wants_send[link])) begin
        string text;
        text = "";
        if (top_sb_valid[link]) begin
          text = $sformatf("update row %0d, ", top_sb_row[link]);
        end
        if (top_sb_valid[link] && top_sb_last[link]) begin
          text = {text, "last, "};
        end
        if (sb_credit[link]) begin
          text = {text, "accepted in the cycle before, "};
        end
        if (link_wants_send[link]) begin
          text = {text, "row ready, "};
        end
        $display("  cycle +%0d link %0d: %scredits %0d", cycle - header_cycle, link, text, link_credits[link]);
      end
      if (top_sb_valid[link]) begin
        pushed[link]++;
        if (top_sb_last[link]) begin
          last_index[link] = pushed[link];
          last_count[link]++;
        end
      end
    end
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // SESSION COMMANDS
  task automatic enable_session(int sid, int start, int size);
    longint limit;
    step();
    sess_valid = 1'b1;
    sess_enable = 1'b1;
    sess_sid = SID_W'(sid);
    sess_start = SEQ_W'(start);
    sess_size = 11'(size);
    step();
    sess_valid = 1'b0;
    limit = cycle + SETUP_TIMEOUT;
    while (!sess_done && cycle < limit) begin
      step();
    end

    // The answer to a command gives the enable bit from before it, so a query confirms the new one
    sess_valid = 1'b1;
    sess_query = 1'b1;
    step();
    sess_valid = 1'b0;
    sess_query = 1'b0;
    while (!sess_done && cycle < limit) begin
      step();
    end
    if (!sess_done || !sess_enabled) begin
      fail($sformatf("session %0d was not enabled", sid));
    end
  endtask

  // Resolvers idle with no update in flight, and with with_top also the SET buffer and the allocator
  task automatic wait_rest(bit with_top);
    int quiet = 0;
    longint limit = cycle + SETUP_TIMEOUT;
    while (quiet < REST_CYCLES && cycle < limit) begin
      step();
      quiet++;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (!idle[link] || pushed[link] != returned[link] || sb_valid[link] || held[link].size() != 0) begin
          quiet = 0;
        end
      end
      if (with_top && (!set_ready || !alloc_quiet)) begin
        quiet = 0;
      end
    end
    if (quiet < REST_CYCLES) begin
      fail("the units did not come to rest between cases");
    end
  endtask

  // Each bank's arbiter is left after a grant to the named link, by an empty update of that link alone in the bank.
  // The updates go out while the records load.
  task automatic start_arbiters(sweep_case_t c);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      prime[c.pointer[bank]].push_back({1'b0, {ROW_BITS{1'b0}}, 3'(bank), SID_W'(PRIME_SESSION)});
    end
    hold_mode = '1;
  endtask

  task automatic finish_arbiters(sweep_case_t c);
    longint limit;
    bit busy;
    limit = cycle + SETUP_TIMEOUT;
    busy = 1'b1;
    while (busy && cycle < limit) begin
      busy = 1'b0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (prime[link].size() > 0 || swallow_count[link] > 0) begin
          busy = 1'b1;
        end
      end
      if (busy) begin
        step();
      end
    end
    hold_mode = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (arbiter_above[bank] != ~(((NUM_LINKS+2)'(1) << (c.pointer[bank] + 1)) - (NUM_LINKS+2)'(1))) begin
        fail($sformatf("%s: arbiter of bank %0d not left after link %0d", describe(c), bank, c.pointer[bank]));
      end
    end
  endtask

  task automatic wait_top_rest();
    int quiet = 0;
    longint limit = cycle + SETUP_TIMEOUT;
    while (quiet < REST_CYCLES && cycle < limit) begin
      step();
      quiet = set_ready && alloc_quiet ? quiet + 1 : 0;
    end
    if (quiet < REST_CYCLES) begin
      fail("the allocator did not come to rest before the reports");
    end
  endtask

  // ONE CASE
  task automatic run_case(sweep_case_t c, output int resolution);
    int ssn [NUM_LINKS];
    int numbers [NUM_LINKS][$];
    int port_longest;
    int mpdus;
    int covered [NUM_LINKS];
    longint limit;
    bit done;

    wait_rest(1'b0);
    wait_top_rest();
    start_arbiters(c);

    // Own numbers of each link in increasing order, from its start number or from the window start
    for (int link = 0; link < NUM_LINKS; link++) begin
      int first;
      ssn[link] = (c.base + 64 * c.chunk[link] + c.offset[link] + 4096) % 4096;
      first = c.window ? c.base : ssn[link];
      numbers[link] = {};
      covered[link] = 0;
      for (int distance = 0; distance < 1024; distance++) begin
        if (owner_of((first + distance) % 1024, c.per_chunk) == link) begin
          numbers[link].push_back((first + distance) % 4096);
          if (((first + distance - ssn[link] + 4096) % 4096) < 1024) begin
            covered[link]++;
          end
        end
      end
    end
    mpdus = numbers[0].size();

    // A-MPDU records
    step();
    rec_clear = '1;
    step();
    rec_clear = '0;
    for (int index = 0; index < mpdus; index++) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        rec_valid[link] = 1'b1;
        rec_slot[link] = SLOT_W'(link * MAX_AMPDU_MPDUS + index);
        rec_seq[link] = SEQ_W'(numbers[link][index]);
        slot_position[link][link * MAX_AMPDU_MPDUS + index] = 10'(numbers[link][index]);
      end
      step();
    end
    rec_valid = '0;
    amp_sent = '1;
    step();
    amp_sent = '0;
    finish_arbiters(c);
    perf_clear_request = 1'b1;
    step();

    // Reports that acknowledge every number of the session that they cover, own or not
    for (int link = 0; link < NUM_LINKS; link++) begin
      beat[link][0] = '0;
      beat[link][0][BA_SID_LSB +: SID_W] = SID_W'(SESSION);
      beat[link][0][BA_SSN_LSB +: SEQ_W] = SEQ_W'(ssn[link]);
      beat[link][0][BA_SIZE_LSB +: 2] = BA_SIZE_1024;
      for (int word = 0; word < 16; word++) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          int number;
          number = (ssn[link] + 64 * word + bit_index) % 4096;
          beat[link][word + 1][bit_index] = owner_of(number % 1024, c.per_chunk) >= 0
                                            && (!c.window || ((number - c.base + 4096) % 4096) < 1024);
        end
      end
      beat_index[link] = 0;
      pushed[link] = 0;
      returned[link] = 0;
      last_index[link] = -1;
      last_count[link] = 0;
      last_accept[link] = -1;
      retired[link] = 0;
      retired_acked[link] = 0;
      start_seen[link] = -1;
    end
    starved_any = 1'b0;
    starved_final = 1'b0;
    target_sets = 0;
    target_walks = 0;

    hold_link = c.hold_link;
    hold_release = 1'b0;
    held_out = 1'b0;
    if (hold_link >= 0) begin
      hold_mode[hold_link] = 1'b1;
    end
    if (c.traffic) begin
      set_bank = c.target_bank;
      walk_bank = c.target_bank;
      set_stream = 1'b1;
    end
    want_phase = c.phase;
    report_armed = 1'b1;

    // Run until every last update has been accepted
    limit = cycle + CASE_TIMEOUT;
    done = 1'b0;
    while (!done && cycle < limit) begin
      step();
      if (report_running && c.traffic && walk_cycle < header_cycle) begin
        walk_cycle = header_cycle + c.walk_delay;
      end
      done = report_running;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (last_accept[link] < 0 || beat_index[link] < REPORT_BEATS) begin
          done = 1'b0;
        end
      end
    end
    set_stream = 1'b0;
    report_running = 1'b0;
    report_armed = 1'b0;
    walk_cycle = -1;

    // Retirement and counters
    steps(3);
    wait_rest(1'b0);
    hold_mode = '0;
    hold_link = -1;

    port_longest = 0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      int taken;
      taken = last_accept[link] < 0 ? CASE_TIMEOUT : int'(last_accept[link] - header_cycle);
      if (taken > port_longest) begin
        port_longest = taken;
      end
      if (last_accept[link] < 0) begin
        fail($sformatf("%s: link %0d never had its last update accepted", describe(c), link));
      end
      if (beat_cycle[link][0] != header_cycle
          || beat_cycle[link][REPORT_BEATS-1] != header_cycle + REPORT_BEATS - 1) begin
        fail($sformatf("%s: link %0d took its beats from cycle %0d to %0d, not back to back from %0d", describe(c),
                       link, beat_cycle[link][0], beat_cycle[link][REPORT_BEATS-1], header_cycle));
      end
      if (start_seen[link] != header_cycle + 1) begin
        fail($sformatf("%s: report_start of link %0d in cycle %0d, header in %0d", describe(c), link,
                       start_seen[link], header_cycle));
      end
      if (last_count[link] != 1) begin
        fail($sformatf("%s: link %0d marked %0d updates last", describe(c), link, last_count[link]));
      end
      if (retired[link] != mpdus || retired_acked[link] != covered[link]) begin
        fail($sformatf("%s: link %0d retired %0d of %0d MPDUs, %0d acknowledged of %0d covered", describe(c), link,
                       retired[link], mpdus, retired_acked[link], covered[link]));
      end
    end
    if (perf_ba_resolve_max != 32'(port_longest)) begin
      fail($sformatf("%s: perf_ba_resolve_max %0d, ports %0d", describe(c), perf_ba_resolve_max, port_longest));
    end
    if (c.hold_link >= 0 && !held_out) begin
      fail($sformatf("%s: the held link never had its credits out with its final rows ready", describe(c)));
    end
    if (c.traffic && (target_sets == 0 || target_walks == 0)) begin
      fail($sformatf("%s: a SET waited %0d cycles and a walk %0d cycles for bank %0d during the reports", describe(c),
                     target_sets, target_walks, c.target_bank));
    end
    resolution = port_longest;

    if (trace) begin
      $display("%s: %0d cycles, link accepts %0d %0d %0d %0d, updates %0d %0d %0d %0d, %s %0d, %s %0d",
               describe(c), resolution, last_accept[0] - header_cycle, last_accept[1] - header_cycle,
               last_accept[2] - header_cycle, last_accept[3] - header_cycle, pushed[0], pushed[1], pushed[2],
               pushed[3], "credits out", starved_any, "at the final rows", starved_final);
    end
  endtask

  // RECORDING
  function automatic void record(sweep_case_t c, int resolution);
    int k = c.sweep_class;
    class_cases[k]++;
    if (resolution > BUDGET) begin
      class_over[k]++;
    end
    if (resolution > class_worst[k]) begin
      class_worst[k] = resolution;
      class_worst_case[k] = describe(c);
    end
    if (resolution > class_phase_worst[k][c.phase]) begin
      class_phase_worst[k][c.phase] = resolution;
    end
    if (starved_final) begin
      class_starved[k]++;
      if (resolution > class_starved_worst[k]) begin
        class_starved_worst[k] = resolution;
      end
    end
  endfunction

  // LONGEST PLAIN AND WINDOW CASES
  typedef struct {
    int sweep_class;
    longint number;
    int resolution;
  } refine_case_t;

  refine_case_t refine_plain [$];
  refine_case_t refine_window [$];

  // Kept in descending order by insertion, the earlier case first among equals. The queue is copied in and out,
  // because an insert into an element of an array of queues was lost inside a function under Verilator 5.046.
  function automatic void keep_longest(int sweep_class, longint number, int resolution);
    refine_case_t longest [$];
    int position;
    longest = sweep_class == CLASS_PLAIN ? refine_plain : refine_window;
    position = longest.size();
    while (position > 0 && longest[position-1].resolution < resolution) begin
      position--;
    end
    if (position < refine) begin
      longest.insert(position, '{sweep_class, number, resolution});
      if (longest.size() > refine) begin
        void'(longest.pop_back());
      end
    end
    if (sweep_class == CLASS_PLAIN) begin
      refine_plain = longest;
    end else begin
      refine_window = longest;
    end
  endfunction

  // MAIN
  initial begin
    int resolution;
    int overall;
    string overall_case;
    longint over_total;

    void'($value$plusargs("shard=%d", shard));
    void'($value$plusargs("shards=%d", shards));
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("chunk_mpdus=%d", chunk_mpdus));
    void'($value$plusargs("refine=%d", refine));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("class=%d", only_class));
    void'($value$plusargs("case=%d", only_number));
    trace = $test$plusargs("trace");
    events = $test$plusargs("events");
    void'($value$plusargs("pointer=%d", pointer_code));
    void'($value$plusargs("classes=%d", class_mask));

    // Reset, then the sweep of the banks
    steps(8);
    core_rst_n = 1'b1;
    steps(4);
    while (sweeping || link_rst_n != '1) begin
      step();
    end

    enable_session(SESSION, 0, 1024);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      enable_session(SIDE_SESSION + bank, SIDE_START + 128 * bank, SIDE_SIZE);
    end

    for (int k = 0; k < CLASSES; k++) begin
      class_cases[k] = 0;
      class_over[k] = 0;
      class_worst[k] = 0;
      class_worst_case[k] = "none";
      class_phase_worst[k] = '{0, 0};
      class_starved[k] = 0;
      class_starved_worst[k] = 0;
    end

    for (int k = 0; k < CLASSES; k++) begin
      if ((only_class >= 0 && k != only_class) || (only_class < 0 && !class_mask[k])) begin
        continue;
      end

      // Arbiter cases: the longest plain and window cases of this process again, under every arbiter setting
      if (k == CLASS_ARBITER && only_number < 0) begin
        for (int source = 0; source < 2; source++) begin
          refine_case_t longest [$];
          longest = source == 0 ? refine_plain : refine_window;
          foreach (longest[index]) begin
            for (int code = 0; code < 256; code++) begin
              sweep_case_t c;
              c = case_of(CLASS_ARBITER, (longint'(longest[index].sweep_class) << 40) + (longest[index].number << 8)
                                         + longint'(code));
              run_case(c, resolution);
              record(c, resolution);
            end
          end
        end
        continue;
      end

      for (longint number = only_number >= 0 ? only_number : shard; number < class_size(k) || only_number >= 0;
           number += shards) begin
        sweep_case_t c;
        c = case_of(k, number);
        run_case(c, resolution);
        record(c, resolution);
        if (k == CLASS_PLAIN || k == CLASS_WINDOW) begin
          keep_longest(k, number, resolution);
        end
        if (error_count > 20 || only_number >= 0) begin
          break;
        end
      end
    end

    // Summary
    overall = 0;
    overall_case = "none";
    over_total = 0;
    for (int k = 0; k < CLASSES; k++) begin
      if (class_cases[k] == 0) begin
        continue;
      end
      $display("RESULT %s cases %0d over %0d longest %0d even %0d odd %0d credits_out %0d credits_out_longest %0d",
               class_name[k], class_cases[k], class_over[k], class_worst[k], class_phase_worst[k][0],
               class_phase_worst[k][1], class_starved[k], class_starved_worst[k]);
      $display("WORST %s %0d %s", class_name[k], class_worst[k], class_worst_case[k]);
      over_total += class_over[k];
      if (class_worst[k] > overall) begin
        overall = class_worst[k];
        overall_case = class_worst_case[k];
      end
    end
    $display("BUDGET %0d", BUDGET);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0 && over_total == 0) begin
      $display("SWEEP PASS");
    end else begin
      $display("SWEEP FAIL: %0d cases over %0d cycles, %0d errors, longest %0d cycles in %s", over_total, BUDGET,
               error_count, overall, overall_case);
    end
    $finish;
  end

endmodule
