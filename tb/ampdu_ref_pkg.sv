package ampdu_ref_pkg;
  import ampdu_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_SESS_WINDOW = 12'h010;
  localparam logic [11:0] REG_SESS_LINKS = 12'h014;
  localparam logic [11:0] REG_SESS_CMD = 12'h018;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h01C;
  localparam logic [11:0] REG_DESC_DROPS = 12'h020;
  localparam logic [11:0] REG_RETRY_DROPS = 12'h024;
  localparam logic [11:0] REG_OVERSIZE_DROPS = 12'h028;
  localparam logic [11:0] REG_REPORT_DROPS = 12'h030;  // plus 4 K
  localparam logic [11:0] REG_SESS_STATUS = 12'h02C;
  localparam logic [11:0] REG_PERF_CTRL = 12'h040;
  localparam logic [11:0] REG_PERF_ANSWERS = 12'h044;
  localparam logic [11:0] REG_PERF_GRANT_BUSY = 12'h048;
  localparam logic [11:0] REG_PERF_GRANT_LAT_MAX = 12'h04C;
  localparam logic [11:0] REG_PERF_BANK_OPS = 12'h050;
  localparam logic [11:0] REG_PERF_BANK_BUSY = 12'h054;
  localparam logic [11:0] REG_PERF_BA_RESOLVE_MAX = 12'h058;
  localparam logic [11:0] REG_LINK_STATE = 12'h400;  // plus 0x200 K plus 4 s

  localparam logic [31:0] ID_VALUE = 32'h414D5044;
  localparam int RETRY_LIMIT_RESET = 4;
  localparam int SEQ_SPACE = 4096;

  // IRQ_STATUS BITS
  localparam int IRQ_DESC_DROP = 0;
  localparam int IRQ_REPORT_DROP = 1;
  localparam int IRQ_RETRY_DROP = 2;
  localparam int IRQ_OVERSIZE_DROP = 3;

  typedef enum int {
    REG_UNMAPPED,
    REG_PCLK,
    REG_CORE
  } reg_domain_e;

  function automatic reg_domain_e reg_domain(logic [11:0] addr);
    if (addr >= REG_LINK_STATE) begin
      return (addr <= 12'hBFC) ? REG_CORE : REG_UNMAPPED;
    end
    case (addr)
      REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_SESS_WINDOW, REG_SESS_LINKS: return REG_PCLK;
      REG_SESS_CMD, REG_SESS_STATUS, REG_RETRY_LIMIT, REG_DESC_DROPS, REG_RETRY_DROPS, REG_OVERSIZE_DROPS: return REG_CORE;
      12'h030, 12'h034, 12'h038, 12'h03C: return REG_CORE;
      REG_PERF_CTRL, REG_PERF_ANSWERS, REG_PERF_GRANT_BUSY, REG_PERF_GRANT_LAT_MAX: return REG_CORE;
      REG_PERF_BANK_OPS, REG_PERF_BANK_BUSY, REG_PERF_BA_RESOLVE_MAX: return REG_CORE;
      default: return REG_UNMAPPED;
    endcase
  endfunction

  // Bits that a write stores and a read returns
  function automatic logic [31:0] reg_rw_mask(logic [11:0] addr);
    if (addr >= REG_LINK_STATE && addr <= 12'hBFC) begin
      return 32'h7FFF_FFFF;
    end
    case (addr)
      REG_IRQ_ENABLE: return 32'h0000_000F;
      REG_SESS_WINDOW: return 32'h07FF_0FFF;
      REG_SESS_LINKS: return 32'h0000_000F;
      REG_RETRY_LIMIT: return 32'h0000_000F;
      REG_SESS_STATUS: return 32'h0000_007F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [11:0] link_state_addr(int link, int sid);
    return REG_LINK_STATE + 12'(link * 'h200) + 12'(sid * 4);
  endfunction

  function automatic int bitmap_bits(logic [1:0] size_code);
    case (size_code)
      BA_SIZE_64: return 64;
      BA_SIZE_256: return 256;
      BA_SIZE_512: return 512;
      default: return 1024;
    endcase
  endfunction

  function automatic int padding_of(int len);
    return (4 - (len % 4)) % 4;
  endfunction

  function automatic int seq_distance(int from_seq, int to_seq);
    return (to_seq - from_seq + SEQ_SPACE) % SEQ_SPACE;
  endfunction

  // MPDU LIFE
  typedef enum int {
    MPDU_QUEUED,
    MPDU_SENDING,
    MPDU_OUTSTANDING,
    MPDU_FAILED,
    MPDU_ACKED,
    MPDU_RETRY_DROPPED,
    MPDU_OVERSIZE_DROPPED,
    MPDU_DESC_DROPPED,
    MPDU_LOST
  } mpdu_state_e;

  typedef enum int {
    REPORT_RESOLVED,
    REPORT_DROPPED
  } report_result_e;

  class mpdu_record;
    int unsigned handle;
    int sid;
    int len;
    int arrival;                   // arrival order within its session
    mpdu_state_e state;
    bit numbered;
    int unsigned offset;           // number minus the session start, unwrapped
    int seq;
    int failures;
    int link;
    bit partial_fit;               // too long for some link of its session, so it may come back through the retry queue
    longint fail_cycle;
    int fail_link;
    int sends;
    int preferred_link;            // link that must resend it, or -1

    function new(int unsigned handle, int sid, int len);
      this.handle = handle;
      this.sid = sid;
      this.len = len;
      this.arrival = 0;
      this.state = MPDU_QUEUED;
      this.numbered = 1'b0;
      this.offset = 0;
      this.seq = 0;
      this.failures = 0;
      this.link = -1;
      this.partial_fit = 1'b0;
      this.fail_cycle = 0;
      this.fail_link = -1;
      this.sends = 0;
      this.preferred_link = -1;
    endfunction

    function bit is_live();
      return state inside {MPDU_QUEUED, MPDU_SENDING, MPDU_OUTSTANDING, MPDU_FAILED};
    endfunction
  endclass

  class session_state;
    bit enabled;
    bit used;
    int start;
    int window;
    int mask;
    int unsigned window_start;     // lowest offset that is neither acknowledged nor dropped
    int unsigned granted;
    int unsigned highest;          // highest offset granted, plus one
    bit resolved[int unsigned];    // resolved offsets at or above window_start
    int unsigned owner[int unsigned];
    int arrival_at[int unsigned];  // arrival of the MPDU that holds each offset, kept for the whole use
    int numbered_arrival;          // latest arrival known to hold a number
    int arrivals;
    int live;
    int failed_waiting;
    int full_start_failures;       // window-start MPDU failed while the window was full

    function new();
      enabled = 1'b0;
      used = 1'b0;
      start = 0;
      window = WINDOW_MAX;
      mask = 0;
      restart();
    endfunction

    function void restart();
      window_start = 0;
      granted = 0;
      highest = 0;
      resolved.delete();
      owner.delete();
      arrival_at.delete();
      numbered_arrival = -1;
      arrivals = 0;
      live = 0;
      failed_waiting = 0;
      full_start_failures = 0;
    endfunction

    function int seq_of(int unsigned offset);
      return int'((start + offset) % SEQ_SPACE);
    endfunction
  endclass

  class link_model;
    // A-MPDU on the mpdu port
    bit building;
    int sid;
    int index;
    int offset;
    int count_limit;
    int length_limit;
    bit seen_new;
    int number;                    // A-MPDUs sent since the core reset
    mpdu_record members[$];

    // A-MPDU waiting for its report
    bit outstanding;
    int out_sid;
    mpdu_record out[$];

    // Order of new MPDUs per session
    int last_arrival[int];
    int unsigned last_offset[int];

    int ampdus;
    int mpdus;

    function new();
      ampdus = 0;
      mpdus = 0;
      clear();
    endfunction

    function void clear();
      building = 1'b0;
      sid = 0;
      index = 0;
      offset = 0;
      count_limit = 1;
      length_limit = 0;
      seen_new = 1'b0;
      number = 0;
      members.delete();
      outstanding = 1'b0;
      out_sid = 0;
      out.delete();
      last_arrival.delete();
      last_offset.delete();
    endfunction
  endclass

  class ampdu_model;
    session_state sessions[NUM_SESSIONS];
    link_model links[NUM_LINKS];
    mpdu_record records[int unsigned];
    int limit_bytes[NUM_LINKS][NUM_SESSIONS];
    int count_field[NUM_LINKS][NUM_SESSIONS];
    bit link_state_known[NUM_LINKS][NUM_SESSIONS];
    int loose_limit_bytes[NUM_LINKS][NUM_SESSIONS];
    int loose_count_field[NUM_LINKS][NUM_SESSIONS];
    longint loose_until[NUM_LINKS][NUM_SESSIONS];
    int retry_limit;

    // COUNTERS AS THE DESIGN SHOULD HOLD THEM
    int desc_drops;
    int retry_drops;
    int oversize_drops;
    int report_drops[NUM_LINKS];
    logic [3:0] irq_events;
    int perf_grants;
    bit answers_exact;             // no session could have met a full window since the PERF clear

    // RUN STATISTICS
    int live;
    int accepted;
    int acked;
    int failures;
    int failed_waiting;
    int peak_failed_waiting;
    int resends;
    int cross_link_resends;
    int reports_resolved;
    mpdu_record last_failed[$];    // failures of the last resolved report

    longint cycle;
    string errors[$];

    function new();
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        sessions[s] = new();
      end
      for (int k = 0; k < NUM_LINKS; k++) begin
        links[k] = new();
        for (int s = 0; s < NUM_SESSIONS; s++) begin
          limit_bytes[k][s] = 0;
          count_field[k][s] = 0;
          link_state_known[k][s] = 1'b0;
          loose_until[k][s] = -1;
        end
      end
      retry_limit = RETRY_LIMIT_RESET;
      irq_events = '0;
      cycle = 0;
      live = 0;
      accepted = 0;
      acked = 0;
      failures = 0;
      failed_waiting = 0;
      peak_failed_waiting = 0;
      resends = 0;
      cross_link_resends = 0;
      reports_resolved = 0;
      clear_counters();
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    function void clear_counters();
      desc_drops = 0;
      retry_drops = 0;
      oversize_drops = 0;
      for (int k = 0; k < NUM_LINKS; k++) begin
        report_drops[k] = 0;
      end
      perf_grants = 0;
      answers_exact = 1'b1;
    endfunction

    // CONFIGURATION
    // The core applies a LINK_STATE write some cycles before the APB access ends, and an A-MPDU that read the
    // old row can start some cycles after. A-MPDUs that start in between may use either row, so they are held
    // to the larger limits.
    localparam longint LINK_STATE_SETTLE_CYCLES = 64;

    function void link_state_write_started(int link, int sid, logic [31:0] value);
      loose_limit_bytes[link][sid] = (int'(value[23:0]) > limit_bytes[link][sid]) ? int'(value[23:0]) : limit_bytes[link][sid];
      loose_count_field[link][sid] = (count_limit_of(int'(value[30:24])) > count_limit(link, sid)) ?
                                     int'(value[30:24]) : count_field[link][sid];
      loose_until[link][sid] = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    function void write_link_state(int link, int sid, logic [31:0] value);
      limit_bytes[link][sid] = int'(value[23:0]);
      count_field[link][sid] = int'(value[30:24]);
      link_state_known[link][sid] = 1'b1;
      if (loose_until[link][sid] >= 0) begin
        loose_until[link][sid] = cycle + LINK_STATE_SETTLE_CYCLES;
      end
    endfunction

    function logic [31:0] link_state_value(int link, int sid);
      return {1'b0, 7'(count_field[link][sid]), 24'(limit_bytes[link][sid])};
    endfunction

    function int count_limit(int link, int sid);
      return count_limit_of(count_field[link][sid]);
    endfunction

    function int count_limit_of(int count);
      if (count > MAX_AMPDU_MPDUS) return MAX_AMPDU_MPDUS;
      if (count == 0) return 1;
      return count;
    endfunction

    function void enable_session(int sid, int start, int window_field, int mask);
      session_state session;
      session = sessions[sid];
      if (session.live != 0) begin
        error($sformatf("session %0d enabled with %0d MPDUs still live", sid, session.live));
      end
      session.enabled = 1'b1;
      session.used = 1'b1;
      session.start = start % SEQ_SPACE;
      session.window = (window_field == 0 || window_field > WINDOW_MAX) ? WINDOW_MAX : window_field;
      session.mask = mask;
      session.restart();
      for (int k = 0; k < NUM_LINKS; k++) begin
        links[k].last_arrival.delete(sid);
        links[k].last_offset.delete(sid);
      end
    endfunction

    // The session keeps its mask in the model, because its numbered MPDUs may still leave on those links.
    // MPDUs without a number are discarded and counted as descriptor drops. Failed MPDUs are taken to wait in
    // the retry queue, where they are dropped. A bench that disables a session must therefore hold no retry of
    // it in a link, and no link of it may be building. The input numbers a descriptor before the model can see
    // it, so every queued MPDU that arrived after the last one seen numbered must have been refused, which a
    // full window ensures.
    function void disable_session(int sid);
      session_state session;
      mpdu_record record;
      session = sessions[sid];
      session.enabled = 1'b0;
      foreach (records[handle]) begin
        record = records[handle];
        if (record.sid != sid || !record.is_live()) begin
          continue;
        end
        if (record.state == MPDU_FAILED) begin
          record.state = MPDU_RETRY_DROPPED;
          failed_waiting--;
          session.failed_waiting--;
          count_retry_drop();
          finish(record);
        end else if (record.state == MPDU_QUEUED && !record.numbered) begin
          if (record.arrival > session.numbered_arrival) begin
            record.state = MPDU_DESC_DROPPED;
            desc_drops++;
            irq_events[IRQ_DESC_DROP] = 1'b1;
            answers_exact = 1'b0;
            live--;
            session.live--;
          end else begin
            // Numbered on a link it is too long for and waiting in the retry queue
            take_number(record, record.arrival);
            record.state = MPDU_RETRY_DROPPED;
            count_retry_drop();
            finish(record);
          end
        end
      end
    endfunction

    function void count_retry_drop();
      retry_drops++;
      irq_events[IRQ_RETRY_DROP] = 1'b1;
    endfunction

    // Busy as SESS_STATUS shows it, once the design has caught up with the ports
    function bit busy(int sid);
      return sessions[sid].live != 0 || sessions[sid].window_start != sessions[sid].highest;
    endfunction

    function void set_retry_limit(int value);
      retry_limit = value;
    endfunction

    // Refusals are not visible at the ports. A session can only be refused once it holds a whole window of
    // grants since its enable, so until then PERF_ANSWERS must equal the grants seen.
    function void clear_perf();
      perf_grants = 0;
      answers_exact = 1'b1;
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        if (sessions[s].enabled && sessions[s].granted >= sessions[s].window) begin
          answers_exact = 1'b0;
        end
      end
    endfunction

    // RESETS
    function void core_reset();
      foreach (records[handle]) begin
        if (records[handle].is_live()) begin
          records[handle].state = MPDU_LOST;
        end
      end
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        sessions[s].enabled = 1'b0;
        sessions[s].live = 0;
        sessions[s].failed_waiting = 0;
      end
      for (int k = 0; k < NUM_LINKS; k++) begin
        links[k].clear();
      end
      live = 0;
      failed_waiting = 0;
      retry_limit = RETRY_LIMIT_RESET;
      clear_counters();
    endfunction

    function void apb_reset();
      irq_events = '0;
    endfunction

    // DESCRIPTOR INPUT
    function void accept_descriptor(logic [127:0] data);
      int sid;
      int len;
      int unsigned handle;
      bit fits_any;
      bit fits_all;
      mpdu_record record;
      session_state session;

      sid = int'(data[QM_SID_LSB +: SID_W]);
      len = int'(data[QM_LEN_LSB +: LEN_W]);
      handle = int'(data[QM_HANDLE_LSB +: HANDLE_W]);
      if (records.exists(handle)) begin
        error($sformatf("testbench reused handle %0h", handle));
        return;
      end
      record = new(handle, sid, len);
      records[handle] = record;
      session = sessions[sid];

      if (!session.enabled || len == 0 || len > MAX_MPDU_BYTES) begin
        record.state = MPDU_DESC_DROPPED;
        desc_drops++;
        irq_events[IRQ_DESC_DROP] = 1'b1;
        return;
      end

      fits_any = 1'b0;
      fits_all = 1'b1;
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (session.mask[k]) begin
          if (!link_state_known[k][sid]) begin
            error($sformatf("session %0d enabled on link %0d without link state", sid, k));
          end
          if (4 + len <= limit_bytes[k][sid]) begin
            fits_any = 1'b1;
          end else begin
            fits_all = 1'b0;
          end
        end
      end

      record.arrival = session.arrivals;
      session.arrivals++;
      accepted++;
      // Numbers follow arrivals one by one, so an MPDU that no link can send holds the number equal to its
      // arrival. Its SET is taken as done at once, which can only widen the window that the bench checks.
      if (!fits_any) begin
        take_number(record, record.arrival);
        record.state = MPDU_OVERSIZE_DROPPED;
        oversize_drops++;
        irq_events[IRQ_OVERSIZE_DROP] = 1'b1;
        live++;
        session.live++;
        finish(record);
        return;
      end
      record.partial_fit = !fits_all;
      live++;
      session.live++;
    endfunction

    // MPDU DESCRIPTOR OUTPUT
    // Returns 1 when the descriptor is the last of its A-MPDU.
    function bit mpdu_transfer(int link, logic [127:0] data);
      mpdu_desc_t desc;
      link_model lm;
      mpdu_record record;
      session_state session;
      int len;
      int expected_pad;
      bit first_transmission;
      string where;

      desc = mpdu_desc_t'(data);
      lm = links[link];
      where = $sformatf("link %0d handle %0h seq %0d index %0d", link, desc.handle, desc.seq, desc.index);
      lm.mpdus++;

      // FRAMING
      if (int'(desc.ampdu_number) != lm.number % 65536) begin
        error($sformatf("%s: A-MPDU number %0d expected %0d", where, desc.ampdu_number, lm.number % 65536));
      end
      if (!lm.building) begin
        if (!desc.first || desc.index != 0 || desc.offset != 0) begin
          error($sformatf("%s: A-MPDU starts without first, index 0 and offset 0 (first %0b offset %0d)",
                          where, desc.first, desc.offset));
        end
        lm.building = 1'b1;
        lm.sid = int'(desc.sid);
        lm.index = 0;
        lm.offset = 0;
        lm.count_limit = count_limit(link, int'(desc.sid));
        lm.length_limit = limit_bytes[link][int'(desc.sid)];
        if (cycle < loose_until[link][int'(desc.sid)]) begin
          lm.count_limit = count_limit_of(loose_count_field[link][int'(desc.sid)]);
          lm.length_limit = loose_limit_bytes[link][int'(desc.sid)];
        end
        lm.seen_new = 1'b0;
        lm.members.delete();
      end else begin
        if (desc.first) begin
          error($sformatf("%s: first set inside an A-MPDU", where));
        end
        if (int'(desc.sid) != lm.sid) begin
          error($sformatf("%s: session %0d inside an A-MPDU of session %0d", where, desc.sid, lm.sid));
        end
      end
      if (int'(desc.index) != lm.index) begin
        error($sformatf("%s: index expected %0d", where, lm.index));
      end
      if (int'(desc.offset) != lm.offset) begin
        error($sformatf("%s: offset %0d expected %0d", where, desc.offset, lm.offset));
      end

      if (records.exists(int'(desc.handle))) begin
        record = records[int'(desc.handle)];
        len = record.len;
      end else begin
        record = null;
        len = int'({desc.delimiter[3:2], desc.delimiter[15:4]});
        error($sformatf("%s: handle was never accepted", where));
      end
      if (desc.delimiter != make_delimiter(LEN_W'(len), desc.first && desc.last)) begin
        error($sformatf("%s: delimiter %h expected %h (length %0d)", where, desc.delimiter,
                        make_delimiter(LEN_W'(len), desc.first && desc.last), len));
      end
      expected_pad = desc.last ? 0 : padding_of(len);
      if (int'(desc.pad) != expected_pad) begin
        error($sformatf("%s: pad %0d expected %0d", where, desc.pad, expected_pad));
      end
      if (lm.index >= lm.count_limit) begin
        error($sformatf("%s: A-MPDU passes its count limit %0d", where, lm.count_limit));
      end
      if (lm.offset + 4 + len > lm.length_limit) begin
        error($sformatf("%s: subframe ends at byte %0d beyond the length limit %0d", where,
                        lm.offset + 4 + len, lm.length_limit));
      end
      lm.index++;
      lm.offset += 4 + len + expected_pad;

      // MPDU STATE
      if (record != null) begin
        session = sessions[record.sid];
        case (record.state)
          MPDU_QUEUED, MPDU_FAILED: begin
            first_transmission = (record.state == MPDU_QUEUED);
            check_fields(link, desc, record, session, first_transmission, where);
            if (!first_transmission) begin
              resends++;
              failed_waiting--;
              session.failed_waiting--;
              if (record.fail_link != link) begin
                cross_link_resends++;
              end
              if (record.preferred_link >= 0 && record.preferred_link != link) begin
                error($sformatf("%s: retry sent on link %0d, though link %0d freed first", where, link,
                                record.preferred_link));
              end
            end
            record.state = MPDU_SENDING;
            record.link = link;
            record.sends++;
            lm.members.push_back(record);
          end
          MPDU_SENDING, MPDU_OUTSTANDING:
            error($sformatf("%s: second copy of a live MPDU (first copy on link %0d)", where, record.link));
          MPDU_ACKED:
            error($sformatf("%s: MPDU sent again after it was acknowledged", where));
          MPDU_RETRY_DROPPED:
            error($sformatf("%s: MPDU sent again after its retry limit", where));
          MPDU_OVERSIZE_DROPPED:
            error($sformatf("%s: MPDU sent although it is too long for every link of its session", where));
          MPDU_DESC_DROPPED:
            error($sformatf("%s: dropped descriptor was sent", where));
          default:
            error($sformatf("%s: MPDU from before a core reset was sent", where));
        endcase
      end

      if (desc.last) begin
        lm.building = 1'b0;
        lm.outstanding = 1'b1;
        lm.out_sid = lm.sid;
        lm.out = lm.members;
        lm.members.delete();
        foreach (lm.out[i]) begin
          lm.out[i].state = MPDU_OUTSTANDING;
        end
        lm.ampdus++;
        lm.number++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void check_fields(int link, mpdu_desc_t desc, mpdu_record record, session_state session,
                               bit first_transmission, string where);
      int distance;
      int unsigned offset;
      link_model lm;
      lm = links[link];

      if (int'(desc.sid) != record.sid) begin
        error($sformatf("%s: session %0d, descriptor had session %0d", where, desc.sid, record.sid));
      end
      if (!session.mask[link]) begin
        error($sformatf("%s: session %0d does not use this link (mask %b)", where, record.sid, session.mask));
      end
      if (int'(desc.retries) != record.failures || desc.retry != (record.failures != 0)) begin
        error($sformatf("%s: retry %0b retries %0d, expected %0d failures", where, desc.retry, desc.retries,
                        record.failures));
      end

      // SEQUENCE NUMBER
      if (record.numbered) begin
        if (int'(desc.seq) != record.seq) begin
          error($sformatf("%s: retry carries a new number, had %0d", where, record.seq));
        end
      end else begin
        distance = seq_distance(session.seq_of(session.window_start), int'(desc.seq));
        if (distance >= session.window) begin
          error($sformatf("%s: number outside the window (start %0d, size %0d)", where,
                          session.seq_of(session.window_start), session.window));
        end else begin
          offset = session.window_start + distance;
          if (session.owner.exists(offset)) begin
            error($sformatf("%s: number already granted to handle %0h", where, session.owner[offset]));
          end else begin
            check_order(record, offset, where);
            take_number(record, offset);
            if (!record.partial_fit) begin
              if (lm.last_offset.exists(record.sid) && offset <= lm.last_offset[record.sid]) begin
                error($sformatf("%s: number not above the previous number of this session on this link", where));
              end
              lm.last_offset[record.sid] = offset;
            end
          end
        end
      end

      // ORDER
      if (!record.partial_fit) begin
        if (first_transmission) begin
          if (lm.last_arrival.exists(record.sid) && record.arrival <= lm.last_arrival[record.sid]) begin
            error($sformatf("%s: new MPDU of session %0d leaves ahead of an earlier arrival", where, record.sid));
          end
          lm.last_arrival[record.sid] = record.arrival;
          lm.seen_new = 1'b1;
        end else if (lm.seen_new) begin
          error($sformatf("%s: retry placed after a new MPDU in one A-MPDU", where));
        end
      end
    endfunction

    function void take_number(mpdu_record record, int unsigned offset);
      session_state session;
      session = sessions[record.sid];
      session.owner[offset] = record.handle;
      session.arrival_at[offset] = record.arrival;
      if (record.arrival > session.numbered_arrival) begin
        session.numbered_arrival = record.arrival;
      end
      record.numbered = 1'b1;
      record.offset = offset;
      record.seq = session.seq_of(offset);
      session.granted++;
      if (offset + 1 > session.highest) begin
        session.highest = offset + 1;
      end
      perf_grants++;
      if (session.granted >= session.window) begin
        answers_exact = 1'b0;
      end
    endfunction

    // ARRIVAL ORDER
    // Any two MPDUs of one use of a session hold numbers in the order of their arrival. Offsets are numbers
    // unwrapped from the session start, so comparing them holds across the 4,096 wrap inside the window.
    function void check_order(mpdu_record record, int unsigned offset, string where);
      session_state session;
      int unsigned neighbour;
      bit ordered;
      session = sessions[record.sid];
      ordered = 1'b1;
      neighbour = offset;
      if (session.arrival_at.prev(neighbour) && session.arrival_at[neighbour] > record.arrival) begin
        error($sformatf("%s: arrival %0d of session %0d numbered after arrival %0d, which holds the lower number %0d",
                        where, record.arrival, record.sid, session.arrival_at[neighbour], session.seq_of(neighbour)));
        ordered = 1'b0;
      end
      neighbour = offset;
      if (session.arrival_at.next(neighbour) && session.arrival_at[neighbour] < record.arrival) begin
        error($sformatf("%s: arrival %0d of session %0d numbered before arrival %0d, which holds the higher number %0d",
                        where, record.arrival, record.sid, session.arrival_at[neighbour], session.seq_of(neighbour)));
        ordered = 1'b0;
      end
      if (ordered && int'(offset) != record.arrival) begin
        error($sformatf("%s: arrival %0d of session %0d holds number start plus %0d, expected start plus %0d",
                        where, record.arrival, record.sid, offset, record.arrival));
      end
    endfunction

    // BLOCK-ACK REPORTS
    function report_result_e report(int link, logic [63:0] beats[$]);
      link_model lm;
      logic [63:0] header;
      int sid;
      int ssn;
      int size;
      int distance;
      int beat;
      bit acknowledged;

      lm = links[link];
      header = beats[0];
      sid = int'(header[BA_SID_LSB +: SID_W]);
      ssn = int'(header[BA_SSN_LSB +: SEQ_W]);
      size = bitmap_bits(header[BA_SIZE_LSB +: 2]);

      last_failed.delete();
      if (!lm.outstanding || sid != lm.out_sid) begin
        report_drops[link]++;
        irq_events[IRQ_REPORT_DROP] = 1'b1;
        return REPORT_DROPPED;
      end

      foreach (lm.out[i]) begin
        acknowledged = 1'b0;
        if (!header[BA_NO_BA]) begin
          distance = seq_distance(ssn, lm.out[i].seq);
          beat = 1 + distance / 64;
          if (distance < size && beat < beats.size()) begin
            acknowledged = beats[beat][distance % 64];
          end
        end
        if (acknowledged) begin
          lm.out[i].state = MPDU_ACKED;
          acked++;
          finish(lm.out[i]);
        end else begin
          fail(link, lm.out[i]);
        end
      end
      lm.outstanding = 1'b0;
      lm.out.delete();
      reports_resolved++;
      return REPORT_RESOLVED;
    endfunction

    function void fail(int link, mpdu_record record);
      session_state session;
      session = sessions[record.sid];
      failures++;
      if (record.numbered && record.offset == session.window_start &&
          session.highest - session.window_start >= session.window) begin
        session.full_start_failures++;
      end
      if (record.failures < 15) begin
        record.failures++;
      end
      if (record.failures >= retry_limit || !session.enabled) begin
        record.state = MPDU_RETRY_DROPPED;
        count_retry_drop();
        finish(record);
      end else begin
        record.state = MPDU_FAILED;
        record.fail_cycle = cycle;
        record.fail_link = link;
        record.preferred_link = -1;
        last_failed.push_back(record);
        failed_waiting++;
        session.failed_waiting++;
        if (failed_waiting > peak_failed_waiting) begin
          peak_failed_waiting = failed_waiting;
        end
      end
    endfunction

    function void finish(mpdu_record record);
      session_state session;
      session = sessions[record.sid];
      live--;
      session.live--;
      session.resolved[record.offset] = 1'b1;
      while (session.resolved.exists(session.window_start)) begin
        session.resolved.delete(session.window_start);
        session.owner.delete(session.window_start);
        session.window_start++;
      end
    endfunction

    // END OF RUN
    function void final_check();
      int shown;
      shown = 0;
      foreach (records[handle]) begin
        if (records[handle].is_live()) begin
          if (shown < 8) begin
            error($sformatf("handle %0h of session %0d neither acknowledged nor dropped (%s, %0d failures, seq %0d)",
                            handle, records[handle].sid, records[handle].state.name(),
                            records[handle].failures, records[handle].seq));
          end
          shown++;
        end
      end
      if (shown > 8) begin
        error($sformatf("%0d more MPDUs neither acknowledged nor dropped", shown - 8));
      end
      for (int s = 0; s < NUM_SESSIONS; s++) begin
        if (sessions[s].used && sessions[s].granted != sessions[s].highest) begin
          error($sformatf("session %0d: %0d numbers granted but the highest is start plus %0d",
                          s, sessions[s].granted, sessions[s].highest - 1));
        end
      end
    endfunction

    function int outstanding_count();
      int count;
      count = 0;
      for (int k = 0; k < NUM_LINKS; k++) begin
        count += links[k].outstanding ? 1 : 0;
      end
      return count;
    endfunction
  endclass

endpackage
