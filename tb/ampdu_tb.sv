module ampdu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ampdu_pkg::*;
  import ampdu_ref_pkg::*;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam int SWEEP_MIN_CYCLES = 256;    // 1,024 bank rows over four single-port banks
  localparam int RESET_QUIET_CYCLES = 8;    // synchronizer, partition boundary and port registers
  localparam int APB_TIMEOUT = 200;
  localparam int APB_RESET_WAITS = 2;       // pclk cycles an access waits after presetn rises
  localparam int STALL_CYCLES = 4000;
  localparam int SLOW_LINK_MARGIN = 250;    // cycles the slow link stays busy after a fast-link report
  localparam int DRAIN_SETTLE_CYCLES = 64;  // drops, walks and counters after the last report
  localparam int SETTLE_CYCLES = 80;        // steering, free-slot counts and a refused build

  // Random streams
  localparam int RNG_MAIN = 0;
  localparam int RNG_QM = 1;
  localparam int RNG_READY = 2;
  localparam int RNG_MAC = 3;               // plus the link number

  // RUN SELECTION
  string test_name = "workload";
  string phase_name = "workload";
  int unsigned seed = 1;
  real clk_period_ns = 1.25;
  longint watchdog_cycles = 20000;         // from the start of the current phase
  longint phase_start = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  // QUEUE MANAGER
  logic qm_desc_valid = 1'b0;
  wire qm_desc_ready;
  logic [127:0] qm_desc_data = '0;

  // LINKS
  wire [NUM_LINKS-1:0] mpdu_valid;
  logic [NUM_LINKS-1:0] mpdu_ready = '0;
  wire [127:0] mpdu_data [NUM_LINKS];
  logic [NUM_LINKS-1:0] ba_valid = '0;
  wire [NUM_LINKS-1:0] ba_ready;
  logic [NUM_LINKS-1:0] ba_last = '0;
  logic [63:0] ba_data [NUM_LINKS] = '{default: '0};

  // SCAN
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  ampdu_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .qm_desc_valid(qm_desc_valid),
    .qm_desc_ready(qm_desc_ready),
    .qm_desc_data(qm_desc_data),
    .mpdu0_valid(mpdu_valid[0]),
    .mpdu0_ready(mpdu_ready[0]),
    .mpdu0_data(mpdu_data[0]),
    .ba0_valid(ba_valid[0]),
    .ba0_ready(ba_ready[0]),
    .ba0_last(ba_last[0]),
    .ba0_data(ba_data[0]),
    .mpdu1_valid(mpdu_valid[1]),
    .mpdu1_ready(mpdu_ready[1]),
    .mpdu1_data(mpdu_data[1]),
    .ba1_valid(ba_valid[1]),
    .ba1_ready(ba_ready[1]),
    .ba1_last(ba_last[1]),
    .ba1_data(ba_data[1]),
    .mpdu2_valid(mpdu_valid[2]),
    .mpdu2_ready(mpdu_ready[2]),
    .mpdu2_data(mpdu_data[2]),
    .ba2_valid(ba_valid[2]),
    .ba2_ready(ba_ready[2]),
    .ba2_last(ba_last[2]),
    .ba2_data(ba_data[2]),
    .mpdu3_valid(mpdu_valid[3]),
    .mpdu3_ready(mpdu_ready[3]),
    .mpdu3_data(mpdu_data[3]),
    .ba3_valid(ba_valid[3]),
    .ba3_ready(ba_ready[3]),
    .ba3_last(ba_last[3]),
    .ba3_data(ba_data[3]),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.25;
    end
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end
  end

  // Bench processes sample at the rising edge and drive at the falling edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RANDOM NUMBERS
  longint unsigned rng_state [8] = '{default: 64'h1};

  function automatic int unsigned draw(int stream);
    longint unsigned x;
    x = rng_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state[stream] = x;
    return int'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int range(int stream, int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    if (percent >= 100) begin
      return 1'b1;
    end
    return (draw(stream) % 100) < percent;
  endfunction

  // ERRORS AND END OF RUN
  ampdu_model model;
  int error_count = 0;
  bit finishing = 1'b0;
  bit beats_paced = 1'b0;                   // the MAC held report beats back since the register was cleared
  int resolve_longest = 0;                  // PERF_BA_RESOLVE_MAX over the run
  longint perf_clear_cycle = 0;             // start of the last PERF_CTRL write

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void flush_model_errors();
    if (model == null) begin
      return;
    end
    while (model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end
  endfunction

  // The watchdog calls this while another process may be driving APB, so it leaves the last read out
  task automatic finish_run(input bit read_resolve = 1'b1);
    longint run_cycles;
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    run_cycles = cycle;
    if (read_resolve) begin
      note_resolve();
    end
    flush_model_errors();
    $display("FIGURE cycles %0d", run_cycles);
    $display("FIGURE ba_resolve_cycles %0d", resolve_longest);
    if (model != null) begin
      $display("run %s: %0d descriptors accepted, %0d MPDUs acknowledged, %0d failures, %0d resends, %0d reports",
               test_name, model.accepted, model.acked, model.failures, model.resends, model.reports_resolved);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // QUEUE MANAGER SETTINGS
  bit qm_enable = 1'b0;
  int qm_budget = 0;
  int qm_gap_pct = 0;
  int qm_sessions [$];
  int qm_bad_pct = 0;
  int qm_bad_sid = 127;
  int qm_len_min = 64;
  int qm_len_max = 1500;
  int qm_long_pct = 0;
  int qm_long_min = 1501;
  int unsigned next_handle = 1;            // descriptors made so far, plus one
  logic [127:0] qm_directed [$];           // offered ahead of random traffic

  // MAC SETTINGS
  int ready_pct [NUM_LINKS] = '{default: 100};
  int stall_pct = 0;                        // chance per cycle that the MAC starts a long ready stall
  int stall_max = 0;
  int air_min [NUM_LINKS] = '{default: 40};
  int air_max [NUM_LINKS] = '{default: 120};
  int loss_pct [NUM_LINKS] = '{default: 5};
  int noba_pct = 0;
  int wrong_pct = 0;
  int spurious_pct = 0;
  int trunc_pct = 0;
  int extend_pct = 0;
  int noise_pct = 0;
  int beat_gap_pct = 0;
  int ssn_back_pct = 0;
  int ssn_random_pct = 0;
  int ssn_wrap_pct = 0;                     // 1,024-bit bitmap whose last word reaches an own number
  int wrap_reports = 0;
  bit nack_once [int unsigned];             // handles that fail in the next report that carries them
  int ssn_ahead [NUM_LINKS] = '{default: 0}; // next report's start minus its lowest own number, if not 0
  int foreign_ack [NUM_LINKS] = '{default: -1}; // number that the next report also marks, whoever holds it
  int header_pause [NUM_LINKS] = '{default: 0}; // cycles between the next report's header and its first bitmap beat
  int fixed_ssn [NUM_LINKS] = '{default: -1};    // start number of the next report, 1,024 bits, if not -1
  bit fit_reports = 1'b0;                   // smallest bitmap that reaches every own number from the lowest
  int size_weight [4] = '{1, 1, 1, 1};
  logic [NUM_LINKS-1:0] sync_mask = '0;
  int fail_start_left [NUM_SESSIONS] = '{default: 0};
  int fast_link = -1;
  int slow_link = -1;
  logic [NUM_LINKS-1:0] report_hold = '0;   // reports wait while set

  // MONITOR STATE
  bit checks_on = 1'b0;
  bit in_core_reset = 1'b1;
  bit in_apb_reset = 1'b0;
  bit expect_quiet = 1'b0;
  int core_epoch = 0;
  longint last_progress = 0;
  bit awaiting [NUM_LINKS] = '{default: 1'b0};
  bit outstanding_offer_seen [NUM_LINKS] = '{default: 1'b0};
  longint ampdu_done_cycle [NUM_LINKS] = '{default: 0};
  int ba_taken [NUM_LINKS] = '{default: 0};
  logic [63:0] beats_rx [NUM_LINKS][$];
  logic [63:0] tx_beats [NUM_LINKS][$];
  bit expect_drop [NUM_LINKS] = '{default: 1'b0};
  bit held_valid [NUM_LINKS] = '{default: 1'b0};
  logic [127:0] held_data [NUM_LINKS] = '{default: '0};
  bit mac_busy [NUM_LINKS] = '{default: 1'b0};
  bit mac_hold [NUM_LINKS] = '{default: 1'b0};
  logic [NUM_LINKS-1:0] barrier_ready = '0;
  longint due_cycle [NUM_LINKS] = '{default: 0};
  int mpdus_seen [NUM_LINKS] = '{default: 0};
  int reports_seen [NUM_LINKS] = '{default: 0};
  int synchronized_reports = 0;
  longint report_first_cycle [NUM_LINKS] = '{default: -1};  // first beat of the latest report taken
  longint report_last_cycle [NUM_LINKS] = '{default: -1};
  longint last_activity [NUM_LINKS] = '{default: 0};       // last MPDU offered or report beat taken
  int last_report_mpdus [NUM_LINKS] = '{default: 0};        // MPDUs that the latest resolved report covered
  int hold_from_arrival [NUM_LINKS] = '{default: -1};       // hold the report of the first A-MPDU with this arrival or later
  bit reports_since_reset = 1'b0;
  int mpdus_in_apb_reset = 0;
  int preferred_marked = 0;

  // Register values that the pclk domain holds
  logic [31:0] irq_enable_value = '0;
  logic [31:0] sess_window_value = '0;
  logic [31:0] sess_links_value = '0;

  task automatic watchdog();
    while (cycle < phase_start + watchdog_cycles) begin
      repeat (1000) @(negedge clk);
      if (model != null && model.live > 0 && cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles with %0d MPDUs live", STALL_CYCLES, model.live));
        dump_state();
        finish_run(1'b0);
      end
    end
    fail($sformatf("watchdog: run %s passed %0d cycles in one phase", test_name, watchdog_cycles));
    dump_state();
    finish_run(1'b0);
  endtask

  // APB DRIVER
  bit apb_busy = 1'b0;
  bit apb_abort = 1'b0;

  always @(negedge pclk) begin
    if (!apb_busy) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  // With now set the caller stands at a falling pclk edge and the setup phase starts at once.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit now,
                              output logic [31:0] rdata, output bit error, output int waits, output bit completed);
    apb_busy = 1'b1;
    completed = 1'b0;
    error = 1'b0;
    waits = 0;
    rdata = '0;
    if (!now) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'(draw(RNG_MAIN));
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_abort) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        rdata = apb_prdata;
        error = (apb_pslverr === 1'b1);
        if ($isunknown(apb_pslverr)) begin
          fail($sformatf("apb_pslverr unknown at the end of an access to %h", addr));
        end
        if (!write && !error && $isunknown(apb_prdata)) begin
          fail($sformatf("apb_prdata unknown reading %h", addr));
        end
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready unknown during an access to %h", addr));
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h not completed after %0d pclk cycles", addr, waits));
        break;
      end
    end
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    bit completed;
    apb_transfer(1'b1, addr, data, 1'b0, rdata, error, waits, completed);
    if (!completed || error) begin
      fail($sformatf("APB write of %h to %h failed (pslverr %0b)", data, addr, error));
    end
    if (completed && reg_domain(addr) == REG_PCLK && waits != 0) begin
      fail($sformatf("APB write to pclk register %h took %0d wait states", addr, waits));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    bit completed;
    apb_transfer(1'b0, addr, '0, 1'b0, data, error, waits, completed);
    if (!completed || error) begin
      fail($sformatf("APB read of %h failed (pslverr %0b)", addr, error));
    end
    if (completed && reg_domain(addr) == REG_PCLK && waits != 0) begin
      fail($sformatf("APB read of pclk register %h took %0d wait states", addr, waits));
    end
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
    end
  endtask

  // An access that must end at once with pslverr
  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input string why);
    logic [31:0] data;
    bit error;
    int waits;
    bit completed;
    apb_transfer(write, addr, 32'(draw(RNG_MAIN)), 1'b0, data, error, waits, completed);
    if (!completed || !error) begin
      fail($sformatf("%s access to %h did not end with pslverr (%s)", write ? "write" : "read", addr, why));
    end else if (waits != 0) begin
      fail($sformatf("pslverr for %h came after %0d wait states (%s)", addr, waits, why));
    end
  endtask

  // REGISTER HELPERS
  task automatic write_link_state(int link, int sid, int limit, int count);
    logic [31:0] value;
    value = {1'b0, 7'(count), 24'(limit)};
    model.link_state_write_started(link, sid, value);
    apb_write(link_state_addr(link, sid), value);
    model.write_link_state(link, sid, value);
  endtask

  task automatic enable_session(int sid, int start, int window, int mask);
    sess_window_value = {5'b0, 11'(window), 4'b0, 12'(start)};
    sess_links_value = {28'b0, 4'(mask)};
    apb_write(REG_SESS_WINDOW, sess_window_value);
    apb_write(REG_SESS_LINKS, sess_links_value);
    apb_write(REG_SESS_CMD, {23'b0, 1'b1, 1'b0, 7'(sid)});
    model.enable_session(sid, start, window, mask);
  endtask

  task automatic disable_session(int sid);
    apb_write(REG_SESS_CMD, {23'b0, 1'b0, 1'b0, 7'(sid)});
    model.disable_session(sid);
  endtask

  task automatic read_sess_status(input int sid, output bit enabled, output bit busy);
    logic [31:0] data;
    apb_write(REG_SESS_STATUS, 32'(sid));
    apb_read(REG_SESS_STATUS, data);
    if (int'(data[6:0]) != sid) begin
      fail($sformatf("SESS_STATUS reads session %0d, %0d was selected", data[6:0], sid));
    end
    enabled = data[8];
    busy = data[9];
  endtask

  task automatic check_sess_status(input int sid, input bit enabled, input bit busy, input string when);
    bit enabled_read;
    bit busy_read;
    read_sess_status(sid, enabled_read, busy_read);
    if (enabled_read !== enabled || busy_read !== busy) begin
      fail($sformatf("SESS_STATUS of session %0d %s: enabled %0b busy %0b, expected %0b %0b", sid, when,
                     enabled_read, busy_read, enabled, busy));
    end
  endtask

  // Polls the busy bit until it clears; returns the cycles taken
  task automatic wait_not_busy(input int sid, input int limit_cycles, output longint taken);
    bit enabled;
    bit busy;
    longint start;
    start = cycle;
    forever begin
      read_sess_status(sid, enabled, busy);
      if (!busy || cycle > start + limit_cycles) begin
        break;
      end
    end
    taken = cycle - start;
    if (busy) begin
      fail($sformatf("session %0d still busy %0d cycles after its disable", sid, limit_cycles));
      dump_state();
    end
  endtask

  // Drops and walks go on after the bench's model has closed a window, so the session is polled until its
  // window start has reached next
  task automatic wait_window_closed(input int sid, input int limit_cycles);
    bit enabled;
    bit busy;
    longint start;
    start = cycle;
    do begin
      read_sess_status(sid, enabled, busy);
    end while (busy && cycle < start + limit_cycles);
    if (busy) begin
      fail($sformatf("session %0d still busy %0d cycles after the bench saw its last MPDU resolved", sid,
                     limit_cycles));
    end
  endtask

  // An enable that must be refused. The core may take its time, but the access must end with pslverr.
  task automatic enable_refused(int sid, int start, int window, int mask, input string why);
    logic [31:0] data;
    bit error;
    int waits;
    bit completed;
    sess_window_value = {5'b0, 11'(window), 4'b0, 12'(start)};
    sess_links_value = {28'b0, 4'(mask)};
    apb_write(REG_SESS_WINDOW, sess_window_value);
    apb_write(REG_SESS_LINKS, sess_links_value);
    apb_transfer(1'b1, REG_SESS_CMD, {23'b0, 1'b1, 1'b0, 7'(sid)}, 1'b0, data, error, waits, completed);
    if (!completed || !error) begin
      fail($sformatf("enable of session %0d %s did not end with pslverr", sid, why));
    end
  endtask

  // Link state on every link of the mask, then the session
  task automatic setup_session(int sid, int mask, int start, int window, int limit, int count);
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (mask[k]) begin
        write_link_state(k, sid, limit, count);
      end
    end
    enable_session(sid, start, window, mask);
  endtask

  task automatic set_retry_limit(int value);
    apb_write(REG_RETRY_LIMIT, 32'(value));
    model.set_retry_limit(value);
  endtask

  task automatic set_irq_enable(logic [3:0] value);
    irq_enable_value = {28'b0, value};
    apb_write(REG_IRQ_ENABLE, irq_enable_value);
  endtask

  task automatic perf_clear();
    note_resolve();
    perf_clear_cycle = cycle;
    apb_write(REG_PERF_CTRL, 32'h1);
    model.clear_perf();
    beats_paced = 1'b0;
  endtask

  // Keeps the longest resolution of the run. Until a report beat has been taken since the last core reset the
  // register can only read 0, so no access is made, which leaves the timing of a run's traffic as it was. The
  // main random stream is put back after the read, so the traffic that follows does not change either.
  task automatic note_resolve();
    logic [31:0] data;
    longint unsigned stream_state;
    if (!reports_since_reset || in_core_reset || apb_busy) begin
      return;
    end
    stream_state = rng_state[RNG_MAIN];
    apb_read(REG_PERF_BA_RESOLVE_MAX, data);
    rng_state[RNG_MAIN] = stream_state;
    // The specification's bound is for beats that come back to back. A reading that covers a report whose
    // beats the MAC held back is printed and left out of the figure.
    if (beats_paced) begin
      $display("ba_resolve in phase %s, with report beats held back by the MAC, not in the figure: %0d cycles",
               phase_name, data);
    end else if (int'(data) > resolve_longest) begin
      resolve_longest = int'(data);
    end
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    apb_check(REG_DESC_DROPS, 32'(model.desc_drops), {"DESC_DROPS ", when});
    apb_check(REG_RETRY_DROPS, 32'(model.retry_drops), {"RETRY_DROPS ", when});
    apb_check(REG_OVERSIZE_DROPS, 32'(model.oversize_drops), {"OVERSIZE_DROPS ", when});
    for (int k = 0; k < NUM_LINKS; k++) begin
      apb_check(REG_REPORT_DROPS + 12'(4 * k), 32'(model.report_drops[k]), $sformatf("REPORT_DROPS_%0d %s", k, when));
    end
    check_irq(when);
    check_answers(when);
    $display("counters %s: %0d descriptor drops, %0d retry drops, %0d oversize drops, report drops %0d %0d %0d %0d",
             when, model.desc_drops, model.retry_drops, model.oversize_drops, model.report_drops[0],
             model.report_drops[1], model.report_drops[2], model.report_drops[3]);
  endtask

  task automatic check_irq(input string when);
    apb_check(REG_IRQ_STATUS, {28'b0, model.irq_events}, {"IRQ_STATUS ", when});
    @(posedge pclk);
    if (irq !== |(model.irq_events & irq_enable_value[3:0])) begin
      fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, model.irq_events, irq_enable_value[3:0]));
    end
  endtask

  // Between phases of a run with only descriptor drops
  task automatic check_desc_drops(input string when);
    apb_check(REG_DESC_DROPS, 32'(model.desc_drops), {"DESC_DROPS ", when});
    check_irq(when);
  endtask

  // Every grant the bench saw was answered, and with no refusal possible nothing else was
  task automatic check_answers(input string when);
    logic [31:0] data;
    apb_read(REG_PERF_ANSWERS, data);
    if (model.answers_exact && data !== 32'(model.perf_grants)) begin
      fail($sformatf("PERF_ANSWERS %s reads %0d, expected the %0d grants seen, as no window could fill", when,
                     data, model.perf_grants));
    end else if (int'(data) < model.perf_grants) begin
      fail($sformatf("PERF_ANSWERS %s reads %0d, below the %0d grants seen", when, data, model.perf_grants));
    end
  endtask

  task automatic clear_irq_status();
    apb_write(REG_IRQ_STATUS, 32'hF);
    model.irq_events = '0;
  endtask

  // QUEUE MANAGER DRIVER
  // Handles are spread over all 22 bits by an odd multiplier, which keeps them distinct.
  function automatic int unsigned handle_of(int unsigned count);
    return (count * 32'h0002_F0B5 ^ 32'h0015_5A3C) & ((1 << HANDLE_W) - 1);
  endfunction

  function automatic logic [127:0] make_descriptor();
    logic [127:0] data;
    int sid;
    int len;
    for (int i = 0; i < 4; i++) begin
      data[32*i +: 32] = draw(RNG_QM);
    end
    sid = qm_sessions[range(RNG_QM, 0, qm_sessions.size() - 1)];
    if (chance(RNG_QM, qm_long_pct)) begin
      len = range(RNG_QM, qm_long_min, MAX_MPDU_BYTES);
    end else begin
      len = range(RNG_QM, qm_len_min, qm_len_max);
    end
    if (chance(RNG_QM, qm_bad_pct)) begin
      case (range(RNG_QM, 0, 2))
        0: len = 0;
        1: len = range(RNG_QM, MAX_MPDU_BYTES + 1, (1 << LEN_W) - 1);
        default: sid = qm_bad_sid;
      endcase
    end
    data[QM_SID_LSB +: SID_W] = SID_W'(sid);
    data[QM_LEN_LSB +: LEN_W] = LEN_W'(len);
    data[QM_HANDLE_LSB +: HANDLE_W] = HANDLE_W'(handle_of(next_handle));
    next_handle++;
    return data;
  endfunction

  // A descriptor offered ahead of random traffic; returns its handle
  function automatic int unsigned send_descriptor(int sid, int len);
    logic [127:0] data;
    for (int i = 0; i < 4; i++) begin
      data[32*i +: 32] = draw(RNG_QM);
    end
    data[QM_SID_LSB +: SID_W] = SID_W'(sid);
    data[QM_LEN_LSB +: LEN_W] = LEN_W'(len);
    data[QM_HANDLE_LSB +: HANDLE_W] = HANDLE_W'(handle_of(next_handle));
    next_handle++;
    qm_directed.push_back(data);
    return int'(data[QM_HANDLE_LSB +: HANDLE_W]);
  endfunction

  task automatic qm_process();
    bit taken;
    forever begin
      @(posedge clk);
      taken = qm_desc_valid && (qm_desc_ready === 1'b1);
      @(negedge clk);
      if (in_core_reset) begin
        qm_desc_valid = 1'b0;
        continue;
      end
      if (qm_desc_valid && !taken) begin
        continue;
      end
      qm_desc_valid = 1'b0;
      if (qm_directed.size() > 0) begin
        qm_desc_data = qm_directed.pop_front();
        qm_desc_valid = 1'b1;
      end else if (qm_enable && qm_budget > 0 && qm_sessions.size() > 0 && !chance(RNG_QM, qm_gap_pct)) begin
        qm_desc_data = make_descriptor();
        qm_desc_valid = 1'b1;
        qm_budget--;
      end
    end
  endtask

  // MAC READY PATTERN
  int stall_left [NUM_LINKS] = '{default: 0};

  always @(negedge clk) begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (stall_left[k] == 0 && chance(RNG_READY, stall_pct)) begin
        stall_left[k] = range(RNG_READY, 1, stall_max);
      end
      if (stall_left[k] > 0) begin
        stall_left[k]--;
        mpdu_ready[k] = 1'b0;
      end else begin
        mpdu_ready[k] = !in_core_reset && !mac_hold[k] && chance(RNG_READY, ready_pct[k]);
      end
    end
  end

  // BLOCK-ACK REPORTS
  function automatic logic [1:0] pick_size(int stream);
    int total;
    int pick;
    total = size_weight[0] + size_weight[1] + size_weight[2] + size_weight[3];
    pick = range(stream, 0, total - 1);
    for (int i = 0; i < 4; i++) begin
      if (pick < size_weight[i]) begin
        return 2'(i);
      end
      pick -= size_weight[i];
    end
    return BA_SIZE_1024;
  endfunction

  function automatic logic [63:0] report_header(int sid, int ssn, logic [1:0] size_code, bit no_ba);
    logic [63:0] header;
    header = {32'(draw(RNG_MAIN)) & 32'hFFC0_0000, 32'(draw(RNG_MAIN))} & 64'hFFFF_FFFF_FFC0_0000;
    header[BA_SID_LSB +: SID_W] = SID_W'(sid);
    header[BA_SSN_LSB +: SEQ_W] = SEQ_W'(ssn);
    header[BA_SIZE_LSB +: 2] = size_code;
    header[BA_NO_BA] = no_ba;
    return header;
  endfunction

  // A report with a random bitmap for the given session
  function automatic void make_random_report(int link, int sid);
    int stream;
    logic [1:0] size_code;
    stream = RNG_MAC + link;
    size_code = pick_size(stream);
    tx_beats[link].delete();
    tx_beats[link].push_back(report_header(sid, range(stream, 0, SEQ_SPACE - 1), size_code, 1'b0));
    for (int b = 0; b < bitmap_bits(size_code) / 64; b++) begin
      tx_beats[link].push_back({draw(stream), draw(stream)});
    end
  endfunction

  localparam int WRAP_PLACES = 8;           // places of an own number in its 64-bit word

  // A start number o below n - 1,024 for an own number n, with o from 1 to the rest of n's 64-bit word, so
  // that n sits in the bitmap's last word and below the start in the start's own word. n's place in its word
  // runs from 0 to 7 over successive reports, taking the highest own number with that place.
  function automatic int wrap_start(link_model lm, int stream);
    int place;
    int pick;
    place = wrap_reports % WRAP_PLACES;
    wrap_reports++;
    pick = -1;
    foreach (lm.out[i]) begin
      if (lm.out[i].seq % 64 == place && (pick < 0 || seq_distance(pick, lm.out[i].seq) < SEQ_SPACE / 2)) begin
        pick = lm.out[i].seq;
      end
    end
    if (pick < 0) begin
      pick = lm.out[range(stream, 0, lm.out.size() - 1)].seq;
    end
    return (pick + range(stream, 1, (63 - pick % 64) > 1 ? 63 - pick % 64 : 1) - 1024 + SEQ_SPACE) % SEQ_SPACE;
  endfunction

  // The report for the link's outstanding A-MPDU
  function automatic void make_report(int link);
    link_model lm;
    session_state session;
    logic [1023:0] bitmap;
    logic [1:0] size_code;
    int stream;
    int size;
    int ssn;
    int low_seq;
    int unsigned low_offset;
    int distance;
    int keep;
    bit acknowledged;

    stream = RNG_MAC + link;
    lm = model.links[link];
    session = model.sessions[lm.out_sid];
    tx_beats[link].delete();

    if (chance(stream, noba_pct)) begin
      tx_beats[link].push_back(report_header(lm.out_sid, range(stream, 0, SEQ_SPACE - 1), pick_size(stream), 1'b1));
      return;
    end

    size_code = pick_size(stream);
    size = bitmap_bits(size_code);
    low_offset = 32'hFFFF_FFFF;
    low_seq = 0;
    foreach (lm.out[i]) begin
      if (lm.out[i].offset < low_offset) begin
        low_offset = lm.out[i].offset;
        low_seq = lm.out[i].seq;
      end
    end
    ssn = low_seq;
    if (fixed_ssn[link] >= 0) begin
      size_code = BA_SIZE_1024;
      size = 1024;
      ssn = fixed_ssn[link];
      fixed_ssn[link] = -1;
    end else if (fit_reports) begin
      foreach (lm.out[i]) begin
        distance = seq_distance(session.seq_of(session.window_start), lm.out[i].seq);
        if (distance < seq_distance(session.seq_of(session.window_start), ssn)) begin
          ssn = lm.out[i].seq;
        end
      end
      size_code = BA_SIZE_64;
      foreach (lm.out[i]) begin
        while (size_code != BA_SIZE_1024 && seq_distance(ssn, lm.out[i].seq) >= bitmap_bits(size_code)) begin
          size_code++;
        end
      end
      size = bitmap_bits(size_code);
    end else if (ssn_ahead[link] != 0) begin
      size_code = BA_SIZE_1024;
      size = 1024;
      ssn = (low_seq + ssn_ahead[link] + SEQ_SPACE) % SEQ_SPACE;
      ssn_ahead[link] = 0;
    end else if (chance(stream, ssn_wrap_pct)) begin
      size_code = BA_SIZE_1024;
      size = 1024;
      ssn = wrap_start(lm, stream);
    end else if (chance(stream, ssn_random_pct)) begin
      ssn = range(stream, 0, SEQ_SPACE - 1);
    end else if (chance(stream, ssn_back_pct)) begin
      ssn = (low_seq - range(stream, 1, 48) + SEQ_SPACE) % SEQ_SPACE;
    end

    // Other links' numbers may be marked too, and the design must not take them
    bitmap = '0;
    if (chance(stream, noise_pct)) begin
      for (int j = 0; j < size; j++) begin
        bitmap[j] = chance(stream, 30);
      end
    end
    foreach (lm.out[i]) begin
      distance = seq_distance(ssn, lm.out[i].seq);
      if (distance < size) begin
        acknowledged = !chance(stream, loss_pct[link]);
        if (fail_start_left[lm.out_sid] > 0 && lm.out[i].offset == session.window_start) begin
          acknowledged = 1'b0;
          fail_start_left[lm.out_sid]--;
        end
        bitmap[distance] = acknowledged;
      end
      if (nack_once.exists(lm.out[i].handle)) begin
        if (distance < size) begin
          bitmap[distance] = 1'b0;
        end
        nack_once.delete(lm.out[i].handle);
      end
    end
    if (foreign_ack[link] >= 0) begin
      distance = seq_distance(ssn, foreign_ack[link]);
      if (distance < size) begin
        bitmap[distance] = 1'b1;
      end
      foreign_ack[link] = -1;
    end

    tx_beats[link].push_back(report_header(lm.out_sid, ssn, size_code, 1'b0));
    keep = size / 64;
    if (chance(stream, trunc_pct)) begin
      keep = range(stream, 0, size / 64 - 1);
    end
    for (int b = 0; b < keep; b++) begin
      tx_beats[link].push_back(bitmap[64*b +: 64]);
    end
    if (keep == size / 64 && chance(stream, extend_pct)) begin
      for (int b = range(stream, 1, 3); b > 0; b--) begin
        tx_beats[link].push_back({draw(stream), draw(stream)});
      end
    end
  endfunction

  // Sends tx_beats of the link; returns at the falling edge after the last beat was taken
  task automatic send_report(int link, int epoch);
    int index;
    int taken_before;
    bit just_taken;
    int stream;
    stream = RNG_MAC + link;
    index = 0;
    just_taken = 1'b0;
    while (index < tx_beats[link].size()) begin
      if (epoch != core_epoch) begin
        ba_valid[link] = 1'b0;
        ba_last[link] = 1'b0;
        return;
      end
      if (just_taken && index == 1 && header_pause[link] > 0) begin
        beats_paced = 1'b1;
        ba_valid[link] = 1'b0;
        ba_last[link] = 1'b0;
        repeat (header_pause[link]) @(negedge clk);
        header_pause[link] = 0;
        just_taken = 1'b0;
        continue;
      end
      if (just_taken && chance(stream, beat_gap_pct)) begin
        beats_paced = 1'b1;
        ba_valid[link] = 1'b0;
        ba_last[link] = 1'b0;
        just_taken = 1'b0;
        @(negedge clk);
        continue;
      end
      ba_valid[link] = 1'b1;
      ba_data[link] = tx_beats[link][index];
      ba_last[link] = (index == tx_beats[link].size() - 1);
      taken_before = ba_taken[link];
      @(negedge clk);
      just_taken = (ba_taken[link] != taken_before);
      if (just_taken) begin
        index++;
      end
    end
    ba_valid[link] = 1'b0;
    ba_last[link] = 1'b0;
  endtask

  task automatic mac_barrier(int link, int epoch);
    longint start;
    barrier_ready[link] = 1'b1;
    start = cycle;
    forever begin
      @(posedge clk);
      if (((barrier_ready & sync_mask) == sync_mask) || cycle > start + 400 || epoch != core_epoch) begin
        if ((barrier_ready & sync_mask) == sync_mask && link == 0) begin
          synchronized_reports++;
        end
        break;
      end
    end
    @(negedge clk);
    barrier_ready[link] = 1'b0;
  endtask

  task automatic mac_process(int link);
    int epoch;
    int stream;
    bit spurious;
    stream = RNG_MAC + link;
    forever begin
      @(negedge clk);
      if (in_core_reset || !awaiting[link]) begin
        continue;
      end
      epoch = core_epoch;
      mac_busy[link] = 1'b1;
      due_cycle[link] = ampdu_done_cycle[link] + range(stream, air_min[link], air_max[link]);
      while ((cycle < due_cycle[link] || report_hold[link]) && epoch == core_epoch) begin
        @(negedge clk);
      end
      if (epoch == core_epoch && sync_mask[link]) begin
        mac_barrier(link, epoch);
      end

      if (epoch == core_epoch && chance(stream, wrong_pct)) begin
        make_random_report(link, (model.links[link].out_sid + range(stream, 1, NUM_SESSIONS - 1)) % NUM_SESSIONS);
        expect_drop[link] = 1'b1;
        send_report(link, epoch);
      end

      // Hold the MPDU port so that the stray report finds nothing outstanding
      spurious = chance(stream, spurious_pct);
      if (spurious) begin
        mac_hold[link] = 1'b1;
      end
      if (epoch == core_epoch) begin
        make_report(link);
        expect_drop[link] = 1'b0;
        send_report(link, epoch);
      end
      if (spurious && epoch == core_epoch) begin
        make_random_report(link, range(stream, 0, NUM_SESSIONS - 1));
        expect_drop[link] = 1'b1;
        send_report(link, epoch);
        repeat (4) @(negedge clk);
      end
      mac_hold[link] = 1'b0;
      mac_busy[link] = 1'b0;
    end
  endtask

  // A report on each link in turn while nothing is outstanding. Each drop must reach IRQ_STATUS by itself,
  // before any REPORT_DROPS register is read.
  localparam int DROP_IRQ_CYCLES = 48;      // four pclk cycles, with margin for the drop itself

  task automatic spurious_reports_at_start();
    for (int k = 0; k < NUM_LINKS; k++) begin
      make_random_report(k, range(RNG_MAIN, 0, NUM_SESSIONS - 1));
      expect_drop[k] = 1'b1;
      send_report(k, core_epoch);
      wait_cycles(DROP_IRQ_CYCLES);
      flush_model_errors();
      check_irq($sformatf("after a dropped report on link %0d alone", k));
      clear_irq_status();
    end
  endtask

  // MONITOR
  function automatic void monitor_link(int link);
    bit done;
    report_result_e result;

    if (held_valid[link] && !in_core_reset) begin
      if (mpdu_valid[link] !== 1'b1) begin
        fail($sformatf("mpdu%0d_valid fell before the MAC took the descriptor", link));
      end else if (mpdu_data[link] !== held_data[link]) begin
        fail($sformatf("mpdu%0d_data changed while waiting for ready", link));
      end
    end
    if (awaiting[link] && mpdu_valid[link] === 1'b1 && !outstanding_offer_seen[link]) begin
      fail($sformatf("link %0d offers an MPDU while its A-MPDU is outstanding", link));
      outstanding_offer_seen[link] = 1'b1;
    end
    held_valid[link] = (mpdu_valid[link] === 1'b1) && !mpdu_ready[link];
    held_data[link] = mpdu_data[link];
    if (mpdu_valid[link] === 1'b1) begin
      last_activity[link] = cycle;
    end

    if (mpdu_valid[link] === 1'b1 && mpdu_ready[link]) begin
      if ($isunknown(mpdu_data[link])) begin
        fail($sformatf("mpdu%0d_data unknown: %h", link, mpdu_data[link]));
      end
      done = model.mpdu_transfer(link, mpdu_data[link]);
      last_progress = cycle;
      mpdus_seen[link]++;
      if (in_apb_reset) begin
        mpdus_in_apb_reset++;
      end
      if (done) begin
        awaiting[link] = 1'b1;
        outstanding_offer_seen[link] = 1'b0;
        ampdu_done_cycle[link] = cycle;
        if (hold_from_arrival[link] >= 0) begin
          foreach (model.links[link].out[i]) begin
            if (model.links[link].out[i].arrival >= hold_from_arrival[link]) begin
              report_hold[link] = 1'b1;
            end
          end
          if (report_hold[link]) begin
            hold_from_arrival[link] = -1;
          end
        end
      end
    end

    if (ba_valid[link] && ba_ready[link] === 1'b1) begin
      if (beats_rx[link].size() == 0) begin
        report_first_cycle[link] = cycle;
      end
      beats_rx[link].push_back(ba_data[link]);
      ba_taken[link]++;
      last_progress = cycle;
      last_activity[link] = cycle;
      reports_since_reset = 1'b1;
      if (ba_last[link]) begin
        report_last_cycle[link] = cycle;
        last_report_mpdus[link] = model.links[link].out.size();
        result = model.report(link, beats_rx[link]);
        beats_rx[link].delete();
        reports_seen[link]++;
        if ((result == REPORT_DROPPED) != expect_drop[link]) begin
          fail($sformatf("testbench sent a report on link %0d expecting %s but the model %s it", link,
                         expect_drop[link] ? "a drop" : "resolution", result == REPORT_DROPPED ? "dropped" : "resolved"));
        end
        if (result == REPORT_RESOLVED) begin
          awaiting[link] = 1'b0;
          mark_preferred(link);
        end
      end
    end
  endfunction

  // MPDUs that fail on the fast link while the slow one is far from its report, with no older retries of the
  // session ahead of them in the queue, must be resent on the fast link.
  function automatic void mark_preferred(int link);
    int sid;
    if (link != fast_link || slow_link < 0 || model.last_failed.size() == 0) begin
      return;
    end
    if (!(awaiting[slow_link] && mac_busy[slow_link] && due_cycle[slow_link] > cycle + SLOW_LINK_MARGIN)) begin
      return;
    end
    sid = model.last_failed[0].sid;
    if (model.sessions[sid].failed_waiting != model.last_failed.size()) begin
      return;
    end
    foreach (model.last_failed[i]) begin
      if (model.last_failed[i].state == MPDU_FAILED) begin
        model.last_failed[i].preferred_link = link;
        preferred_marked++;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (model != null) begin
      model.cycle = cycle;
    end
    if (checks_on && model != null) begin
      if ($isunknown({qm_desc_ready, mpdu_valid, ba_ready})) begin
        fail($sformatf("unknown control output: qm_desc_ready %b mpdu_valid %b ba_ready %b",
                       qm_desc_ready, mpdu_valid, ba_ready));
      end
      if (qm_desc_valid && qm_desc_ready === 1'b1) begin
        model.accept_descriptor(qm_desc_data);
        last_progress = cycle;
      end
      for (int k = 0; k < NUM_LINKS; k++) begin
        monitor_link(k);
      end
      flush_model_errors();
    end
    if (expect_quiet) begin
      if (qm_desc_ready !== 1'b0 || ba_ready !== '0 || mpdu_valid !== '0) begin
        fail($sformatf("core in reset or sweeping, but qm_desc_ready %b ba_ready %b mpdu_valid %b",
                       qm_desc_ready, ba_ready, mpdu_valid));
      end
    end
  end

  always @(posedge pclk) begin
    if (checks_on && !in_apb_reset && $isunknown({apb_pready, apb_pslverr, irq})) begin
      fail($sformatf("unknown APB output: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, irq));
    end
  end

  function automatic void clear_link_monitors();
    for (int k = 0; k < NUM_LINKS; k++) begin
      awaiting[k] = 1'b0;
      outstanding_offer_seen[k] = 1'b0;
      held_valid[k] = 1'b0;
      beats_rx[k].delete();
      mac_hold[k] = 1'b0;
    end
    barrier_ready = '0;
  endfunction

  function automatic bit macs_busy();
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (mac_busy[k] || awaiting[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic dump_state();
    int shown;
    flush_model_errors();
    if (model == null) begin
      return;
    end
    $display("state at cycle %0d: %0d MPDUs live, %0d failed waiting for a resend", cycle, model.live,
             model.failed_waiting);
    for (int k = 0; k < NUM_LINKS; k++) begin
      $display("  link %0d: %0d MPDUs, %0d A-MPDUs, %0d reports, awaiting report %0b, MAC busy %0b, ba_ready %b, mpdu_valid %b",
               k, mpdus_seen[k], model.links[k].ampdus, reports_seen[k], awaiting[k], mac_busy[k], ba_ready[k],
               mpdu_valid[k]);
    end
    for (int s = 0; s < NUM_SESSIONS; s++) begin
      if (model.sessions[s].enabled && model.sessions[s].live > 0) begin
        $display("  session %0d: %0d live, window start %0d, size %0d, %0d numbers granted",
                 s, model.sessions[s].live, model.sessions[s].seq_of(model.sessions[s].window_start),
                 model.sessions[s].window, model.sessions[s].granted);
      end
    end
    shown = 0;
    foreach (model.records[handle]) begin
      if (model.records[handle].is_live() && shown < 6) begin
        $display("  handle %0h session %0d: %s, seq %0d, %0d failures, last link %0d", handle,
                 model.records[handle].sid, model.records[handle].state.name(), model.records[handle].seq,
                 model.records[handle].failures, model.records[handle].link);
        shown++;
      end
    end
  endtask

  // TRAFFIC CONTROL
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_traffic(int descriptors);
    qm_budget = descriptors;
    qm_enable = 1'b1;
  endtask

  task automatic wait_offered(int descriptors, int limit_cycles);
    longint start;
    start = cycle;
    while (qm_budget > 0 && cycle < start + limit_cycles) begin
      @(negedge clk);
    end
    if (qm_budget > 0) begin
      fail($sformatf("only %0d of %0d descriptors offered in %0d cycles", descriptors - qm_budget, descriptors,
                     limit_cycles));
    end
  endtask

  task automatic run_traffic(int descriptors, int limit_cycles);
    start_traffic(descriptors);
    wait_offered(descriptors, limit_cycles);
  endtask

  task automatic drain(int limit_cycles);
    longint start;
    start = cycle;
    qm_enable = 1'b0;
    qm_budget = 0;
    while ((qm_desc_valid || qm_directed.size() > 0 || model.live != 0 || macs_busy()) && cycle < start + limit_cycles) begin
      @(negedge clk);
    end
    if (qm_desc_valid || qm_directed.size() > 0 || model.live != 0 || macs_busy()) begin
      fail($sformatf("traffic did not drain in %0d cycles", limit_cycles));
      dump_state();
    end
    $display("cycle %0d: drained, %0d MPDUs acknowledged so far", cycle, model.acked);
    wait_cycles(DRAIN_SETTLE_CYCLES);
    flush_model_errors();
  endtask

  task automatic end_of_run_accounting();
    model.final_check();
    flush_model_errors();
    check_counters("at the end");
  endtask

  // RESETS
  task automatic wait_quiet_window(longint release_cycle);
    while (cycle < release_cycle + SWEEP_MIN_CYCLES) begin
      @(negedge clk);
    end
    expect_quiet = 1'b0;
  endtask

  // Polls a core register until the sweep ends. Every access before must end at once with pslverr, and
  // the first one served must return the right value.
  task automatic wait_sweep_end(input logic [31:0] retry_limit_expected);
    logic [31:0] data;
    bit error;
    int waits;
    bit completed;
    int polls;
    polls = 0;
    forever begin
      apb_transfer(1'b0, REG_RETRY_LIMIT, '0, 1'b0, data, error, waits, completed);
      polls++;
      if (!completed) begin
        break;
      end
      if (!error) begin
        if (data !== retry_limit_expected) begin
          fail($sformatf("first core access after the sweep read RETRY_LIMIT %h, expected %h", data,
                         retry_limit_expected));
        end
        break;
      end
      if (waits != 0) begin
        fail($sformatf("core access during reset ended with pslverr after %0d wait states", waits));
      end
      if (polls > 300) begin
        fail("core still in reset 300 accesses after rst_n rose");
        break;
      end
    end
    apb_check(REG_STATUS, 32'h0, "STATUS after the sweep");
  endtask

  task automatic initial_reset();
    longint release_cycle;
    in_core_reset = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_QUIET_CYCLES) @(posedge clk);
    expect_quiet = 1'b1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    apb_check(REG_STATUS, 32'h1, "STATUS while rst_n is low");
    apb_expect_error(1'b0, REG_RETRY_LIMIT, "core in reset");
    #(clk_period_ns * 2.3);
    rst_n = 1'b1;
    release_cycle = cycle;
    fork
      wait_quiet_window(release_cycle);
    join_none
    wait_sweep_end(32'(RETRY_LIMIT_RESET));
    while (expect_quiet) begin
      @(negedge clk);
    end
    last_progress = cycle;
    in_core_reset = 1'b0;
    checks_on = 1'b1;
  endtask

  task automatic check_reset_values();
    apb_check(REG_ID, ID_VALUE, "ID");
    apb_check(REG_STATUS, 32'h0, "STATUS");
    apb_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    apb_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    apb_check(REG_SESS_WINDOW, 32'h0, "SESS_WINDOW");
    apb_check(REG_SESS_LINKS, 32'h0, "SESS_LINKS");
    apb_check(REG_RETRY_LIMIT, 32'(RETRY_LIMIT_RESET), "RETRY_LIMIT");
    apb_check(REG_SESS_STATUS, 32'h0, "SESS_STATUS");
    apb_check(REG_DESC_DROPS, 32'h0, "DESC_DROPS");
    apb_check(REG_RETRY_DROPS, 32'h0, "RETRY_DROPS");
    apb_check(REG_OVERSIZE_DROPS, 32'h0, "OVERSIZE_DROPS");
    for (int k = 0; k < NUM_LINKS; k++) begin
      apb_check(REG_REPORT_DROPS + 12'(4 * k), 32'h0, $sformatf("REPORT_DROPS_%0d", k));
    end
    if (irq !== 1'b0) begin
      fail($sformatf("irq is %b after reset", irq));
    end
  endtask

  // Asserts rst_n between clock edges while traffic runs. Drivers let go of their valids at once.
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    core_reset_begin();
  endtask

  task automatic core_reset_begin();
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    reports_since_reset = 1'b0;
    core_epoch++;
    qm_enable = 1'b0;
    qm_desc_valid = 1'b0;
    mpdu_ready = '0;
    ba_valid = '0;
    ba_last = '0;
    model.core_reset();
    clear_link_monitors();
    fork
      begin
        repeat (RESET_QUIET_CYCLES) @(posedge clk);
        expect_quiet = 1'b1;
      end
    join_none
  endtask

  task automatic core_reset_release();
    #(clk_period_ns * 0.41);
    rst_n = 1'b1;
    core_reset_finish(cycle);
  endtask

  // From the rise of rst_n to the end of the sweep
  task automatic core_reset_finish(longint release_cycle);
    fork
      wait_quiet_window(release_cycle);
    join_none
    wait_sweep_end(32'(RETRY_LIMIT_RESET));
    while (expect_quiet) begin
      @(negedge clk);
    end
    last_progress = cycle;
    in_core_reset = 1'b0;
  endtask

  // DEFAULT SETTINGS
  task automatic default_settings();
    for (int k = 0; k < NUM_LINKS; k++) begin
      ready_pct[k] = 100;
      air_min[k] = 40;
      air_max[k] = 120;
      loss_pct[k] = 5;
    end
    stall_pct = 0;
    noba_pct = 0;
    wrong_pct = 0;
    spurious_pct = 0;
    trunc_pct = 0;
    extend_pct = 0;
    noise_pct = 0;
    beat_gap_pct = 0;
    ssn_back_pct = 0;
    ssn_random_pct = 0;
    ssn_wrap_pct = 0;
    nack_once.delete();
    ssn_ahead = '{default: 0};
    foreign_ack = '{default: -1};
    header_pause = '{default: 0};
    fixed_ssn = '{default: -1};
    fit_reports = 1'b0;
    hold_from_arrival = '{default: -1};
    size_weight = '{1, 1, 1, 1};
    sync_mask = '0;
    qm_gap_pct = 0;
    qm_bad_pct = 0;
    qm_len_min = 64;
    qm_len_max = 1500;
    qm_long_pct = 0;
    qm_long_min = 1501;
  endtask

  // PERFORMANCE FIGURES
  // Four banks that each take one operation every two cycles accept at most 2 per cycle, counted from the
  // start of the clear, which is before the clear takes effect. A core reset also clears the counter, later.
  task automatic check_bank_ops_bound(input logic [31:0] bank_ops);
    longint elapsed;
    elapsed = cycle - perf_clear_cycle;
    if (longint'(bank_ops) > 2 * elapsed + NUM_BANKS) begin
      fail($sformatf("PERF_BANK_OPS reads %0d after %0d cycles, above the %0d that four banks can accept",
                     bank_ops, elapsed, 2 * elapsed + NUM_BANKS));
    end
  endtask

  task automatic read_perf(output int answers, output int grant_busy, output int grant_latency, output int bank_ops,
                           output int bank_busy, output int resolve);
    logic [31:0] data;
    apb_read(REG_PERF_ANSWERS, data);
    answers = int'(data);
    apb_read(REG_PERF_GRANT_BUSY, data);
    grant_busy = int'(data);
    apb_read(REG_PERF_GRANT_LAT_MAX, data);
    grant_latency = int'(data);
    apb_read(REG_PERF_BANK_OPS, data);
    bank_ops = int'(data);
    check_bank_ops_bound(data);
    apb_read(REG_PERF_BANK_BUSY, data);
    bank_busy = int'(data);
    apb_read(REG_PERF_BA_RESOLVE_MAX, data);
    resolve = int'(data);
  endtask

  // RUN: WORKLOAD
  // Ten sessions over two to four links each keep every link busy, two of them with windows of 8 and 4 that
  // fill, so that their links number refused MPDUs. Eight sessions are enabled while the first two already run. A last phase sends one four-link session alone, with
  // 1,024-bit reports from all four links in the same cycle.
  task automatic test_workload();
    int answers;
    int grant_busy;
    int grant_latency;
    int bank_ops;
    int bank_busy;
    int resolve;
    real grant_interval;
    real bank_interval;
    int masks [10] = '{4'b0011, 4'b1100, 4'b0101, 4'b1010, 4'b1111, 4'b0111, 4'b1110, 4'b1001, 4'b0110, 4'b1111};
    int windows [10] = '{1024, 1024, 1024, 8, 1024, 512, 1024, 4, 256, 0};
    int counts [10] = '{64, 64, 64, 100, 16, 64, 64, 64, 64, 64};

    watchdog_cycles = 10000;
    set_irq_enable(4'hF);
    for (int k = 0; k < NUM_LINKS; k++) begin
      air_min[k] = 40;
      air_max[k] = 120;
      loss_pct[k] = 4;
    end
    noba_pct = 2;
    wrong_pct = 1;
    spurious_pct = 1;
    trunc_pct = 1;
    extend_pct = 1;
    noise_pct = 20;
    ssn_back_pct = 20;
    size_weight = '{1, 1, 2, 6};
    qm_len_min = 40;
    qm_len_max = 1600;
    qm_long_pct = 3;
    qm_bad_pct = 1;

    for (int i = 0; i < 10; i++) begin
      setup_session(3 + 7 * i, masks[i], range(RNG_MAIN, 0, SEQ_SPACE - 1), windows[i],
                    range(RNG_MAIN, 40000, 1000000), counts[i]);
      qm_sessions.push_back(3 + 7 * i);
      if (i == 1) begin
        perf_clear();
        start_traffic(340);
      end
    end
    wait_offered(340, 6000);

    // All four links of one session reporting together. The drain before it lets the links number their
    // refused MPDUs while the input is idle, which gives the only uncontended link grants of the run.
    drain(4000);
    sync_mask = 4'hF;
    qm_sessions.delete();
    qm_sessions.push_back(3 + 7 * 4);
    size_weight = '{0, 0, 0, 1};
    noba_pct = 0;
    wrong_pct = 0;
    spurious_pct = 0;
    trunc_pct = 0;
    extend_pct = 0;
    qm_bad_pct = 0;
    run_traffic(128, 3000);
    drain(4000);
    end_of_run_accounting();

    read_perf(answers, grant_busy, grant_latency, bank_ops, bank_busy, resolve);
    grant_interval = (answers > 0) ? real'(grant_busy) / real'(answers) : 99.0;
    bank_interval = (bank_ops > 0) ? real'(bank_busy) / real'(bank_ops) : 99.0;
    $display("workload: %0d answers (%0d grants seen) over %0d waiting cycles, %0d bank operations over %0d waiting cycles, %0d synchronized report rounds",
             answers, model.perf_grants, grant_busy, bank_ops, bank_busy, synchronized_reports);
    $display("FIGURE grant_interval_cycles %0.3f", grant_interval);
    $display("FIGURE grant_latency_cycles %0d", grant_latency);
    $display("FIGURE bank_update_interval_cycles %0.3f", bank_interval);
    if (answers == 0 || grant_interval > 2.0) begin
      fail($sformatf("grant_interval_cycles %0.3f misses its target of 2.0", grant_interval));
    end
    if (grant_latency == 0 || grant_latency > 8) begin
      fail($sformatf("grant_latency_cycles %0d misses its target of 8", grant_latency));
    end
    if (bank_ops == 0 || bank_interval > 2.0) begin
      fail($sformatf("bank_update_interval_cycles %0.3f misses its target of 2.0", bank_interval));
    end
    if (resolve == 0 || resolve > 26) begin
      fail($sformatf("ba_resolve_cycles %0d misses its target of 26", resolve));
    end
    if (synchronized_reports < 2) begin
      fail($sformatf("only %0d rounds in which all four links reported in the same cycle", synchronized_reports));
    end
  endtask

  // RUN: CORE RESET
  // rst_n alone in mid-traffic, with an APB access in flight, accesses during reset and sweep, and a restart of
  // the same sessions over positions that held acknowledged bits before the reset.
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] irq_before;
    logic [31:0] link_state_before;
    bit error;
    int waits;
    bit completed;
    longint fall_time;
    longint traffic_start;
    int starts [2] = '{4000, 2000};

    watchdog_cycles = 8000;
    set_irq_enable(4'b0101);
    set_retry_limit(15);
    setup_session(11, 4'b0011, starts[0], 256, 200000, 64);
    setup_session(13, 4'b1100, starts[1], 64, 200000, 64);
    qm_sessions = '{11, 13};
    fail_start_left[11] = 1000;
    fail_start_left[13] = 1000;
    qm_bad_pct = 2;
    air_min = '{30, 30, 30, 30};
    air_max = '{90, 90, 90, 90};
    start_traffic(600);
    traffic_start = cycle;
    while (model.sessions[11].resolved.num() < 32 && cycle < traffic_start + 2000) begin
      @(negedge clk);
    end
    $display("cycle %0d: session 11 holds %0d acknowledged numbers past its window start", cycle,
             model.sessions[11].resolved.num());
    if (model.sessions[11].resolved.num() < 32) begin
      fail($sformatf("session 11 had only %0d acknowledged numbers past its window start before the reset",
                     model.sessions[11].resolved.num()));
    end

    apb_write(REG_SESS_WINDOW, 32'h0123_0456);
    apb_write(REG_SESS_LINKS, 32'h9);
    sess_window_value = 32'h0123_0456;
    sess_links_value = 32'h9;
    apb_read(REG_IRQ_STATUS, irq_before);
    link_state_before = model.link_state_value(3, 13);

    // A core access in flight when rst_n falls
    note_resolve();
    fork
      apb_transfer(1'b0, link_state_addr(3, 13), '0, 1'b0, data, error, waits, completed);
      begin
        while (!(apb_psel && apb_penable)) begin
          @(negedge clk);
        end
        core_reset_assert();
        fall_time = longint'($realtime);
      end
    join
    if (!completed) begin
      fail("APB access in flight at the core reset never completed");
    end else if ($realtime - real'(fall_time) > 8.0 * PCLK_PERIOD_NS) begin
      fail($sformatf("APB access in flight at the core reset ended %0.1f ns after rst_n fell", $realtime - real'(fall_time)));
    end else if (!error && data !== link_state_before) begin
      fail($sformatf("APB access in flight at the core reset returned %h without pslverr", data));
    end

    // Accesses while the core is held in reset
    repeat (6) @(negedge pclk);
    apb_check(REG_STATUS, 32'h1, "STATUS during the core reset");
    apb_expect_error(1'b0, REG_RETRY_LIMIT, "core in reset");
    apb_expect_error(1'b1, REG_SESS_CMD, "core in reset");
    apb_expect_error(1'b0, link_state_addr(1, 11), "core in reset");
    apb_expect_error(1'b0, REG_DESC_DROPS, "core in reset");
    apb_write(REG_SESS_LINKS, 32'h6);
    sess_links_value = 32'h6;
    apb_check(REG_SESS_LINKS, sess_links_value, "SESS_LINKS written during the core reset");
    apb_check(REG_ID, ID_VALUE, "ID during the core reset");
    core_reset_release();

    // pclk registers keep their values, core registers return to reset
    apb_check(REG_IRQ_ENABLE, irq_enable_value, "IRQ_ENABLE after the core reset");
    apb_check(REG_SESS_WINDOW, sess_window_value, "SESS_WINDOW after the core reset");
    apb_check(REG_SESS_LINKS, sess_links_value, "SESS_LINKS after the core reset");
    apb_read(REG_IRQ_STATUS, data);
    if ((data & irq_before) != irq_before) begin
      fail($sformatf("IRQ_STATUS %h lost bits of %h over the core reset", data, irq_before));
    end
    apb_check(link_state_addr(1, 11), model.link_state_value(1, 11), "LINK_STATE 1/11 after the core reset");
    apb_check(link_state_addr(2, 13), model.link_state_value(2, 13), "LINK_STATE 2/13 after the core reset");
    clear_irq_status();

    // Descriptors for sessions that the reset disabled are dropped. The counters read back must have been
    // cleared by the reset, and RETRY_LIMIT was read back by the sweep poll.
    qm_bad_pct = 0;
    run_traffic(6, 200);
    qm_enable = 1'b0;
    wait_cycles(40);
    if (model.desc_drops != 6) begin
      fail($sformatf("testbench expected 6 dropped descriptors after the reset, model has %0d", model.desc_drops));
    end
    check_counters("after the core reset");

    // Restart over the same positions. Small windows with a failing start make a walk over stale bits grant
    // numbers past the window.
    perf_clear();
    set_retry_limit(6);
    enable_session(11, starts[0], 64, 4'b0011);
    enable_session(13, starts[1], 64, 4'b1100);
    fail_start_left[11] = 3;
    fail_start_left[13] = 2;
    run_traffic(80, 3000);
    drain(4000);
    end_of_run_accounting();
  endtask

  // RUN: APB RESET
  // presetn alone in mid-traffic with a core access in flight. Traffic goes on, pclk registers return to reset
  // and core registers keep their values.
  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    int waits;
    bit completed;
    int mpdus_before;

    watchdog_cycles = 6000;
    set_retry_limit(13);
    setup_session(21, 4'b0110, 77, 1024, 500000, 64);
    setup_session(22, 4'b1111, 3900, 1024, 500000, 64);
    qm_sessions = '{21, 22};
    qm_bad_sid = 120;
    for (int k = 0; k < NUM_LINKS; k++) begin
      loss_pct[k] = 3;
    end

    // One drop so that IRQ_STATUS and irq are set before the reset
    set_irq_enable(4'h1);
    qm_bad_pct = 100;
    run_traffic(1, 100);
    wait_cycles(40);
    check_counters("before the APB reset");
    if (irq !== 1'b1) begin
      fail("irq not raised by a dropped descriptor");
    end
    apb_write(REG_SESS_WINDOW, 32'h0400_0123);
    apb_write(REG_SESS_LINKS, 32'hA);
    qm_bad_pct = 0;
    start_traffic(130);
    wait_cycles(300);

    // presetn falls during a core access
    mpdus_before = mpdus_in_apb_reset;
    fork
      apb_transfer(1'b0, REG_DESC_DROPS, '0, 1'b0, data, error, waits, completed);
      begin
        while (!(apb_psel && apb_penable)) begin
          @(negedge clk);
        end
        #(clk_period_ns * 0.37);
        presetn = 1'b0;
        apb_abort = 1'b1;
        in_apb_reset = 1'b1;
        model.apb_reset();
      end
    join
    repeat (4) @(negedge pclk);
    if (irq !== 1'b0) begin
      fail($sformatf("irq is %b while presetn is low", irq));
    end
    wait_cycles(40);

    // The first access starts in the first pclk cycle after presetn rises. It may wait two pclk cycles while the
    // APB half leaves reset, and the next one has no wait state.
    apb_busy = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    apb_abort = 1'b0;
    apb_transfer(1'b0, REG_ID, '0, 1'b1, data, error, waits, completed);
    in_apb_reset = 1'b0;
    if (!completed || error || data !== ID_VALUE || waits > APB_RESET_WAITS) begin
      fail($sformatf("first access after presetn: completed %0b pslverr %0b data %h, %0d wait states", completed,
                     error, data, waits));
    end
    apb_check(REG_STATUS, 32'h0, "STATUS in the second access after presetn");
    if (mpdus_in_apb_reset == mpdus_before) begin
      fail("no MPDU left the links while presetn was low");
    end

    irq_enable_value = '0;
    sess_window_value = '0;
    sess_links_value = '0;
    apb_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after presetn");
    apb_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after presetn");
    apb_check(REG_SESS_WINDOW, 32'h0, "SESS_WINDOW after presetn");
    apb_check(REG_SESS_LINKS, 32'h0, "SESS_LINKS after presetn");
    if (irq !== 1'b0) begin
      fail("irq high after presetn");
    end

    // The abandoned answer must not come back, and core registers keep their values
    apb_check(REG_RETRY_LIMIT, 32'd13, "RETRY_LIMIT after presetn");
    apb_check(REG_DESC_DROPS, 32'd1, "DESC_DROPS after presetn");

    wait_offered(130, 3000);
    set_irq_enable(4'hF);
    drain(4000);
    end_of_run_accounting();
  endtask

  // RUN: SAME-ROW MERGES AND SIMULTANEOUS 1,024-BIT REPORTS
  // One session on all four links. Its MPDUs spread over the links, so their reports update the same rows,
  // and the four MACs release their reports in the same cycle.
  localparam int BANK_IDLE_CYCLES = 200;
  localparam int SESSION_ROWS = 8;

  task automatic test_merge();
    logic [31:0] bank_count;
    int answers;
    int grant_busy;
    int grant_latency;
    int bank_ops;
    int bank_busy;
    int resolve;
    real bank_interval;

    watchdog_cycles = 6000;

    // Exact bank counts: no operation while idle, and one CLEAR for each of the eight rows at an enable.
    // A window of 1,024 keeps the enable from starting a walk.
    perf_clear();
    wait_cycles(BANK_IDLE_CYCLES);
    apb_check(REG_PERF_BANK_OPS, 32'h0, "PERF_BANK_OPS with no session enabled");
    apb_check(REG_PERF_BANK_BUSY, 32'h0, "PERF_BANK_BUSY with no session enabled");
    perf_clear();
    setup_session(5, 4'b1111, 4032, 1024, 1000000, 16);
    wait_cycles(BANK_IDLE_CYCLES);
    apb_read(REG_PERF_BANK_OPS, bank_count);
    check_bank_ops_bound(bank_count);
    if (bank_count !== 32'(SESSION_ROWS)) begin
      fail($sformatf("PERF_BANK_OPS reads %0d after a session enable, expected its %0d CLEARs", bank_count,
                     SESSION_ROWS));
    end
    qm_sessions = '{5};
    qm_len_min = 64;
    qm_len_max = 256;
    for (int k = 0; k < NUM_LINKS; k++) begin
      air_min[k] = 20;
      air_max[k] = 50;
      loss_pct[k] = 3;
    end
    size_weight = '{0, 0, 0, 1};
    sync_mask = 4'hF;
    perf_clear();
    run_traffic(272, 5000);
    drain(3000);
    end_of_run_accounting();

    read_perf(answers, grant_busy, grant_latency, bank_ops, bank_busy, resolve);
    bank_interval = (bank_ops > 0) ? real'(bank_busy) / real'(bank_ops) : 99.0;
    $display("merge: %0d synchronized rounds, %0d bank operations over %0d waiting cycles (%0.3f), resolution %0d cycles, grant latency %0d",
             synchronized_reports, bank_ops, bank_busy, bank_interval, resolve, grant_latency);
    if (synchronized_reports < 4) begin
      fail($sformatf("only %0d rounds with all four reports in one cycle", synchronized_reports));
    end
    if (bank_ops == 0 || bank_interval > 2.0) begin
      fail($sformatf("bank update interval %0.3f above 2.0 with same-row merges", bank_interval));
    end
    if (resolve == 0 || resolve > 26) begin
      fail($sformatf("PERF_BA_RESOLVE_MAX %0d above 26 with four simultaneous 1,024-bit reports", resolve));
    end
  endtask

  // RUN: ROW UPDATES WITH EVERY CREDIT OUT
  // Session 100 takes 5,000-byte MPDUs on link 0 alone. Those at numbers 0, 128 and so on up to 896 wait in the
  // retry queue while links 1 to 3 send the short MPDUs between them. Link 0 meanwhile holds numbers 127 and 128
  // of session 101, and its report fails 127, so that link 0 is the last link served by bank 1 while the window of
  // 101 stays in bank 0. Link 0 then resends the eight long MPDUs, and its report starts at 128, which leaves seven
  // rows to update from bank 1 on. Links 1 to 3 report one MPDU each in bank 1 in the same cycle, and the merge of
  // the first starts a walk there. The round robin of bank 1 puts those four operations ahead of link 0, which
  // then has all four credits out with rows ready. Every update must reach the scoreboard, so the window of
  // session 100 must close.
  localparam int CREDIT_SESSION = 100;
  localparam int CREDIT_BLOCKER = 101;
  localparam int CREDIT_SINGLE = 102;        // plus the link number minus one
  localparam int CREDIT_ROWS = 8;
  localparam int CREDIT_BLOCKER_MPDUS = 100;

  task automatic test_row_credits();
    int unsigned blocker [3];
    longint start;

    watchdog_cycles = 15000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    size_weight = '{0, 0, 0, 1};
    write_link_state(0, CREDIT_SESSION, 100000, 64);
    for (int k = 1; k < NUM_LINKS; k++) begin
      write_link_state(k, CREDIT_SESSION, 4100, 64);
    end
    enable_session(CREDIT_SESSION, 0, 1024, 4'b1111);
    setup_session(CREDIT_BLOCKER, 4'b0001, 126, 1024, 100000, 64);
    for (int k = 1; k < NUM_LINKS; k++) begin
      setup_session(CREDIT_SINGLE + k - 1, 4'b0001 << k, 191, 1024, 100000, 64);
    end

    // Numbers 127 and 128 of session 101 in one A-MPDU on link 0
    report_hold = 4'b0001;
    blocker[0] = send_descriptor(CREDIT_BLOCKER, 60);
    wait_outstanding(0, 200);
    blocker[1] = send_descriptor(CREDIT_BLOCKER, 60);
    blocker[2] = send_descriptor(CREDIT_BLOCKER, 60);
    wait_directed_taken(200);
    release_report(0, 400);
    wait_outstanding(0, 400);
    for (int i = 0; i < CREDIT_BLOCKER_MPDUS; i++) begin
      send_descriptor(CREDIT_BLOCKER, 60);
    end
    wait_directed_taken(1000);

    // Long MPDUs every 128 numbers, the short ones between them on links 1 to 3
    for (int i = 0; i <= 128 * (CREDIT_ROWS - 1); i++) begin
      send_descriptor(CREDIT_SESSION, (i % 128 == 0) ? 5000 : 60);
    end
    wait_directed_taken(4000);
    start = cycle;
    while (model.sessions[CREDIT_SESSION].live > CREDIT_ROWS && cycle < start + 4000) begin
      @(negedge clk);
    end
    wait_cycles(SETTLE_CYCLES);

    // Number 191 of sessions 102 to 104, one on each of links 1 to 3
    report_hold = '1;
    for (int k = 1; k < NUM_LINKS; k++) begin
      send_descriptor(CREDIT_SINGLE + k - 1, 60);
      wait_outstanding(k, 200);
    end

    nack_once[blocker[1]] = 1'b1;
    release_report(0, 400);
    wait_outstanding(0, 400);
    if (model.links[0].out_sid != CREDIT_SESSION || model.links[0].out.size() != CREDIT_ROWS) begin
      fail($sformatf("row_credits setup not reached: link 0 sent %0d MPDUs of session %0d after its held report",
                     model.links[0].out.size(), model.links[0].out_sid));
    end

    // All four reports in one cycle, link 0's from number 128 and the others from 127
    ssn_ahead[0] = 128;
    for (int k = 1; k < NUM_LINKS; k++) begin
      ssn_ahead[k] = -64;
    end
    sync_mask = 4'hF;
    report_hold = '0;
    drain(6000);
    check_sess_status(CREDIT_SESSION, 1'b1, 1'b0, "once all its MPDUs were acknowledged");
    end_of_run_accounting();
  endtask

  // RUN: LAST BITMAP WORD BACK IN THE START ROW
  // Session 96 starts at number 228, 36 into the fourth 64-bit word, which is the second word of row 1. Its
  // 5,000-byte MPDUs at arrivals 0, 200, 934 and 1,008 fit link 0 alone and wait in the retry queue, as in
  // row_credits, while links 1 to 3 send the short MPDUs between them. Link 0 then sends the four in one A-MPDU,
  // and its 1,024-bit report starts at the first one and fails it. The resolver steps from word 3 round to word
  // 2 and acknowledges 1,162 in row 1 on the last step. Number 1,236 lies in word 3 below the start, so its bit
  // comes from the last word of the bitmap one cycle later, also in row 1, while 428 acknowledged in row 3 waits
  // to be sent. Row 1 must go out with both bits, or the window stops at 1,236.
  localparam int WRAP_ROW_SESSION = 96;
  localparam int WRAP_ROW_BLOCKER = 97;
  localparam int WRAP_ROW_START = 228;
  localparam int WRAP_ROW_BLOCKER_MPDUS = 150;
  localparam int WRAP_ROW_LONG [4] = '{0, 200, 934, 1008};   // arrivals, numbers less the start

  task automatic test_wrap_row();
    int unsigned long_handle [4];
    int next_long;
    bit carried;
    longint start;

    watchdog_cycles = 12000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    size_weight = '{0, 0, 0, 1};
    write_link_state(0, WRAP_ROW_BLOCKER, 100000, 64);
    enable_session(WRAP_ROW_BLOCKER, 0, 1024, 4'b0001);
    write_link_state(0, WRAP_ROW_SESSION, 100000, 64);
    for (int k = 1; k < NUM_LINKS; k++) begin
      write_link_state(k, WRAP_ROW_SESSION, 4100, 64);
    end
    enable_session(WRAP_ROW_SESSION, WRAP_ROW_START, 1024, 4'b1111);

    // Link 0 held by session 97
    report_hold = 4'b0001;
    for (int i = 0; i < WRAP_ROW_BLOCKER_MPDUS; i++) begin
      send_descriptor(WRAP_ROW_BLOCKER, 60);
    end
    wait_directed_taken(1000);

    next_long = 0;
    for (int i = 0; i <= WRAP_ROW_LONG[3]; i++) begin
      if (i == WRAP_ROW_LONG[next_long]) begin
        long_handle[next_long] = send_descriptor(WRAP_ROW_SESSION, 5000);
        next_long++;
      end else begin
        send_descriptor(WRAP_ROW_SESSION, 60);
      end
    end
    wait_directed_taken(4000);
    start = cycle;
    while (model.sessions[WRAP_ROW_SESSION].live > 4 && cycle < start + 3000) begin
      @(negedge clk);
    end
    wait_cycles(SETTLE_CYCLES);
    foreach (long_handle[i]) begin
      expect_unsent(long_handle[i], $sformatf("long MPDU %0d", i), "while link 0 was held");
    end

    // Link 0 takes the four retries
    nack_once[long_handle[0]] = 1'b1;
    release_report(0, 400);
    wait_outstanding(0, 400);
    carried = model.links[0].out_sid == WRAP_ROW_SESSION && model.links[0].out.size() == 4;
    foreach (long_handle[i]) begin
      carried &= record_of(long_handle[i]) != null && record_of(long_handle[i]).state == MPDU_OUTSTANDING;
    end
    if (!carried) begin
      fail($sformatf("wrap_row setup not reached: link 0 sent %0d MPDUs of session %0d after its held report",
                     model.links[0].out.size(), model.links[0].out_sid));
    end

    report_hold = '0;
    drain(4000);
    check_sess_status(WRAP_ROW_SESSION, 1'b1, 1'b0, "once all its MPDUs were acknowledged");
    end_of_run_accounting();
  endtask

  // RUN: FOUR 1,024-BIT REPORTS ENDING IN ONE BANK
  // Session 64 uses all four links with a window of 1,024. It takes MPDUs of 11,040, 1,376 and 168 bytes, in
  // that order, once in each of the eight rows of the window, and one-byte MPDUs between them. Links 0, 2 and 3
  // are held by session 65 with fewer free slots than link 1, whose limit of 171 bytes fits only the one-byte
  // MPDUs, so link 1 returns the 24 long ones to the retry queue. Links 2, 3 and 0 are then freed in that order
  // with limits of 1,376, 11,040 and 100,000 bytes and eight MPDUs. Each is handed every long MPDU still
  // queued, keeps the eight of one length, one in every row, and returns the longer ones. Link 1 keeps one-byte
  // MPDUs that came after the last long ones. The four reports are then released in the same cycle, each with
  // an own number of every link in its last 64-bit word.
  //
  // From 2,173 the long MPDUs lie at 2,173 and at the start of rows 1 to 7, and a report from 1,984 ends with
  // the word 2,944 to 3,007, in row 7. From 2,557, in row 3, they lie at the start of rows 4 to 7 and 0 to 3,
  // link 0 also keeps the first number, and a report from 2,496 starts and ends in row 3, the row of the
  // window start.
  localparam int WORST_SESSION = 64;
  localparam int WORST_HOLDER = 65;
  localparam int WORST_BURST_SESSION = 66;
  localparam int WORST_START = 2173;
  localparam int WORST_HIGH_SSN = 1984;             // last word in row 7
  localparam int WORST_LOW_SSN = 1472;              // last word 2,432 to 2,495, in row 3
  localparam int WORST_WRAP_START = 2557;
  localparam int WORST_WRAP_SSN = 2496;
  localparam int WORST_TAIL = 8;                    // one-byte MPDUs after the last long ones
  localparam int WORST_RETURNER = 1;
  localparam int WORST_RETURNER_LIMIT = 171;        // below the shortest long MPDU with its delimiter
  localparam int WORST_KEEPERS [3] = '{2, 3, 0};    // freed in this order
  localparam int WORST_LONG_BYTES [3] = '{168, 1376, 11040};
  localparam int WORST_KEEPER_LIMITS [3] = '{1376, 11040, 100000};
  localparam int WORST_KEEPER_COUNT = 8;
  localparam int WORST_HELD = 12;                   // slots taken on each held link
  localparam int WORST_ROOM_MPDUS = 12;             // freed by a report of link 1 ahead of the long MPDUs
  localparam int WORST_ROOM_CYCLES = 60;
  localparam int WORST_IDLE_CYCLES = 200;
  localparam int WORST_SETTLE_CYCLES = 100;         // from the last beats to the PERF read
  localparam int WORST_BURST_START = 383;           // then 384 to 446, row 3 in bank 3
  localparam int WORST_BURST_MPDUS = 63;
  localparam int RESOLVE_TARGET = 26;

  int unsigned worst_long [3][8];                   // handles by keeper and row
  int unsigned worst_extra;
  int worst_rows [NUM_LINKS];                       // rows with own numbers that the reports cover
  longint burst_failed_cycle;
  int burst_drops_after;                            // RETRY_DROPS once the four reports were taken

  function automatic int sb_row(int seq);
    return (seq / 128) % 8;
  endfunction

  task automatic wait_directed_sent(int limit_cycles);
    longint start;
    start = cycle;
    while ((qm_directed.size() > 0 || qm_desc_valid) && cycle < start + limit_cycles) begin
      @(negedge clk);
    end
    if (qm_directed.size() > 0 || qm_desc_valid) begin
      fail($sformatf("%0d directed descriptors still waiting after %0d cycles", qm_directed.size(), limit_cycles));
    end
  endtask

  // Link 1 has the most free slots just after a report of several of its MPDUs has been resolved, or when it
  // has had nothing to send for a while
  task automatic wait_returner_room(int limit_cycles);
    longint start;
    int seen;
    start = cycle;
    seen = reports_seen[WORST_RETURNER];
    while (cycle < start + limit_cycles) begin
      if (reports_seen[WORST_RETURNER] != seen) begin
        seen = reports_seen[WORST_RETURNER];
        if (last_report_mpdus[WORST_RETURNER] >= WORST_ROOM_MPDUS) begin
          wait_cycles(WORST_ROOM_CYCLES);
          return;
        end
      end
      if (!awaiting[WORST_RETURNER] && !mac_busy[WORST_RETURNER] &&
          cycle - last_activity[WORST_RETURNER] >= WORST_IDLE_CYCLES) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("link %0d neither resolved a report nor went idle in %0d cycles", WORST_RETURNER, limit_cycles));
  endtask

  // Leaves every link with an A-MPDU of session 64 outstanding and its report held. The long MPDUs of the first
  // row come at first_long and those of the others at the start of the following rows. With extra set, link 0
  // also keeps an MPDU of 11,040 bytes at start, which holds the window start in its row. With burst set, link 0
  // is held by 63 MPDUs of session 66 from burst_start plus one, and the report that frees it fails them all at
  // a retry limit of 1.
  task automatic worst_case_build(input int start, input int first_long, input bit extra, input bit burst,
                                  input int burst_start);
    int link;
    int number;
    int long_at;
    bit kept;
    longint since;
    logic [NUM_LINKS-1:0] held;

    watchdog_cycles = 15000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{1, 1, 1, 1};
    air_max = '{2, 2, 2, 2};
    fit_reports = 1'b1;
    report_hold = '1;
    report_hold[WORST_RETURNER] = 1'b0;
    foreach (WORST_KEEPERS[i]) begin
      write_link_state(WORST_KEEPERS[i], WORST_SESSION, WORST_KEEPER_LIMITS[i],
                       WORST_KEEPER_COUNT + ((WORST_KEEPERS[i] == 0) ? int'(extra) : 0));
    end
    write_link_state(WORST_RETURNER, WORST_SESSION, WORST_RETURNER_LIMIT, 64);
    enable_session(WORST_SESSION, start, 1024, 4'b1111);

    // Links 0, 2 and 3 held
    held = burst ? 4'b1100 : 4'b1101;
    if (burst) begin
      setup_session(WORST_BURST_SESSION, 4'b0001, burst_start, 1024, 100000, 64);
      send_descriptor(WORST_BURST_SESSION, 60);
      wait_outstanding(0, 200);
      for (int i = 0; i < WORST_BURST_MPDUS; i++) begin
        send_descriptor(WORST_BURST_SESSION, 60);
      end
      wait_directed_sent(400);
      release_report(0, 400);
      wait_outstanding(0, 400);
      if (model.links[0].out.size() != WORST_BURST_MPDUS ||
          sb_row(model.links[0].out[0].seq) != sb_row(burst_start + WORST_BURST_MPDUS)) begin
        fail($sformatf("%s setup not reached: link 0 holds %0d MPDUs of session %0d from number %0d", phase_name,
                       model.links[0].out.size(), model.links[0].out_sid, model.links[0].out[0].seq));
      end
    end
    setup_session(WORST_HOLDER, int'(held), 0, 1024, 100000, 64);
    for (int i = 0; i < WORST_HELD * $countones(held); i++) begin
      send_descriptor(WORST_HOLDER, 60);
    end
    wait_directed_sent(400);
    foreach (WORST_KEEPERS[i]) begin
      wait_outstanding(WORST_KEEPERS[i], 200);
    end

    // Long MPDUs to link 1
    number = start;
    if (extra) begin
      worst_extra = send_descriptor(WORST_SESSION, WORST_LONG_BYTES[2]);
      number++;
    end
    for (int row = 0; row < 8; row++) begin
      long_at = (row == 0) ? first_long : (first_long / 128 + row) * 128;
      if (row == 0 || number < long_at) begin
        while (number < long_at) begin
          send_descriptor(WORST_SESSION, 1);
          number++;
        end
        wait_directed_sent(2000);
        wait_returner_room(3000);
      end
      for (int i = 2; i >= 0; i--) begin
        worst_long[i][row] = send_descriptor(WORST_SESSION, WORST_LONG_BYTES[i]);
      end
      number += 3;
    end

    // Link 1 held once it has sent an MPDU from after the last long ones
    hold_from_arrival[WORST_RETURNER] = number - start;
    for (int n = 0; n < WORST_TAIL; n++) begin
      send_descriptor(WORST_SESSION, 1);
    end
    wait_directed_sent(1000);
    since = cycle;
    while (!(report_hold[WORST_RETURNER] && awaiting[WORST_RETURNER]) && cycle < since + 4000) begin
      @(negedge clk);
    end
    if (!(report_hold[WORST_RETURNER] && awaiting[WORST_RETURNER])) begin
      fail($sformatf("%s setup not reached: link 1 sent none of the MPDUs after the last long ones", phase_name));
    end
    foreach (worst_long[i, row]) begin
      expect_unsent(worst_long[i][row], $sformatf("long MPDU %0d of row %0d", i, row), "before its link was freed");
    end

    // Keepers in turn
    foreach (WORST_KEEPERS[i]) begin
      link = WORST_KEEPERS[i];
      if (burst && link == 0) begin
        set_retry_limit(1);
        loss_pct[link] = 100;
      end
      release_report(link, 400);
      loss_pct[link] = 0;
      if (burst && link == 0) begin
        burst_failed_cycle = report_last_cycle[link];
      end
      wait_outstanding(link, 400);
      kept = model.links[link].out_sid == WORST_SESSION &&
             model.links[link].out.size() == WORST_KEEPER_COUNT + ((link == 0) ? int'(extra) : 0);
      for (int row = 0; row < 8; row++) begin
        kept &= record_of(worst_long[i][row]) != null && record_of(worst_long[i][row]).state == MPDU_OUTSTANDING &&
                record_of(worst_long[i][row]).link == link;
      end
      if (extra && link == 0) begin
        kept &= record_of(worst_extra) != null && record_of(worst_extra).link == link;
      end
      if (!kept) begin
        fail($sformatf("%s setup not reached: link %0d sent %0d MPDUs of session %0d, not its long ones of %0d bytes",
                       phase_name, link, model.links[link].out.size(), model.links[link].out_sid,
                       WORST_LONG_BYTES[i]));
      end
    end
  endtask

  // Releases the four held reports in one cycle, with the given start numbers, and reads the longest
  // resolution. Every link must hold an own number in the last 64-bit word of its report, in the given row.
  task automatic worst_case_reports(input int ssn [NUM_LINKS], input int final_row [NUM_LINKS]);
    int top [NUM_LINKS];
    bit row_used [8];
    int distance;
    int resolved_before;
    longint start;
    logic [31:0] resolve;
    logic [31:0] drops;
    bit together;

    for (int k = 0; k < NUM_LINKS; k++) begin
      worst_rows[k] = 0;
      top[k] = -1;
      row_used = '{default: 1'b0};
      foreach (model.links[k].out[i]) begin
        distance = seq_distance(ssn[k], model.links[k].out[i].seq);
        if (distance < 1024) begin
          row_used[sb_row(model.links[k].out[i].seq)] = 1'b1;
          if (top[k] < 0 || distance > seq_distance(ssn[k], top[k])) begin
            top[k] = model.links[k].out[i].seq;
          end
        end
      end
      foreach (row_used[r]) begin
        worst_rows[k] += row_used[r];
      end
      if (!awaiting[k] || model.links[k].out_sid != WORST_SESSION || top[k] < 0 ||
          seq_distance(ssn[k], top[k]) < 960 || sb_row(top[k]) != final_row[k]) begin
        fail($sformatf("%s setup not reached: link %0d has no own number in the last word of a report from %0d in row %0d",
                       phase_name, k, ssn[k], final_row[k]));
      end
    end
    apb_read(REG_PERF_BA_RESOLVE_MAX, resolve);
    $display("%s: longest resolution %0d cycles before the four reports, window start %0d", phase_name, resolve,
             model.sessions[WORST_SESSION].seq_of(model.sessions[WORST_SESSION].window_start));

    // All four in one cycle
    fixed_ssn = ssn;
    sync_mask = 4'hF;
    resolved_before = model.reports_resolved;
    report_hold = '0;
    start = cycle;
    while (model.reports_resolved < resolved_before + NUM_LINKS && cycle < start + 1000) begin
      @(negedge clk);
    end
    report_hold = '1;
    sync_mask = '0;
    if (model.retry_limit == 1) begin
      apb_read(REG_RETRY_DROPS, drops);
      burst_drops_after = int'(drops);
    end
    together = model.reports_resolved == resolved_before + NUM_LINKS;
    for (int k = 0; k < NUM_LINKS; k++) begin
      together &= report_first_cycle[k] == report_first_cycle[0] && report_last_cycle[k] == report_first_cycle[k] + 16;
    end
    if (!together) begin
      fail($sformatf("%s setup not reached: report beats taken from cycles %0d %0d %0d %0d to %0d %0d %0d %0d",
                     phase_name, report_first_cycle[0], report_first_cycle[1], report_first_cycle[2],
                     report_first_cycle[3], report_last_cycle[0], report_last_cycle[1], report_last_cycle[2],
                     report_last_cycle[3]));
    end
    $display("%s: reports from %0d %0d %0d %0d taken from cycle %0d, own rows %0d %0d %0d %0d, last words in rows %0d %0d %0d %0d",
             phase_name, ssn[0], ssn[1], ssn[2], ssn[3], report_first_cycle[0], worst_rows[0], worst_rows[1],
             worst_rows[2], worst_rows[3],
             sb_row(top[0]), sb_row(top[1]), sb_row(top[2]), sb_row(top[3]));

    wait_cycles(WORST_SETTLE_CYCLES);
    apb_read(REG_PERF_BA_RESOLVE_MAX, resolve);
    $display("ba_resolve phase %s: %0d cycles", phase_name, resolve);
    if (resolve > RESOLVE_TARGET) begin
      fail($sformatf("PERF_BA_RESOLVE_MAX %0d in phase %s, target at most %0d", resolve, phase_name, RESOLVE_TARGET));
    end
  endtask

  // Normal limits again, and every MPDU of the phase must be acknowledged or dropped
  task automatic worst_case_drain();
    for (int k = 0; k < NUM_LINKS; k++) begin
      write_link_state(k, WORST_SESSION, 100000, 64);
    end
    report_hold = '0;
    drain(4000);
    wait_window_closed(WORST_SESSION, 2000);
    if (model.sessions[WORST_BURST_SESSION].used) begin
      wait_window_closed(WORST_BURST_SESSION, 2000);
    end
    end_of_run_accounting();
  endtask

  // Drops of session 66 in a burst. Its 63 MPDUs lie in row 3 of bank 3, the bank of the final rows, and so does
  // its window start, which each drop's walk reads. The drops take two cycles each at the bank, and some must
  // still be under way once the four reports have been taken. In lockstep the four links meet in every bank,
  // and three of them have more rows to send than update credits.
  task automatic burst_check(longint first_report);
    int beyond_credits;
    beyond_credits = 0;
    foreach (worst_rows[k]) begin
      beyond_credits += worst_rows[k] > CHANNEL_CREDITS;
    end
    $display("%s: four reports %0d cycles after link 0's report failed %0d MPDUs of session %0d, %0d dropped once the reports were taken",
             phase_name, first_report - burst_failed_cycle, model.retry_drops, WORST_BURST_SESSION, burst_drops_after);
    if (model.retry_drops != WORST_BURST_MPDUS || burst_drops_after >= WORST_BURST_MPDUS) begin
      fail($sformatf("%s setup not reached: %0d of %0d drops done once the four reports were taken", phase_name,
                     burst_drops_after, model.retry_drops));
    end
    if (beyond_credits < 3) begin
      fail($sformatf("%s setup not reached: only %0d links with more rows than update credits", phase_name,
                     beyond_credits));
    end
  endtask

  // These phases come last in their runs. In same_row every final row is row 7. In split_rows links 0 and 1 end
  // in row 7, and links 2 and 3, whose reports start 512 lower, in row 3. Those two fail the long MPDUs of rows 4
  // to 7, which are resent afterwards. The drops phase repeats same_row during the drops of session 66. In wrap
  // the reports start and end in row 3, which holds the window start, so the walks that follow the merges of the
  // first reports, like those of the drops, read bank 3 while the last final rows wait there. Each link sends
  // row 3 last, with both of its words, and row 7 goes to bank 3 as well.
  typedef enum int {
    WORST_SAME_ROW,
    WORST_SPLIT_ROWS,
    WORST_DROPS,
    WORST_WRAP
  } worst_case_e;

  worst_case_e worst_cases [$];

  function automatic string worst_case_name(worst_case_e kind);
    case (kind)
      WORST_SAME_ROW: return "worst_same_row";
      WORST_SPLIT_ROWS: return "worst_split_rows";
      WORST_DROPS: return "worst_drops";
      default: return "worst_wrap";
    endcase
  endfunction

  task automatic test_worst_case(worst_case_e kind);
    bit wrap;
    bit burst;
    int ssn [NUM_LINKS];
    int final_row [NUM_LINKS];

    wrap = kind == WORST_WRAP;
    burst = kind inside {WORST_DROPS, WORST_WRAP};
    ssn = '{default: wrap ? WORST_WRAP_SSN : WORST_HIGH_SSN};
    final_row = '{default: wrap ? 3 : 7};
    if (kind == WORST_SPLIT_ROWS) begin
      ssn[2] = WORST_LOW_SSN;
      ssn[3] = WORST_LOW_SSN;
      final_row[2] = 3;
      final_row[3] = 3;
    end

    worst_case_build(wrap ? WORST_WRAP_START : WORST_START, wrap ? WORST_WRAP_START + 3 : WORST_START, wrap, burst,
                     WORST_BURST_START);
    if (wrap && sb_row(model.sessions[WORST_SESSION].seq_of(model.sessions[WORST_SESSION].window_start)) != 3) begin
      fail($sformatf("%s setup not reached: window start %0d not in row 3", phase_name,
                     model.sessions[WORST_SESSION].seq_of(model.sessions[WORST_SESSION].window_start)));
    end
    worst_case_reports(ssn, final_row);
    if (burst) begin
      burst_check(report_first_cycle[0]);
    end
    worst_case_drain();
  endtask

  // RUN: FULL WINDOW AND SMALL WINDOWS
  // A window of 64 fills while its start MPDU fails, which must not deadlock. Then a window of two with one slow
  // link keeps the window full, and grant latency is read back.
  task automatic test_window();
    int answers;
    int grant_busy;
    int grant_latency;
    int bank_ops;
    int bank_busy;
    int resolve;

    watchdog_cycles = 6000;
    set_retry_limit(8);
    setup_session(9, 4'b0011, 0, 64, 1000000, 64);
    qm_sessions = '{9};
    qm_len_min = 100;
    qm_len_max = 200;
    fail_start_left[9] = 4;
    for (int k = 0; k < NUM_LINKS; k++) begin
      air_min[k] = 20;
      air_max[k] = 50;
      loss_pct[k] = 0;
    end
    run_traffic(100, 2000);
    drain(3000);
    $display("window: start MPDU failed %0d times with the window full", model.sessions[9].full_start_failures);
    if (model.sessions[9].full_start_failures == 0) begin
      fail("the window-start MPDU never failed while the window was full");
    end

    // Window of two, link 1 slow. With a retry limit of 1 the window start is dropped at its first failure, and
    // only its SET can move the window.
    set_retry_limit(1);
    setup_session(12, 4'b0011, 4094, 2, 1000000, 64);
    qm_sessions = '{12};
    fail_start_left[12] = 2;
    air_min = '{8, 60, 40, 40};
    air_max = '{12, 80, 40, 40};
    loss_pct = '{10, 10, 0, 0};
    perf_clear();
    run_traffic(8, 2000);
    drain(3000);
    end_of_run_accounting();
    read_perf(answers, grant_busy, grant_latency, bank_ops, bank_busy, resolve);
    $display("window: %0d answers to %0d grants with a window of two, longest grant %0d cycles", answers,
             model.perf_grants, grant_latency);
    if (answers <= model.perf_grants) begin
      fail("no request was refused with a window of two");
    end
    if (model.retry_drops < 2) begin
      fail($sformatf("only %0d window-start MPDUs dropped at a retry limit of 1", model.retry_drops));
    end
    if (grant_latency == 0 || grant_latency > 8) begin
      fail($sformatf("PERF_GRANT_LAT_MAX %0d with a small window, target at most 8", grant_latency));
    end
  endtask

  // RUN: RETRY QUEUE BACK-PRESSURE
  // The bench cannot see the queue fill, so it asks for clearly more MPDUs waiting for a resend than the 256
  // that the queue holds. Once a pull can fill an A-MPDU with retries of its session, that session sends no new
  // MPDU, so each session keeps about 64 MPDUs per link in circulation and up to 256 are in flight. Six
  // two-link sessions with 120 MPDUs each keep more than 300 waiting.
  localparam int PRESSURE_WAITING = 300;
  localparam int PRESSURE_DESCRIPTORS = 720;

  // Every report is "no block ack" until more MPDUs wait for a resend than the retry queue holds. No MPDU may
  // then be sent twice at once.
  task automatic test_retry_pressure();
    longint start;
    int on_air;
    int peak_on_air;
    int peak_queued;
    int masks [6] = '{4'b0011, 4'b1100, 4'b0101, 4'b1010, 4'b1001, 4'b0110};

    watchdog_cycles = 10000;
    set_retry_limit(15);
    foreach (masks[i]) begin
      setup_session(30 + i, masks[i], 700 * i, 1024, 1000000, 64);
      qm_sessions.push_back(30 + i);
    end
    qm_len_min = 60;
    qm_len_max = 300;
    for (int k = 0; k < NUM_LINKS; k++) begin
      air_min[k] = 10;
      air_max[k] = 30;
    end
    noba_pct = 100;
    start_traffic(PRESSURE_DESCRIPTORS);
    start = cycle;
    peak_on_air = 0;
    peak_queued = 0;
    while (model.peak_failed_waiting < PRESSURE_WAITING && cycle < start + 4000) begin
      @(negedge clk);
      if (model.failed_waiting == model.peak_failed_waiting) begin
        on_air = 0;
        for (int k = 0; k < NUM_LINKS; k++) begin
          on_air += model.links[k].out.size() + model.links[k].members.size();
        end
        peak_on_air = on_air;
        peak_queued = model.live - model.failed_waiting - on_air;
      end
    end
    $display("cycle %0d: %0d MPDUs waiting for a resend at the peak, with %0d on air and %0d never sent", cycle,
             model.peak_failed_waiting, peak_on_air, peak_queued);
    if (model.peak_failed_waiting < PRESSURE_WAITING) begin
      fail($sformatf("only %0d MPDUs waited for a resend, fewer than %0d", model.peak_failed_waiting, PRESSURE_WAITING));
    end
    wait_cycles(300);
    noba_pct = 0;
    for (int k = 0; k < NUM_LINKS; k++) begin
      loss_pct[k] = 10;
    end
    wait_offered(PRESSURE_DESCRIPTORS, 4000);
    drain(8000);
    end_of_run_accounting();
  endtask

  // RUN: DROPS INTO ONE BANK WHILE THE LINKS REPORT
  // With a retry limit of 1, each link fails an A-MPDU of 64 MPDUs of session 116 plus its number, numbered from
  // 1, so that 256 SETs reach bank 0 as fast as the retry queue can drop them. Each link then sends eight MPDUs
  // of session 112 plus its number, whose acknowledged numbers also lie in bank 0, and the four reports come in
  // the same cycle, in the middle of the drops. They must still resolve within the 26 cycles of
  // ba_resolve_cycles.
  // Each link's acknowledged session is numbered below its failing one, so that the round robin comes back to it
  localparam int BURST_SESSION = 112;          // plus the link number
  localparam int BURST_FAILING = 116;          // plus the link number
  localparam int BURST_MPDUS = 64;
  localparam int BURST_ACKED = 8;

  task automatic test_drop_burst();
    logic [31:0] resolve;
    longint start;
    bit acked;

    watchdog_cycles = 6000;
    set_retry_limit(1);
    air_min = '{5, 5, 5, 5};
    air_max = '{10, 10, 10, 10};
    loss_pct = '{0, 0, 0, 0};
    size_weight = '{1, 0, 0, 0};
    for (int k = 0; k < NUM_LINKS; k++) begin
      setup_session(BURST_SESSION + k, 4'b0001 << k, 0, 1024, 100000, 64);
      setup_session(BURST_FAILING + k, 4'b0001 << k, 0, 1024, 100000, 64);
    end

    // One MPDU out on each link, then the failing A-MPDU and the eight behind it
    report_hold = '1;
    for (int k = 0; k < NUM_LINKS; k++) begin
      send_descriptor(BURST_SESSION + k, 100);
      wait_outstanding(k, 200);
    end
    for (int i = 0; i < BURST_MPDUS; i++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        nack_once[send_descriptor(BURST_FAILING + k, 100)] = 1'b1;
      end
    end
    for (int i = 0; i < BURST_ACKED; i++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        send_descriptor(BURST_SESSION + k, 100);
      end
    end
    wait_directed_taken(1000);
    for (int k = 0; k < NUM_LINKS; k++) begin
      release_report(k, 400);
      wait_outstanding(k, 400);
      if (model.links[k].out_sid != BURST_FAILING + k || model.links[k].out.size() != BURST_MPDUS) begin
        fail($sformatf("drop_burst setup not reached: link %0d sent %0d MPDUs of session %0d", k,
                       model.links[k].out.size(), model.links[k].out_sid));
      end
    end
    wait_cycles(SETTLE_CYCLES);

    // All four fail together, and the next four reports wait for each other
    report_hold = '0;
    start = cycle;
    while ((awaiting[0] || awaiting[1] || awaiting[2] || awaiting[3]) && cycle < start + 200) begin
      @(negedge clk);
    end
    sync_mask = 4'hF;
    do begin
      @(negedge clk);
      acked = 1'b1;
      for (int k = 0; k < NUM_LINKS; k++) begin
        acked &= model.sessions[BURST_SESSION + k].live == 0;
      end
    end while (!acked && cycle < start + 1000);
    sync_mask = '0;
    if (!acked) begin
      fail("the MPDUs sent after the failing A-MPDUs were not acknowledged within 1000 cycles");
    end
    $display("drop_burst: sessions %0d to %0d acknowledged %0d cycles after the drops began", BURST_SESSION,
             BURST_SESSION + NUM_LINKS - 1, cycle - start);
    drain(3000);
    for (int k = 0; k < NUM_LINKS; k++) begin
      wait_window_closed(BURST_SESSION + k, 2000);
      wait_window_closed(BURST_FAILING + k, 2000);
    end
    apb_read(REG_PERF_BA_RESOLVE_MAX, resolve);
    $display("drop_burst: longest resolution %0d cycles", resolve);
    if (resolve == 0 || resolve > 26) begin
      fail($sformatf("PERF_BA_RESOLVE_MAX %0d with drops into the same bank, target at most 26", resolve));
    end
    end_of_run_accounting();
  endtask

  // RUN: A SESSION ENABLE DURING DROPS INTO BANK 0
  // Session 46 uses links 0 and 1 with a limit of 1,000 bytes on link 0, and link 1 is held by session 47. Link 0
  // numbers its 128 MPDUs of 1,500 bytes and returns them, so they wait in the retry queue with numbers 0 to 127,
  // all in bank 0. Once 46 is disabled, the next pull's scan drops them back to back, a SET at bank 0 in every
  // turn of that bank. An enable issued then is timed against one issued before the disable. With no link update
  // waiting, the allocator and the retry queue take turns at the bank, so each of the eight CLEARs waits at most
  // for one walk of session 46 and one SET ahead of each of the two, four turns of two cycles. That is 64 cycles,
  // or eight pclk cycles, and one more for the phase of the crossing.
  localparam int DROPS_SESSION = 46;
  localparam int DROPS_BLOCKER = 47;
  localparam int DROPS_TIMED [2] = '{48, 49};          // enabled before and during the drops
  localparam int DROPS_MPDUS = 128;
  localparam int DROPS_BLOCKER_MPDUS = 100;            // link 1 keeps fewer free slots than link 0
  localparam int DROPS_ENABLE_SLACK_PCLK = 9;

  task automatic test_enable_in_drops();
    int unsigned first_long;
    int unsigned last_long;
    int unsigned last_short;
    int waits [2];
    logic [31:0] data;
    logic [31:0] drops;
    bit error;
    bit completed;

    watchdog_cycles = 8000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    write_link_state(0, DROPS_SESSION, 1000, 64);
    write_link_state(1, DROPS_SESSION, 100000, 64);
    enable_session(DROPS_SESSION, 0, 1024, 4'b0011);
    setup_session(DROPS_BLOCKER, 4'b0010, 0, 1024, 100000, 64);
    foreach (DROPS_TIMED[i]) begin
      write_link_state(3, DROPS_TIMED[i], 100000, 64);
    end

    // Link 1 held by session 47
    report_hold = 4'b0010;
    send_descriptor(DROPS_BLOCKER, 60);
    wait_outstanding(1, 200);
    for (int i = 1; i < DROPS_BLOCKER_MPDUS; i++) begin
      send_descriptor(DROPS_BLOCKER, 60);
    end
    wait_directed_taken(1000);

    // The long MPDUs, then a short one that shows them all numbered
    first_long = send_descriptor(DROPS_SESSION, 1500);
    for (int i = 2; i < DROPS_MPDUS; i++) begin
      send_descriptor(DROPS_SESSION, 1500);
    end
    last_long = send_descriptor(DROPS_SESSION, 1500);
    last_short = send_descriptor(DROPS_SESSION, 100);
    wait_directed_taken(2000);
    wait_acked(last_short, 2000);
    wait_cycles(SETTLE_CYCLES);
    if (record_of(last_short) == null || record_of(last_short).state != MPDU_ACKED ||
        record_of(last_short).seq != DROPS_MPDUS) begin
      fail($sformatf("%s setup not reached: the short MPDU after the long ones was not acknowledged as number %0d",
                     phase_name, DROPS_MPDUS));
    end
    expect_unsent(first_long, "first long MPDU", "while link 1 was held");
    expect_unsent(last_long, "last long MPDU", "while link 1 was held");

    // Enable with the banks idle, then one just after the disable
    sess_window_value = {5'b0, 11'd64, 4'b0, 12'd0};
    sess_links_value = 32'h8;
    apb_write(REG_SESS_WINDOW, sess_window_value);
    apb_write(REG_SESS_LINKS, sess_links_value);
    foreach (DROPS_TIMED[i]) begin
      if (i == 1) begin
        disable_session(DROPS_SESSION);
      end
      apb_transfer(1'b1, REG_SESS_CMD, {23'b0, 1'b1, 1'b0, 7'(DROPS_TIMED[i])}, 1'b0, data, error, waits[i], completed);
      if (!completed || error) begin
        fail($sformatf("enable of session %0d failed (pslverr %0b)", DROPS_TIMED[i], error));
      end
      model.enable_session(DROPS_TIMED[i], 0, 64, 4'b1000);
    end
    apb_read(REG_RETRY_DROPS, drops);
    $display("%s: enable took %0d pclk wait states with the banks idle and %0d during the drops, %0d of %0d dropped after it",
             phase_name, waits[0], waits[1], drops, DROPS_MPDUS);
    if (drops == 0) begin
      fail($sformatf("%s setup not reached: no drop done once the enable had completed", phase_name));
    end else if (drops >= DROPS_MPDUS) begin
      fail($sformatf("%s: the enable completed only after all %0d drops", phase_name, DROPS_MPDUS));
    end
    if (waits[1] > waits[0] + DROPS_ENABLE_SLACK_PCLK) begin
      fail($sformatf("enable during drops into bank 0 took %0d pclk wait states, %0d with the banks idle, allowed %0d more",
                     waits[1], waits[0], DROPS_ENABLE_SLACK_PCLK));
    end

    wait_window_closed(DROPS_SESSION, 2000);
    report_hold = '0;
    drain(3000);
    end_of_run_accounting();
  endtask

  // RUN: FULL SLOT TABLE ON LINK 2
  // The full slot table of the airtime run, on link 2. Each failed entry must free its own slot when the top
  // takes it, or the retries find no room in the 64 slots kept back.
  task automatic test_full_table();
    watchdog_cycles = 9000;
    set_retry_limit(10);
    full_slot_table(2);
    wait_window_closed(FULL_SESSION, 2000);
    end_of_run_accounting();
  endtask

  // RUN: RETRY QUEUE FULL WHILE A LINK HAS NO FREE SLOT
  // Links 1 to 3 each hold an A-MPDU of session 41 whose report the MAC keeps back, so they never pull.
  // Session 42 uses links 0 and 1 and is too long for link 0, so its MPDUs wait at the head of the retry
  // queue with link 0 excluded. Every A-MPDU of session 40, on link 0 alone, then fails, so that its retries
  // fill the queue behind them while new MPDUs of 40 fill link 0. Once link 0 goes quiet or the fill time
  // ends, the input stops and the MAC acknowledges everything. Link 1 gets its report, pulls the MPDUs of
  // 42 and holds its next report again, so that session 40 drains with no empty pulls that scan the whole
  // queue between its own. Then every held report goes.
  localparam int DEADLOCK_ALONE = 40;
  localparam int DEADLOCK_HELD = 41;
  localparam int DEADLOCK_EXCLUDED = 42;
  localparam int DEADLOCK_HEAD_MPDUS = 4;
  localparam int DEADLOCK_DESCRIPTORS = 1000;
  localparam int DEADLOCK_FILL_CYCLES = 2600;
  localparam int DEADLOCK_QUIET_CYCLES = 600;
  localparam int DEADLOCK_DRAIN_CYCLES = 5000;

  task automatic test_retry_deadlock();
    longint start;
    longint taken;

    watchdog_cycles = 12000;
    set_retry_limit(15);
    setup_session(DEADLOCK_HELD, 4'b1110, 100, 1024, 24'hFF_FFFF, 64);
    report_hold = 4'b1110;
    for (int k = 1; k < NUM_LINKS; k++) begin
      void'(send_descriptor(DEADLOCK_HELD, 60));
    end
    for (int k = 1; k < NUM_LINKS; k++) begin
      wait_outstanding(k, 400);
    end

    // Link 0 has the most free slots, takes these and returns them unsent
    write_link_state(0, DEADLOCK_EXCLUDED, 40, 64);
    write_link_state(1, DEADLOCK_EXCLUDED, 24'hFF_FFFF, 64);
    enable_session(DEADLOCK_EXCLUDED, 200, 1024, 4'b0011);
    for (int i = 0; i < DEADLOCK_HEAD_MPDUS; i++) begin
      void'(send_descriptor(DEADLOCK_EXCLUDED, 100));
    end
    wait_directed_taken(400);

    // Fill
    setup_session(DEADLOCK_ALONE, 4'b0001, 300, 1024, 24'hFF_FFFF, 64);
    qm_sessions = '{DEADLOCK_ALONE};
    qm_len_min = 1;
    qm_len_max = 100;
    air_min = '{1, 1, 1, 1};
    air_max = '{2, 2, 2, 2};
    noba_pct = 100;
    start_traffic(DEADLOCK_DESCRIPTORS);
    start = cycle;
    while (qm_budget > 0 && cycle < start + DEADLOCK_FILL_CYCLES &&
           (cycle < start + DEADLOCK_QUIET_CYCLES || cycle < last_activity[0] + DEADLOCK_QUIET_CYCLES)) begin
      @(negedge clk);
    end
    $display("cycle %0d: fill ends with %0d MPDUs live, %0d waiting for a resend, link 0 quiet for %0d cycles",
             cycle, model.live, model.failed_waiting, cycle - last_activity[0]);

    // Drain
    qm_enable = 1'b0;
    qm_budget = 0;
    noba_pct = 0;
    loss_pct = '{0, 0, 0, 0};
    release_report(1, 400);
    start = cycle;
    while (model.sessions[DEADLOCK_ALONE].live > 0 && cycle < start + DEADLOCK_DRAIN_CYCLES) begin
      @(negedge clk);
    end
    if (model.sessions[DEADLOCK_ALONE].live > 0) begin
      fail($sformatf("%0d MPDUs of session %0d still live %0d cycles after the MAC began to acknowledge everything",
                     model.sessions[DEADLOCK_ALONE].live, DEADLOCK_ALONE, DEADLOCK_DRAIN_CYCLES));
      dump_state();
      return;
    end
    report_hold = '0;
    drain(1000);
    if (qm_desc_ready !== 1'b1) begin
      fail($sformatf("qm_desc_ready is %b after the drain", qm_desc_ready));
    end
    disable_session(DEADLOCK_ALONE);
    disable_session(DEADLOCK_HELD);
    disable_session(DEADLOCK_EXCLUDED);
    wait_not_busy(DEADLOCK_ALONE, 1000, taken);
    wait_not_busy(DEADLOCK_HELD, 1000, taken);
    wait_not_busy(DEADLOCK_EXCLUDED, 1000, taken);
    end_of_run_accounting();
  endtask

  // RUN: SESSION REUSE AND REGISTERS
  task automatic test_reuse();
    logic [31:0] data;
    bit error;
    int waits;
    bit completed;
    logic [11:0] unmapped [5] = '{12'h05C, 12'h060, 12'h3FC, 12'hC00, 12'hFFC};
    longint taken;
    logic [11:0] rw_regs [4] = '{REG_IRQ_ENABLE, REG_SESS_WINDOW, REG_SESS_LINKS, REG_RETRY_LIMIT};

    watchdog_cycles = 12000;

    // Register fields
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], "unmapped address");
      apb_expect_error(1'b1, unmapped[i], "unmapped address");
    end
    foreach (rw_regs[i]) begin
      apb_write(rw_regs[i], 32'hFFFF_FFFF);
      apb_check(rw_regs[i], reg_rw_mask(rw_regs[i]), "register written with ones");
      apb_write(rw_regs[i], 32'h5A5A_5A5A);
      apb_check(rw_regs[i], 32'h5A5A_5A5A & reg_rw_mask(rw_regs[i]), "register written with 5A5A5A5A");
      apb_write(rw_regs[i], 32'h0);
      apb_check(rw_regs[i], 32'h0, "register written with zeros");
    end
    model.set_retry_limit(0);
    set_retry_limit(RETRY_LIMIT_RESET);
    apb_write(REG_SESS_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_SESS_STATUS, 32'h0000_007F, "SESS_STATUS selecting session 127");
    check_sess_status(3, 1'b0, 1'b0, "of a session never enabled");
    apb_check(REG_SESS_CMD, 32'h0, "SESS_CMD read");
    apb_check(REG_PERF_CTRL, 32'h0, "PERF_CTRL read");
    // A write to a read-only register may or may not end with pslverr, but must change nothing
    apb_transfer(1'b1, REG_ID, 32'h0, 1'b0, data, error, waits, completed);
    apb_check(REG_ID, ID_VALUE, "ID after a write");
    write_link_state(0, 100, 32'hFFFF_FFFF, 127);
    for (int k = 0; k < NUM_LINKS; k++) begin
      write_link_state(k, 127 - k, 12345 + k, 5 + k);
    end
    apb_check(link_state_addr(0, 100), model.link_state_value(0, 100), "LINK_STATE 0/100");
    for (int k = 0; k < NUM_LINKS; k++) begin
      apb_check(link_state_addr(k, 127 - k), model.link_state_value(k, 127 - k), $sformatf("LINK_STATE %0d/%0d", k, 127 - k));
    end

    // Interrupt: a dropped descriptor with the interrupt enabled, cleared, then disabled
    qm_sessions = '{60};
    set_irq_enable(4'h1);
    run_traffic(1, 100);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1) begin
      fail("irq not raised within six pclk cycles of a dropped descriptor");
    end
    check_desc_drops("after one dropped descriptor");
    clear_irq_status();
    apb_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    if (irq !== 1'b0) begin
      fail("irq still high after IRQ_STATUS was cleared");
    end
    set_irq_enable(4'hE);
    run_traffic(1, 100);
    wait_cycles(40);
    check_desc_drops("after a dropped descriptor with its interrupt off");

    // First use of session 77: ends with the window start part-way through a row
    set_retry_limit(6);
    setup_session(77, 4'b0110, 3000, 64, 300000, 64);
    qm_sessions = '{77};
    qm_len_min = 100;
    qm_len_max = 400;
    loss_pct = '{10, 10, 10, 10};
    fail_start_left[77] = 3;
    perf_clear();
    run_traffic(70, 3000);
    drain(3000);
    model.final_check();

    // An enable of an enabled session is refused and changes nothing
    check_sess_status(77, 1'b1, 1'b0, "after its first use drained");
    enable_refused(77, 100, 8, 4'b1001, "while enabled");
    check_sess_status(77, 1'b1, 1'b0, "after the refused enable");
    run_traffic(6, 200);
    drain(2000);

    // Disabled: its descriptors are dropped
    disable_session(77);
    run_traffic(4, 100);
    wait_cycles(40);
    check_desc_drops("with session 77 disabled");

    // Reuse below the old start, so the new window covers positions used before
    wait_not_busy(77, 500, taken);
    enable_session(77, 2950, 100, 4'b0110);
    fail_start_left[77] = 2;
    run_traffic(40, 3000);
    drain(3000);
    model.final_check();

    // Reuse with window field 0, taken as 1,024
    disable_session(77);
    wait_not_busy(77, 500, taken);
    enable_session(77, 3010, 0, 4'b0110);
    run_traffic(24, 3000);
    drain(3000);
    end_of_run_accounting();
  endtask

  // RUN: OVERSIZED MPDUS
  // Session 20 on links 0 and 3 with unequal limits: 11,454-byte MPDUs fit only on link 3. Sessions 24 and 25
  // drop MPDUs that fit on neither link. A last phase returns an over-limit MPDU behind a failed window start.
  task automatic test_oversize();
    watchdog_cycles = 9000;
    set_irq_enable(4'h8);
    write_link_state(0, 20, 8191, 64);
    write_link_state(3, 20, 16000, 64);
    enable_session(20, 500, 1024, 4'b1001);
    write_link_state(1, 24, 3000, 64);
    write_link_state(2, 24, 2000, 64);
    enable_session(24, 1500, 512, 4'b0110);
    write_link_state(2, 25, 1504, 10);
    write_link_state(3, 25, 1504, 10);
    enable_session(25, 4000, 128, 4'b1100);
    qm_sessions = '{20, 20, 24, 25};
    qm_len_min = 1;
    qm_len_max = 1700;
    qm_long_pct = 40;
    qm_long_min = 5000;
    for (int k = 0; k < NUM_LINKS; k++) begin
      loss_pct[k] = 15;
      air_min[k] = 10;
      air_max[k] = 40;
    end
    perf_clear();
    run_traffic(64, 5000);

    // Lengths around the exact limit of session 25
    qm_sessions = '{25};
    qm_len_min = 1497;
    qm_len_max = 1503;
    qm_long_pct = 0;
    run_traffic(12, 1000);
    drain(5000);
    returned_before_window_start();
    end_of_run_accounting();
    $display("oversize: %0d oversize drops, %0d resends, %0d of them on another link", model.oversize_drops,
             model.resends, model.cross_link_resends);
    if (model.oversize_drops == 0) begin
      fail("no MPDU was too long for every link of its session");
    end
  endtask

  // Returns once the descriptor with this handle has been taken
  task automatic wait_taken(int unsigned handle, int limit_cycles);
    longint start;
    start = cycle;
    while (!model.records.exists(handle) && cycle < start + limit_cycles) begin
      @(negedge clk);
    end
    if (!model.records.exists(handle)) begin
      fail($sformatf("descriptor with handle %0h not taken in %0d cycles", handle, limit_cycles));
    end
  endtask

  task automatic wait_acked(int unsigned handle, int limit_cycles);
    longint start;
    start = cycle;
    while (!(model.records.exists(handle) && model.records[handle].state == MPDU_ACKED) &&
           cycle < start + limit_cycles) begin
      @(negedge clk);
    end
  endtask

  // Over-limit MPDU behind a failed window start (models counterexample C1). Session 26 uses links 0 and 1
  // with a window of two, and session 27 uses link 0 alone. Two MPDUs of 27 leave link 1 with more free slots,
  // so the two short MPDUs of 26 go there and fill the window. Once link 0 is empty again, a 5,000-byte MPDU
  // of 26 goes to link 0, where its number request is refused while the window is full. Link 0 then holds a
  // long A-MPDU of 27, so that only link 1 pulls after its report fails the window start. The window start is
  // resent on link 1, and the long MPDU takes the next number on link 0 and leaves on link 1.
  localparam int C1_SESSION = 26;
  localparam int C1_OTHER = 27;
  localparam int C1_START = 4095;

  task automatic returned_before_window_start();
    int unsigned first_count;
    int unsigned long_count;
    mpdu_record window_start;
    mpdu_record second;
    mpdu_record long_mpdu;
    longint start;
    logic [31:0] resolve;
    int reports_before [NUM_LINKS];

    reports_before = reports_seen;
    write_link_state(0, C1_SESSION, 2000, 64);
    write_link_state(1, C1_SESSION, 16000, 64);
    enable_session(C1_SESSION, C1_START, 2, 4'b0011);
    write_link_state(0, C1_OTHER, 100000, 64);
    enable_session(C1_OTHER, 0, 1024, 4'b0001);
    loss_pct = '{0, 0, 0, 0};
    air_min = '{10, 320, 40, 40};
    air_max = '{20, 320, 40, 40};
    perf_clear();
    qm_len_min = 100;
    qm_len_max = 200;
    qm_long_pct = 0;

    // Fill the window on link 1
    qm_sessions = '{C1_OTHER};
    run_traffic(2, 100);
    qm_sessions = '{C1_SESSION};
    first_count = next_handle;
    fail_start_left[C1_SESSION] = 1;
    run_traffic(2, 100);
    wait_taken(handle_of(first_count + 1), 100);
    wait_acked(handle_of(first_count - 1), 200);

    // Only link 0 has resolved a report since the clear
    apb_read(REG_PERF_BA_RESOLVE_MAX, resolve);
    if (reports_seen[1] != reports_before[1]) begin
      fail("C1 setup not reached: link 1 reported before the window was full");
    end else if (resolve == 0 || resolve > 26) begin
      fail($sformatf("PERF_BA_RESOLVE_MAX %0d after reports on link 0 alone", resolve));
    end

    // Too long for link 0, and placed there before it has a number
    qm_len_min = 5000;
    qm_len_max = 5000;
    long_count = next_handle;
    run_traffic(1, 100);
    wait_taken(handle_of(long_count), 100);
    wait_cycles(60);

    // Keep link 0 from pulling while the window start fails on link 1
    air_min[0] = 700;
    air_max[0] = 700;
    qm_sessions = '{C1_OTHER};
    qm_len_min = 100;
    qm_len_max = 200;
    run_traffic(1, 100);

    window_start = model.records[handle_of(first_count)];
    second = model.records[handle_of(first_count + 1)];
    long_mpdu = model.records[handle_of(long_count)];
    start = cycle;
    while (window_start.failures == 0 && cycle < start + 1000) begin
      @(negedge clk);
    end
    if (window_start.failures == 0 || second.state != MPDU_ACKED || window_start.seq != C1_START ||
        long_mpdu.numbered || !awaiting[0]) begin
      fail($sformatf("C1 setup not reached: window start %0d failed %0d times, next %s, long MPDU numbered %0b, link 0 outstanding %0b",
                     window_start.seq, window_start.failures, second.state.name(), long_mpdu.numbered, awaiting[0]));
    end

    drain(3000);
    $display("oversize: window start %0d sent %0d times, last on link %0d, returned MPDU numbered %0d on link %0d",
             window_start.seq, window_start.sends, window_start.link, long_mpdu.seq, long_mpdu.link);
    if (window_start.state != MPDU_ACKED || window_start.sends != 2 || window_start.link != 1) begin
      fail($sformatf("window start %0d not resent on link 1 after the returned MPDU was handed with it (%s, %0d sends, link %0d)",
                     window_start.seq, window_start.state.name(), window_start.sends, window_start.link));
    end
    if (long_mpdu.state != MPDU_ACKED || long_mpdu.link != 1 || long_mpdu.seq != (C1_START + 2) % SEQ_SPACE) begin
      fail($sformatf("returned MPDU %s on link %0d with number %0d, expected number %0d on link 1",
                     long_mpdu.state.name(), long_mpdu.link, long_mpdu.seq, (C1_START + 2) % SEQ_SPACE));
    end
  endtask

  // RUN: UNEQUAL AIR TIME
  // Link 0 holds each A-MPDU for a long time and link 1 for a short one. MPDUs that fail on link 1 while link 0
  // is busy must be resent on link 1. Steering by free slots puts about half the MPDUs on link 0, so the run
  // offers 320 to give link 1 enough failures. Then both links build short A-MPDUs until their queues run deep.
  task automatic test_airtime();
    watchdog_cycles = 30000;
    set_retry_limit(10);
    setup_session(40, 4'b0011, 2222, 1024, 1000000, 64);
    qm_sessions = '{40};
    qm_len_min = 100;
    qm_len_max = 600;
    air_min = '{500, 30, 40, 40};
    air_max = '{600, 60, 40, 40};
    loss_pct = '{10, 35, 0, 0};
    fast_link = 1;
    slow_link = 0;
    run_traffic(320, 8000);
    drain(5000);
    $display("airtime: %0d retries checked for the fast link, %0d resends, %0d on another link", preferred_marked,
             model.resends, model.cross_link_resends);
    if (preferred_marked < 20) begin
      fail($sformatf("only %0d MPDUs failed on the fast link while the slow link was busy", preferred_marked));
    end

    deep_queues();
    full_slot_table(0);
    failed_slot_block();
    stale_tail();
    end_of_run_accounting();
  endtask

  // Short A-MPDUs with long air time back up close to 300 entries on each of links 0 and 1, so that slots in
  // the upper half hold failed MPDUs. A longer count limit then drains them.
  localparam int DEEP_SESSION = 39;
  localparam int DEEP_DESCRIPTORS = 600;
  localparam int DEEP_BACKLOG = 500;

  task automatic deep_queues();
    fast_link = -1;
    slow_link = -1;
    setup_session(DEEP_SESSION, 4'b0011, 1900, 1024, 1000000, 4);
    qm_sessions = '{DEEP_SESSION};
    qm_len_min = 40;
    qm_len_max = 100;
    air_min = '{60, 60, 40, 40};
    air_max = '{80, 80, 40, 40};
    loss_pct = '{25, 25, 0, 0};
    run_traffic(DEEP_DESCRIPTORS, 2000);
    wait_cycles(20);
    $display("airtime: %0d MPDUs of session %0d queued or in flight after the backlog", model.sessions[DEEP_SESSION].live,
             DEEP_SESSION);
    if (model.sessions[DEEP_SESSION].live < DEEP_BACKLOG) begin
      fail($sformatf("only %0d MPDUs backed up on links 0 and 1", model.sessions[DEEP_SESSION].live));
    end
    write_link_state(0, DEEP_SESSION, 1000000, 64);
    write_link_state(1, DEEP_SESSION, 1000000, 64);
    drain(5000);
  endtask

  // Lowest-free-first allocation reaches the upper slots only when a link is full. Session 127, on one link alone,
  // fills the 448 slots that new MPDUs may take while its first report is held. Three reports then fail whole
  // A-MPDUs, so that their retries come back into the 64 slots kept back while the input refills the freed
  // ones. Session 127 is also the highest session number, which the round robin reaches only by its wrap.
  localparam int FULL_SESSION = 127;
  localparam int FULL_DESCRIPTORS = 600;
  localparam int FULL_FAILED_ROUNDS = 3;

  task automatic full_slot_table(int link);
    longint start;
    setup_session(FULL_SESSION, 4'b0001 << link, 600, 1024, 1000000, 64);
    qm_sessions = '{FULL_SESSION};
    qm_len_min = 40;
    qm_len_max = 100;
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    loss_pct = '{0, 0, 0, 0};
    report_hold = 4'b0001 << link;
    start_traffic(FULL_DESCRIPTORS);
    start = cycle;
    while (model.sessions[FULL_SESSION].live < SLOTS - 2 * MAX_AMPDU_MPDUS && cycle < start + 2000) begin
      @(negedge clk);
    end
    wait_cycles(SETTLE_CYCLES);
    $display("%s: %0d MPDUs of session %0d held on link %0d with its report held", test_name,
             model.sessions[FULL_SESSION].live, FULL_SESSION, link);
    if (model.sessions[FULL_SESSION].live < SLOTS - 2 * MAX_AMPDU_MPDUS) begin
      fail($sformatf("link %0d took only %0d MPDUs of session %0d", link, model.sessions[FULL_SESSION].live,
                     FULL_SESSION));
    end

    // Each failed A-MPDU leaves through rty one entry at a time before its retries come back
    loss_pct[link] = 100;
    for (int round = 0; round < FULL_FAILED_ROUNDS; round++) begin
      release_report(link, 400);
      wait_outstanding(link, 1000);
      wait_cycles(SETTLE_CYCLES);
    end
    // Every later MPDU fails once and is dropped at a retry limit of 1, so that every slot holds a failed MPDU
    // once. Every later pull comes back empty, and the round robin wraps to session 127.
    set_retry_limit(1);
    loss_pct[link] = 100;
    report_hold = '0;
    drain(6000);
  endtask

  // Lowest-free-first allocation puts the k-th MPDU that reaches a quiet, empty link in about slot k. Session
  // 126 fills link 0 while its first A-MPDU, of one MPDU, waits for its held report. Four MPDUs from arrival
  // 433 on then fail once and all others succeed, so that the only failed MPDUs lie in the lower half of the
  // aligned group of slots 432 to 447, for an allocation up to one slot early or three late.
  localparam int BLOCK_SESSION = 126;
  localparam int BLOCK_FIRST_FAILED = 433;
  localparam int BLOCK_FAILED = 4;

  task automatic failed_slot_block();
    int unsigned handles [$];
    int fill;
    longint start;
    fill = SLOTS - MAX_AMPDU_MPDUS;
    set_retry_limit(4);
    setup_session(BLOCK_SESSION, 4'b0001, 3000, 1024, 1000000, 64);
    loss_pct = '{0, 0, 0, 0};
    report_hold = 4'b0001;
    handles.push_back(send_descriptor(BLOCK_SESSION, 60));
    wait_outstanding(0, 400);
    for (int i = 1; i < fill; i++) begin
      handles.push_back(send_descriptor(BLOCK_SESSION, 60));
    end
    start = cycle;
    while (model.sessions[BLOCK_SESSION].live < fill && cycle < start + 2000) begin
      @(negedge clk);
    end
    if (model.sessions[BLOCK_SESSION].live < fill) begin
      fail($sformatf("link 0 took only %0d of %0d MPDUs of session %0d", model.sessions[BLOCK_SESSION].live, fill,
                     BLOCK_SESSION));
    end
    for (int i = BLOCK_FIRST_FAILED; i < BLOCK_FIRST_FAILED + BLOCK_FAILED; i++) begin
      nack_once[handles[i]] = 1'b1;
    end
    report_hold = '0;
    drain(4000);
    if (nack_once.size() != 0) begin
      fail($sformatf("%0d MPDUs meant to fail once were never reported", nack_once.size()));
    end
  endtask

  // A session's tail pointer stays behind when its queue empties. Sessions 120 to 124 each get one MPDU, at
  // arrivals 210 to 214 on a quiet link 0, between MPDUs of session 119. Each of them leaves its slot as a
  // stale tail, the slots are freed and then taken by session 119 ahead of more of its MPDUs, and only then
  // does each of them get its next MPDU. The queue of 119 must go on in order.
  localparam int TAIL_OLD_SESSION = 119;
  localparam int TAIL_FIRST_SESSION = 120;
  localparam int TAIL_SESSIONS = 5;
  localparam int TAIL_FIRST_ARRIVAL = 210;

  task automatic stale_tail();
    int unsigned singles [TAIL_SESSIONS];
    bit all_acked;
    setup_session(TAIL_OLD_SESSION, 4'b0001, 1000, 1024, 1000000, 64);
    for (int i = 0; i < TAIL_SESSIONS; i++) begin
      setup_session(TAIL_FIRST_SESSION + i, 4'b0001, 2000 + 100 * i, 1024, 1000000, 64);
    end
    loss_pct = '{0, 0, 0, 0};
    report_hold = 4'b0001;
    send_descriptor(TAIL_OLD_SESSION, 60);
    wait_outstanding(0, 400);
    for (int i = 1; i < TAIL_FIRST_ARRIVAL; i++) begin
      send_descriptor(TAIL_OLD_SESSION, 60);
    end
    for (int i = 0; i < TAIL_SESSIONS; i++) begin
      singles[i] = send_descriptor(TAIL_FIRST_SESSION + i, 60);
    end
    for (int i = 0; i < 20; i++) begin
      send_descriptor(TAIL_OLD_SESSION, 60);
    end
    wait_directed_taken(1000);

    // One report at a time until each single MPDU is acknowledged. The next A-MPDU, of 119, then holds slots
    // below the freed ones.
    for (int round = 0; round < 2 * TAIL_SESSIONS; round++) begin
      all_acked = 1'b1;
      foreach (singles[i]) begin
        if (record_of(singles[i]) == null || record_of(singles[i]).state != MPDU_ACKED) begin
          all_acked = 1'b0;
        end
      end
      if (all_acked) begin
        break;
      end
      release_report(0, 400);
      wait_outstanding(0, 400);
    end
    if (!all_acked) begin
      fail("the single MPDUs of sessions 120 to 124 were not all acknowledged");
    end

    // Session 119 takes the freed slots, each ahead of another MPDU of its own
    for (int i = 0; i < TAIL_SESSIONS + 2; i++) begin
      send_descriptor(TAIL_OLD_SESSION, 60);
    end
    wait_directed_taken(200);
    for (int i = 0; i < TAIL_SESSIONS; i++) begin
      send_descriptor(TAIL_FIRST_SESSION + i, 60);
    end
    wait_directed_taken(200);
    report_hold = '0;
    drain(5000);
  endtask

  // RUN: REPORT CASES
  // Reports with nothing outstanding, for other sessions, cut short or too long, "no block ack", every bitmap
  // size, shifted starting numbers and bits for MPDUs of other links, against small windows.
  localparam int WRAP_MPDUS = 300;            // about nine reports on link 0

  task automatic test_reports();
    watchdog_cycles = 14000;
    set_irq_enable(4'h2);
    spurious_reports_at_start();
    wait_cycles(40);
    check_counters("after reports with nothing outstanding");
    setup_session(50, 4'b0011, 64, 64, 1000000, 64);
    setup_session(51, 4'b1100, 2000, 128, 1000000, 64);
    setup_session(52, 4'b1111, 4090, 64, 1000000, 64);
    qm_sessions = '{50, 51, 52};
    qm_len_min = 40;
    qm_len_max = 400;
    noba_pct = 8;
    wrong_pct = 10;
    spurious_pct = 10;
    trunc_pct = 12;
    extend_pct = 12;
    noise_pct = 60;
    beat_gap_pct = 20;
    ssn_back_pct = 40;
    ssn_random_pct = 3;
    for (int k = 0; k < NUM_LINKS; k++) begin
      loss_pct[k] = 10;
      air_min[k] = 20;
      air_max[k] = 80;
    end
    run_traffic(160, 5000);
    drain(4000);
    beat_gap_pct = 0;
    perf_clear();

    // Bitmaps of 1,024 whose start lies just above an own number, in that number's 64-bit word
    setup_session(53, 4'b0001, 700, 1024, 1000000, 64);
    qm_sessions = '{53};
    noba_pct = 0;
    wrong_pct = 0;
    spurious_pct = 0;
    trunc_pct = 0;
    extend_pct = 0;
    noise_pct = 0;
    ssn_back_pct = 0;
    ssn_random_pct = 0;
    ssn_wrap_pct = 100;
    loss_pct[0] = 5;
    run_traffic(WRAP_MPDUS, 3000);
    drain(6000);
    $display("reports: %0d reports ended just past an own number", wrap_reports);
    if (wrap_reports < WRAP_PLACES) begin
      fail($sformatf("only %0d reports ended just past an own number, fewer than the %0d places in a word", wrap_reports,
                     WRAP_PLACES));
    end
    end_of_run_accounting();
  endtask

  // RUN: REPORTS THAT MARK NUMBERS NOT SENT
  // Sessions 80 to 83 each use one link, with starts in the 15th 64-bit word of the number map. The report for
  // each session's first MPDU starts 64 numbers above it, so that the MPDU fails, and marks that number, which
  // nothing holds yet and which is the session's next number once 63 more MPDUs are acknowledged. A bit set for
  // it would carry the window start past next.
  localparam int STRAY_FIRST_SESSION = 80;
  localparam int STRAY_STARTS [NUM_LINKS] = '{900, 1941, 2982, 4023};
  localparam int STRAY_AHEAD = 64;

  task automatic test_stray_bits();
    int sid;

    watchdog_cycles = 6000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    for (int k = 0; k < NUM_LINKS; k++) begin
      setup_session(STRAY_FIRST_SESSION + k, 4'b0001 << k, STRAY_STARTS[k], 1024, 100000, 64);
    end
    for (int k = 0; k < NUM_LINKS; k++) begin
      ssn_ahead[k] = STRAY_AHEAD;
      foreign_ack[k] = (STRAY_STARTS[k] + STRAY_AHEAD) % SEQ_SPACE;
      send_descriptor(STRAY_FIRST_SESSION + k, 200);
    end
    drain(2000);
    for (int k = 0; k < NUM_LINKS; k++) begin
      sid = STRAY_FIRST_SESSION + k;
      if (foreign_ack[k] >= 0 || model.sessions[sid].window_start != 1) begin
        fail($sformatf("stray_bits setup not reached on link %0d: marked number left %0d, window start plus %0d", k,
                       foreign_ack[k], model.sessions[sid].window_start));
      end
    end

    for (int i = 1; i < STRAY_AHEAD; i++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        send_descriptor(STRAY_FIRST_SESSION + k, 200);
      end
    end
    drain(3000);
    for (int k = 0; k < NUM_LINKS; k++) begin
      check_sess_status(STRAY_FIRST_SESSION + k, 1'b1, 1'b0, "with every number acknowledged");
    end
    end_of_run_accounting();
  endtask

  // RUN: REPORTS LONGER THAN THE RESOLUTION COUNTER
  // The MAC holds back a report's bitmap for 1,040 cycles after its header on every link, so that
  // PERF_BA_RESOLVE_MAX must read its maximum. The headers go out link after link, far enough apart that each
  // report ends alone between a clear of the register and its read, which keeps the links' timers apart.
  localparam int SLOW_FIRST_SESSION = 84;
  localparam int SLOW_PAUSE = 1040;
  localparam int SLOW_STAGGER = 320;        // a read and a clear, with margin
  localparam int RESOLVE_MAX_VALUE = 1023;

  task automatic test_slow_reports();
    longint start;

    watchdog_cycles = 8000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    for (int k = 0; k < NUM_LINKS; k++) begin
      setup_session(SLOW_FIRST_SESSION + k, 4'b0001 << k, 1000 * k, 1024, 100000, 64);
    end

    // One MPDU out on each link, its report held
    report_hold = '1;
    for (int k = 0; k < NUM_LINKS; k++) begin
      send_descriptor(SLOW_FIRST_SESSION + k, 300);
      wait_outstanding(k, 200);
    end
    perf_clear();
    for (int k = 0; k < NUM_LINKS; k++) begin
      header_pause[k] = SLOW_PAUSE;
      report_hold[k] = 1'b0;
      if (k < NUM_LINKS - 1) begin
        wait_cycles(SLOW_STAGGER);
      end
    end

    // Each register reading covers one report alone
    for (int k = 0; k < NUM_LINKS; k++) begin
      start = cycle;
      while (awaiting[k] && cycle < start + 2 * SLOW_PAUSE) begin
        @(negedge clk);
      end
      wait_cycles(40);
      apb_check(REG_PERF_BA_RESOLVE_MAX, 32'(RESOLVE_MAX_VALUE),
                $sformatf("PERF_BA_RESOLVE_MAX after a report on link %0d held %0d cycles after its header", k,
                          SLOW_PAUSE));
      perf_clear();
      // The clear forgets that the reports still under way were held back, so the flag is set again to keep
      // their readings out of the figure
      if (k < NUM_LINKS - 1) begin
        beats_paced = 1'b1;
        if (!awaiting[k + 1]) begin
          fail($sformatf("%s setup not reached: the report of link %0d ended before the register was cleared",
                         phase_name, k + 1));
        end
      end
    end
    drain(1000);
    end_of_run_accounting();
  endtask

  // RUN: A-MPDU LIMITS AND STALLS
  // Count limits 0, 1, 3, 5, 64, 100 and 127, length limits from 200 bytes to the largest, MPDUs of 1 to 11,454
  // bytes, invalid descriptors, and a MAC that takes MPDUs and report beats with random gaps and long stalls.
  // Sessions 72 and 73 have windows of 6 and 4, so that their links number refused MPDUs while the MAC stalls.
  task automatic test_limits();
    watchdog_cycles = 7000;
    set_irq_enable(4'hF);
    set_retry_limit(3);
    write_link_state(0, 70, 100000, 0);
    write_link_state(1, 70, 100000, 1);
    enable_session(70, 0, 1024, 4'b0011);
    write_link_state(2, 71, 3000, 3);
    write_link_state(3, 71, 200, 100);
    enable_session(71, 1000, 512, 4'b1100);
    write_link_state(0, 72, 11458, 64);
    write_link_state(2, 72, 4000, 127);
    enable_session(72, 2047, 6, 4'b0101);
    write_link_state(1, 73, 1000000, 5);
    write_link_state(3, 73, 24'hFFFFFF, 64);
    enable_session(73, 4095, 4, 4'b1010);
    qm_sessions = '{70, 71, 72, 73};
    qm_bad_pct = 5;
    qm_bad_sid = 74;
    qm_len_min = 1;
    qm_len_max = 300;
    qm_long_pct = 15;
    qm_long_min = 301;
    qm_gap_pct = 30;
    ready_pct = '{60, 40, 70, 50};
    stall_pct = 3;
    stall_max = 30;
    beat_gap_pct = 25;
    for (int k = 0; k < NUM_LINKS; k++) begin
      loss_pct[k] = 10;
      air_min[k] = 10;
      air_max[k] = 40;
    end
    perf_clear();
    run_traffic(90, 8000);
    drain(5000);
    end_of_run_accounting();
  endtask

  // RUN: ROUND ROBIN PAST AN EMPTY QUEUE
  // Sessions 108 and 109 use link 0 alone with a count limit of four. Session 108 sends one MPDU and then seven
  // queued together, and later two more, which take slots 0 and 1. Its queue is then empty, after having held
  // slots that session 109 takes next. Session 109 then sends twelve MPDUs, so that after its first A-MPDU the
  // round robin must come back to it past the empty queue of 108. Only MPDUs of 109 may leave.
  localparam int WRAP_EMPTY_SESSION = 108;
  localparam int WRAP_SESSION = 109;

  task automatic test_round_robin();
    watchdog_cycles = 6000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    setup_session(WRAP_EMPTY_SESSION, 4'b0001, 0, 1024, 100000, 4);
    setup_session(WRAP_SESSION, 4'b0001, 0, 1024, 100000, 4);

    report_hold = 4'b0001;
    send_descriptor(WRAP_EMPTY_SESSION, 100);
    wait_outstanding(0, 200);
    for (int i = 0; i < 7; i++) begin
      send_descriptor(WRAP_EMPTY_SESSION, 100);
    end
    wait_directed_taken(200);
    report_hold = '0;
    drain(1000);
    for (int i = 0; i < 2; i++) begin
      send_descriptor(WRAP_EMPTY_SESSION, 100);
    end
    drain(1000);

    for (int i = 0; i < 12; i++) begin
      send_descriptor(WRAP_SESSION, 100);
    end
    drain(2000);
    $display("round_robin: %0d A-MPDUs on link 0", model.links[0].ampdus);
    end_of_run_accounting();
  endtask

  // RUN: ONE-MPDU A-MPDUS HIGH IN THE SLOT TABLE
  // Session 110 fills slots up to about 240 of a quiet link 0 behind its held first report. Session 111, with a
  // count limit of 1, then queues ten MPDUs, which take the next slots. Each of them fails once, alone in its
  // A-MPDU, so that its retry is picked straight after a retirement pass of one entry and must be offered once.
  localparam int SINGLE_FILL_SESSION = 110;
  localparam int SINGLE_SESSION = 111;
  localparam int SINGLE_FILL = 240;
  localparam int SINGLE_MPDUS = 10;

  task automatic test_single_failures();
    watchdog_cycles = 6000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    setup_session(SINGLE_FILL_SESSION, 4'b0001, 0, 1024, 100000, 64);
    setup_session(SINGLE_SESSION, 4'b0001, 0, 1024, 100000, 1);
    report_hold = 4'b0001;
    send_descriptor(SINGLE_FILL_SESSION, 60);
    wait_outstanding(0, 200);
    for (int i = 1; i < SINGLE_FILL; i++) begin
      send_descriptor(SINGLE_FILL_SESSION, 60);
    end
    for (int i = 0; i < SINGLE_MPDUS; i++) begin
      nack_once[send_descriptor(SINGLE_SESSION, 60)] = 1'b1;
    end
    wait_directed_taken(1000);
    report_hold = '0;
    drain(4000);
    if (nack_once.size() != 0) begin
      fail($sformatf("%0d MPDUs meant to fail once were never reported", nack_once.size()));
    end
    end_of_run_accounting();
  endtask

  // DIRECTED STEPS
  function automatic mpdu_record record_of(int unsigned handle);
    if (!model.records.exists(handle)) begin
      return null;
    end
    return model.records[handle];
  endfunction

  task automatic wait_sent(int unsigned handle, int limit_cycles, input string name);
    longint start;
    start = cycle;
    while (!(model.records.exists(handle) && model.records[handle].sends > 0) && cycle < start + limit_cycles) begin
      @(negedge clk);
    end
    if (!(model.records.exists(handle) && model.records[handle].sends > 0)) begin
      fail($sformatf("%s (handle %0h) not sent within %0d cycles", name, handle, limit_cycles));
    end
  endtask

  task automatic wait_outstanding(int link, int limit_cycles);
    longint start;
    start = cycle;
    while (!awaiting[link] && cycle < start + limit_cycles) begin
      @(negedge clk);
    end
    if (!awaiting[link]) begin
      fail($sformatf("link %0d has no A-MPDU outstanding after %0d cycles", link, limit_cycles));
    end
  endtask

  task automatic wait_directed_taken(int limit_cycles);
    longint start;
    start = cycle;
    while ((qm_directed.size() > 0 || qm_desc_valid) && cycle < start + limit_cycles) begin
      @(negedge clk);
    end
    if (qm_directed.size() > 0 || qm_desc_valid) begin
      fail($sformatf("%0d directed descriptors still waiting after %0d cycles", qm_directed.size(), limit_cycles));
    end
    wait_cycles(SETTLE_CYCLES);
  endtask

  // Lets the held report of one link go and holds the next one again
  task automatic release_report(int link, int limit_cycles);
    longint start;
    start = cycle;
    report_hold[link] = 1'b0;
    while (awaiting[link] && cycle < start + limit_cycles) begin
      @(negedge clk);
    end
    report_hold[link] = 1'b1;
    if (awaiting[link]) begin
      fail($sformatf("report of link %0d not taken within %0d cycles", link, limit_cycles));
    end
  endtask

  function automatic void expect_link(int unsigned handle, int link, input string name);
    mpdu_record record;
    record = record_of(handle);
    if (record == null || record.sends == 0) begin
      fail($sformatf("%s (handle %0h) was never sent, expected on link %0d", name, handle, link));
    end else if (record.link != link) begin
      fail($sformatf("%s (number %0d) left on link %0d, expected link %0d", name, record.seq, record.link, link));
    end
  endfunction

  function automatic void expect_unsent(int unsigned handle, input string name, input string why);
    mpdu_record record;
    record = record_of(handle);
    if (record == null) begin
      fail($sformatf("%s (handle %0h) was never taken", name, handle));
    end else if (record.sends != 0) begin
      fail($sformatf("%s left on link %0d with number %0d, %s", name, record.link, record.seq, why));
    end
  endfunction

  // RUN: NUMBERS IN ARRIVAL ORDER ACROSS LINKS
  // Session 17 uses links 0 and 1 with a window of two, and link 1 is held busy by session 20. The first two
  // MPDUs of 17 fill the window on link 0, and descriptor A is refused at the input and goes to link 1 without
  // a number. The report of link 0 then opens the window while link 1 is still busy. Descriptor B must follow
  // A to link 1 without a number, although link 0 has more free slots and the window has room for it. A
  // number given to B at the input would put it ahead of A.
  task automatic test_order();
    int unsigned blocker;
    int unsigned first [2];
    int unsigned a_handle;
    int unsigned b_handle;
    mpdu_record a_record;
    mpdu_record b_record;

    watchdog_cycles = 6000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    report_hold = '1;
    setup_session(17, 4'b0011, 4094, 2, 100000, 64);
    setup_session(20, 4'b0010, 0, 1024, 100000, 64);

    // Link 1 busy with session 20, then the window of 17 fills on link 0
    blocker = send_descriptor(20, 300);
    wait_outstanding(1, 200);
    first[0] = send_descriptor(17, 400);
    wait_outstanding(0, 200);
    expect_link(first[0], 0, "first MPDU of session 17");
    first[1] = send_descriptor(17, 400);
    wait_cycles(SETTLE_CYCLES);
    expect_unsent(first[1], "second MPDU of session 17", "though link 0 has its report outstanding");

    // A is refused at the input and steered to link 1, which has the most free slots
    a_handle = send_descriptor(17, 400);
    wait_cycles(SETTLE_CYCLES);

    // Link 0 sends the second MPDU after its report, and the window has room for one more
    release_report(0, 200);
    wait_sent(first[1], 300, "second MPDU of session 17");
    expect_link(first[1], 0, "second MPDU of session 17");
    wait_cycles(SETTLE_CYCLES);

    b_handle = send_descriptor(17, 400);
    wait_cycles(SETTLE_CYCLES);
    release_report(0, 200);
    wait_cycles(2 * SETTLE_CYCLES);
    expect_unsent(a_handle, "descriptor A", "while link 1 was busy");
    expect_unsent(b_handle, "descriptor B", "ahead of descriptor A, which waits on link 1 without a number");

    report_hold = '0;
    wait_sent(b_handle, 500, "descriptor B");
    expect_link(a_handle, 1, "descriptor A");
    expect_link(b_handle, 1, "descriptor B");
    a_record = record_of(a_handle);
    b_record = record_of(b_handle);
    if (a_record != null && b_record != null && a_record.numbered && b_record.numbered) begin
      $display("order: A numbered %0d on link %0d, B numbered %0d on link %0d", a_record.seq, a_record.link,
               b_record.seq, b_record.link);
    end
    drain(2000);
    end_of_run_accounting();
  endtask

  // RUN: SESSION DISABLE WITH WORK IN FLIGHT
  // Session 5 uses links 0 and 1 with a window of two, with an A-MPDU outstanding on link 0, four MPDUs
  // refused at the input queued behind it without a number, and one failed MPDU in the retry queue. The retry
  // stays there because an older entry of session 6, too long for link 0, wins link 1's pull and keeps link 1
  // busy. After the disable the session must drain, refuse an enable while busy, and start clean from the same
  // number when enabled again.
  localparam int DISABLE_SESSION = 5;
  localparam int DISABLE_START = 2040;
  localparam int DISABLE_DRAIN_CYCLES = 1500;

  task automatic test_disable();
    int unsigned first;
    int unsigned failed;
    int unsigned blocker;
    int unsigned outstanding;
    int unsigned queued [4];
    int unsigned late;
    int unsigned fresh [8];
    int drops_before;
    longint taken;
    mpdu_record record;

    watchdog_cycles = 9000;
    set_retry_limit(15);
    set_irq_enable(4'hF);
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    report_hold = '1;
    setup_session(DISABLE_SESSION, 4'b0011, DISABLE_START, 2, 100000, 64);
    write_link_state(0, 6, 1000, 64);
    write_link_state(1, 6, 100000, 64);
    enable_session(6, 300, 1024, 4'b0011);

    // One MPDU of session 5 on each link
    first = send_descriptor(DISABLE_SESSION, 200);
    wait_outstanding(0, 200);
    failed = send_descriptor(DISABLE_SESSION, 200);
    wait_outstanding(1, 200);
    expect_link(first, 0, "first MPDU of session 5");
    expect_link(failed, 1, "second MPDU of session 5");
    release_report(0, 200);
    wait_cycles(SETTLE_CYCLES);

    // Link 0 numbers the long MPDU of session 6 and returns it, and link 1 is still busy
    blocker = send_descriptor(6, 1500);
    wait_cycles(SETTLE_CYCLES);
    expect_unsent(blocker, "MPDU of session 6 too long for link 0", "though link 1 was busy");

    // The window is full once this one is numbered
    outstanding = send_descriptor(DISABLE_SESSION, 200);
    wait_outstanding(0, 200);
    wait_cycles(SETTLE_CYCLES);
    foreach (queued[i]) begin
      queued[i] = send_descriptor(DISABLE_SESSION, 200);
    end
    wait_cycles(SETTLE_CYCLES);

    // Link 1 fails its MPDU and then pulls the older entry of session 6
    loss_pct[1] = 100;
    release_report(1, 200);
    loss_pct[1] = 0;
    wait_sent(blocker, 300, "MPDU of session 6 too long for link 0");
    expect_link(blocker, 1, "MPDU of session 6 too long for link 0");
    wait_outstanding(1, 200);
    wait_cycles(SETTLE_CYCLES);
    record = record_of(failed);
    if (record == null || record.state != MPDU_FAILED || record.sends != 1) begin
      fail("disable setup not reached: the failed MPDU of session 5 did not stay in the retry queue");
    end
    foreach (queued[i]) begin
      expect_unsent(queued[i], $sformatf("queued MPDU %0d of session 5", i), "while both links were busy");
    end

    // Disable. The enable that follows is refused and must leave the session disabled.
    disable_session(DISABLE_SESSION);
    check_sess_status(DISABLE_SESSION, 1'b0, 1'b1, "after the disable with work in flight");
    enable_refused(DISABLE_SESSION, 1000, 4, 4'b0011, "while busy");
    check_sess_status(DISABLE_SESSION, 1'b0, 1'b1, "after the refused enable");
    drops_before = model.desc_drops;
    late = send_descriptor(DISABLE_SESSION, 200);
    wait_taken(late, 100);
    wait_cycles(SETTLE_CYCLES);
    if (model.desc_drops != drops_before + 1) begin
      fail("descriptor of the disabled session was not dropped at the input");
    end

    // The old report resolves, the retry and the queued MPDUs are dropped, and busy clears
    release_report(0, 200);
    wait_not_busy(DISABLE_SESSION, DISABLE_DRAIN_CYCLES, taken);
    $display("disable: session %0d busy for %0d cycles after its last report", DISABLE_SESSION, taken);
    foreach (queued[i]) begin
      expect_unsent(queued[i], $sformatf("queued MPDU %0d of session 5", i), "after the disable");
    end
    check_counters("after session 5 drained");
    release_report(1, 200);

    // New use from the same start, over positions that the old use acknowledged. With a window of four and
    // its start failing, a stale bit would let a fifth number through.
    report_hold = '1;
    enable_session(DISABLE_SESSION, DISABLE_START, 4, 4'b0011);
    check_sess_status(DISABLE_SESSION, 1'b1, 1'b0, "after the new enable");
    fresh[0] = send_descriptor(DISABLE_SESSION, 200);
    wait_outstanding(0, 200);
    fresh[1] = send_descriptor(DISABLE_SESSION, 200);
    wait_outstanding(1, 200);
    wait_cycles(SETTLE_CYCLES);
    for (int i = 2; i < 8; i++) begin
      fresh[i] = send_descriptor(DISABLE_SESSION, 200);
    end
    wait_cycles(SETTLE_CYCLES);
    check_sess_status(DISABLE_SESSION, 1'b1, 1'b1, "with the new use in flight");
    release_report(1, 200);
    loss_pct[0] = 100;
    release_report(0, 200);
    loss_pct[0] = 0;
    wait_outstanding(0, 300);
    wait_cycles(2 * SETTLE_CYCLES);
    record = record_of(fresh[0]);
    if (record == null || record.sends != 2 || record.seq != DISABLE_START) begin
      fail("new use: the window start was not resent with its number");
    end
    for (int i = 4; i < 8; i++) begin
      expect_unsent(fresh[i], $sformatf("MPDU %0d of the new use", i), "while the window start was unacknowledged");
    end

    report_hold = '0;
    drain(2000);
    check_sess_status(DISABLE_SESSION, 1'b1, 1'b0, "after the new use drained");
    end_of_run_accounting();
  endtask

  // RUN: SESSION NUMBERS ON EVERY LINK
  // Sessions 2, 57 and 106, which no other run uses, share all four links with windows of 32, so that the input
  // is refused and steers some MPDUs to one link without a number. Each session must reach every link and
  // read not busy once its traffic has drained.
  localparam int NUMBERED_SESSIONS [3] = '{2, 57, 106};

  task automatic test_session_numbers();
    int used [int];
    mpdu_record record;

    watchdog_cycles = 6000;
    foreach (NUMBERED_SESSIONS[i]) begin
      setup_session(NUMBERED_SESSIONS[i], 4'b1111, 1500 * i + 7, 32, 100000, 16);
      qm_sessions.push_back(NUMBERED_SESSIONS[i]);
    end
    qm_len_min = 60;
    qm_len_max = 400;
    air_min = '{20, 20, 20, 20};
    air_max = '{60, 60, 60, 60};
    loss_pct = '{5, 5, 5, 5};
    run_traffic(150, 3000);
    drain(4000);

    foreach (model.records[handle]) begin
      record = model.records[handle];
      if (record.link >= 0) begin
        used[record.sid] = used.exists(record.sid) ? (used[record.sid] | (1 << record.link)) : (1 << record.link);
      end
    end
    foreach (NUMBERED_SESSIONS[i]) begin
      if (!used.exists(NUMBERED_SESSIONS[i]) || used[NUMBERED_SESSIONS[i]] != 4'hF) begin
        fail($sformatf("session %0d sent on links %b, expected all four", NUMBERED_SESSIONS[i],
                       4'(used.exists(NUMBERED_SESSIONS[i]) ? used[NUMBERED_SESSIONS[i]] : 0)));
      end
    end
    foreach (NUMBERED_SESSIONS[i]) begin
      check_sess_status(NUMBERED_SESSIONS[i], 1'b1, 1'b0, "after its traffic drained");
    end
    end_of_run_accounting();
  endtask

  // RUN: DESCRIPTORS HELD AT THE INPUT
  // Session 31 fills link 0, whose MAC is not ready, until the input stops. Near the end each descriptor of 31
  // is followed by two of session 30, which is disabled, so that the two taken last wait at the input behind
  // the full link. Session 30 must read busy, and refuse an enable, until they have been dropped.
  localparam int HELD_SESSION = 30;
  localparam int HELD_FILL_SESSION = 31;
  localparam int HELD_START = 2000;
  localparam int HELD_GROUPS = 16;
  localparam int HELD_STOP_CYCLES = 40;       // the input counts as stopped once ready stays low this long

  task automatic test_held_at_input();
    int unsigned fresh;
    int low_cycles;
    longint start;
    longint taken;
    mpdu_record record;

    watchdog_cycles = 9000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    report_hold = '0;
    write_link_state(1, HELD_SESSION, 100000, 64);
    setup_session(HELD_FILL_SESSION, 4'b0001, 100, 1024, 100000, 64);
    check_sess_status(HELD_SESSION, 1'b0, 1'b0, "before its descriptors arrive");

    // Link 0 is full after 448 descriptors, so the four that fill the input's buffer come from the groups
    mac_hold[0] = 1'b1;
    for (int i = 0; i < SLOTS - MAX_AMPDU_MPDUS - 8; i++) begin
      void'(send_descriptor(HELD_FILL_SESSION, 100));
    end
    for (int i = 0; i < HELD_GROUPS; i++) begin
      void'(send_descriptor(HELD_FILL_SESSION, 100));
      void'(send_descriptor(HELD_SESSION, 100));
      void'(send_descriptor(HELD_SESSION, 100));
    end
    start = cycle;
    low_cycles = 0;
    while (low_cycles < HELD_STOP_CYCLES && cycle < start + 3000) begin
      @(negedge clk);
      low_cycles = (qm_desc_valid && qm_desc_ready === 1'b0) ? low_cycles + 1 : 0;
    end
    if (low_cycles < HELD_STOP_CYCLES) begin
      fail("held descriptors: the input never stopped with link 0 full");
    end
    $display("held descriptors: input stopped at cycle %0d with %0d directed descriptors left", cycle,
             qm_directed.size());

    check_sess_status(HELD_SESSION, 1'b0, 1'b1, "with its descriptors held at the input");
    enable_refused(HELD_SESSION, HELD_START, 1024, 4'b0010, "with its descriptors held at the input");

    // Every descriptor of session 30 is dropped once link 0 moves again
    mac_hold[0] = 1'b0;
    drain(5000);
    check_desc_drops("after the held descriptors");
    wait_not_busy(HELD_SESSION, 200, taken);

    // The new use starts from its own start number
    enable_session(HELD_SESSION, HELD_START, 1024, 4'b0010);
    fresh = send_descriptor(HELD_SESSION, 100);
    wait_sent(fresh, 300, "first MPDU of session 30 after its enable");
    record = record_of(fresh);
    if (record != null && record.seq != HELD_START) begin
      fail($sformatf("first MPDU of session 30 after its enable carries number %0d, expected %0d", record.seq,
                     HELD_START));
    end
    drain(1000);
    end_of_run_accounting();
  endtask

  // RUN: REFUSALS WHILE THE WINDOW MOVES
  // Session 33 on all four links with a window of four. Every link holds one MPDU with its report held, and
  // sixteen more wait on link 0, which is refused until the four reports that acknowledge everything are
  // merged and walked. The same happens again and again with free-running traffic.
  //
  // The bound from the last report beat to the next new MPDU on a port: resolution up to 26 cycles; per walk
  // twelve cycles of bank arbitration among six requesters, three of pipeline and up to 32 slots of two cycles
  // before the result takes a slot (79), with two walks where the window crosses a row; 32 cycles for the
  // refused link to pull and ask again, which the specification does not bound; eight for the grant and 16 to
  // the port.
  localparam int REFUSAL_SESSION = 33;
  localparam int REFUSAL_RESUME_CYCLES = 26 + 2 * 79 + 32 + 8 + 16;
  localparam int REFUSAL_FREE_MPDUS = 80;     // some twenty timed windows

  task automatic test_refusal_pressure();
    int unsigned handles [$];
    int answers;
    int grant_busy;
    int grant_latency;
    int bank_ops;
    int bank_busy;
    int resolve;
    int reports_before;
    int episodes;
    int longest;
    int unsigned highest_before;
    longint released;
    longint start;
    bit timing;
    session_state session;

    watchdog_cycles = 9000;
    session = model.sessions[REFUSAL_SESSION];
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    size_weight = '{1, 1, 1, 1};
    report_hold = '1;
    setup_session(REFUSAL_SESSION, 4'b1111, 120, 4, 100000, 64);
    for (int k = 0; k < NUM_LINKS; k++) begin
      handles.push_back(send_descriptor(REFUSAL_SESSION, 200));
      wait_outstanding(k, 200);
      expect_link(handles[k], k, $sformatf("MPDU %0d of session 33", k));
    end
    for (int i = 0; i < 16; i++) begin
      handles.push_back(send_descriptor(REFUSAL_SESSION, 200));
    end
    wait_cycles(SETTLE_CYCLES);
    perf_clear();

    // All four reports in one cycle
    reports_before = model.reports_resolved;
    highest_before = session.highest;
    sync_mask = 4'hF;
    report_hold = '0;
    start = cycle;
    while (model.reports_resolved < reports_before + 4 && cycle < start + 500) begin
      @(negedge clk);
    end
    released = cycle;
    sync_mask = '0;
    while (session.highest == highest_before && cycle < released + 4 * REFUSAL_RESUME_CYCLES) begin
      @(negedge clk);
    end
    longest = int'(cycle - released);
    $display("refusal_pressure: first new number %0d cycles after the four reports, bound %0d", longest,
             REFUSAL_RESUME_CYCLES);
    if (session.highest == highest_before || longest > REFUSAL_RESUME_CYCLES) begin
      fail($sformatf("no new number within %0d cycles of the reports that acknowledged the whole window",
                     REFUSAL_RESUME_CYCLES));
    end

    // Free-running: each time every granted number is acknowledged and MPDUs wait, time the next grant
    qm_sessions = '{REFUSAL_SESSION};
    qm_len_min = 60;
    qm_len_max = 300;
    air_min = '{10, 10, 10, 10};
    air_max = '{30, 30, 30, 30};
    start_traffic(REFUSAL_FREE_MPDUS);
    episodes = 0;
    timing = 1'b0;
    start = cycle;
    highest_before = session.highest;
    while ((qm_budget > 0 || session.live > 0) && cycle < released + 6000) begin
      @(negedge clk);
      if (!timing && session.window_start == session.highest && session.live > 0) begin
        timing = 1'b1;
        start = cycle;
        highest_before = session.highest;
      end else if (timing && session.highest != highest_before) begin
        timing = 1'b0;
        episodes++;
        if (cycle - start > longest) begin
          longest = int'(cycle - start);
        end
      end else if (timing && cycle - start > REFUSAL_RESUME_CYCLES) begin
        fail($sformatf("window of session 33 acknowledged to number %0d but no grant for %0d cycles",
                       session.seq_of(session.window_start), REFUSAL_RESUME_CYCLES));
        timing = 1'b0;
      end
    end
    drain(2000);
    end_of_run_accounting();

    read_perf(answers, grant_busy, grant_latency, bank_ops, bank_busy, resolve);
    $display("refusal_pressure: %0d answers to %0d grants, %0d acknowledged windows timed, longest %0d cycles",
             answers, model.perf_grants, episodes, longest);
    if (answers <= model.perf_grants) begin
      fail("no request was refused with the window of four full");
    end
    if (episodes < 10) begin
      fail($sformatf("only %0d times was the whole window acknowledged with MPDUs waiting", episodes));
    end
  endtask

  // RUN: NUMBERS OF OVER-LIMIT MPDUS
  // Session 44 takes 1,000 bytes on link 0 and 100,000 on link 1, with a window of two. A 1,500-byte MPDU
  // refused at the input waits on link 0 without a number, ahead of two short ones. Link 0 numbers it when the
  // window opens and returns it, and it leaves on link 1 with that number, while the two short ones take the
  // next numbers on link 0. Session 45 takes 1,000 and 2,000 bytes, so a 3,000-byte MPDU fits nowhere. It is
  // dropped, and the window of three must still pass its number.
  task automatic test_oversize_number();
    int unsigned first [2];
    int unsigned long_handle;
    int unsigned behind [2];
    int unsigned dropped;
    mpdu_record long_record;
    mpdu_record record;

    watchdog_cycles = 6000;
    set_irq_enable(4'h8);
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    report_hold = '1;
    write_link_state(0, 44, 1000, 64);
    write_link_state(1, 44, 100000, 64);
    enable_session(44, 4094, 2, 4'b0011);
    write_link_state(0, 45, 1000, 64);
    write_link_state(1, 45, 2000, 64);
    enable_session(45, 4095, 3, 4'b0011);

    // Both links busy with the whole window, then the long MPDU and two short ones queue on link 0
    first[0] = send_descriptor(44, 200);
    wait_outstanding(0, 200);
    first[1] = send_descriptor(44, 200);
    wait_outstanding(1, 200);
    long_handle = send_descriptor(44, 1500);
    behind[0] = send_descriptor(44, 200);
    behind[1] = send_descriptor(44, 200);
    wait_cycles(SETTLE_CYCLES);

    // The report of link 0 opens the window by one number, which the long MPDU takes
    release_report(0, 200);
    wait_cycles(2 * SETTLE_CYCLES);
    expect_unsent(long_handle, "long MPDU", "while link 1 was busy");
    expect_unsent(behind[0], "first MPDU behind the long one", "while the long one held the window's last number");

    release_report(1, 200);
    wait_sent(long_handle, 300, "long MPDU");
    expect_link(long_handle, 1, "long MPDU");
    wait_sent(behind[0], 300, "first MPDU behind the long one");
    expect_link(behind[0], 0, "first MPDU behind the long one");
    long_record = record_of(long_handle);
    if (long_record != null && long_record.sends > 0) begin
      $display("oversize_number: long MPDU numbered %0d on link 1, retries %0d", long_record.seq, long_record.failures);
      if (long_record.seq != 0) begin
        fail($sformatf("long MPDU carries number %0d, expected 0 from its arrival after 4094 and 4095", long_record.seq));
      end
    end
    report_hold = '0;
    drain(1000);
    expect_link(behind[1], 0, "second MPDU behind the long one");

    // Fits no link
    send_descriptor(45, 200);
    dropped = send_descriptor(45, 3000);
    for (int i = 0; i < 6; i++) begin
      send_descriptor(45, 200);
    end
    drain(3000);
    record = record_of(dropped);
    if (record == null || record.state != MPDU_OVERSIZE_DROPPED || record.sends != 0) begin
      fail("the MPDU that fits no link of session 45 was not dropped unsent");
    end
    check_sess_status(45, 1'b1, 1'b0, "after its traffic drained past the dropped MPDU");
    end_of_run_accounting();
  endtask

  // A slot freed while its A-MPDU is still open. Session 33 takes 1,000 bytes on link 0 and session 34 takes
  // any length there. Four MPDUs of 33 wait behind the outstanding MPDU of 34, the last of them too long for
  // the link. The MAC then holds mpdu0_ready low, so the A-MPDU of the three short ones stays open after the
  // long one has gone back to the retry queue and been dropped. Three MPDUs of 34 and one of 33 arrive in that
  // time, and the MPDU of 33 must leave later with the number after the dropped one.
  localparam int FREED_SESSION = 33;
  localparam int FREED_OTHER = 34;
  localparam int FREED_START = 4093;
  localparam int FREED_IDLE_CYCLES = 1500;

  task automatic test_freed_slot_reuse();
    int unsigned other_first;
    int unsigned first [4];
    int unsigned late [4];
    int unsigned sent [$];
    int late_lengths [4];
    int late_sessions [4];
    mpdu_record record;
    longint taken;

    watchdog_cycles = 5000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    write_link_state(0, FREED_SESSION, 1000, 64);
    enable_session(FREED_SESSION, FREED_START, 1024, 4'b0001);
    write_link_state(0, FREED_OTHER, 24'hFF_FFFF, 64);
    enable_session(FREED_OTHER, 0, 1024, 4'b0001);

    // Link 0 waits for the report of session 34 while four MPDUs of 33 queue
    report_hold[0] = 1'b1;
    other_first = send_descriptor(FREED_OTHER, 188);
    wait_outstanding(0, 200);
    first[0] = send_descriptor(FREED_SESSION, 100);
    first[1] = send_descriptor(FREED_SESSION, 100);
    first[2] = send_descriptor(FREED_SESSION, 100);
    first[3] = send_descriptor(FREED_SESSION, 1857);
    wait_cycles(40);

    // The report lets the A-MPDU of 33 build, and the MAC takes none of it
    ready_pct[0] = 0;
    report_hold[0] = 1'b0;
    wait_cycles(55);
    expect_unsent(first[0], "first MPDU of session 33", "while mpdu0_ready was low");

    // New entries while that A-MPDU is open
    late_sessions = '{FREED_OTHER, FREED_OTHER, FREED_SESSION, FREED_OTHER};
    late_lengths = '{60, 60, 100, 60};
    foreach (late[i]) begin
      late[i] = send_descriptor(late_sessions[i], late_lengths[i]);
    end
    wait_cycles(50);
    ready_pct[0] = 100;

    wait_sent(late[2], 600, "MPDU of session 33 queued while its A-MPDU was open");
    drain(1500);

    // Every MPDU left once, with its own session and number
    sent = '{other_first, first[0], first[1], first[2], late[0], late[1], late[2], late[3]};
    foreach (sent[i]) begin
      record = record_of(sent[i]);
      if (record == null || record.state != MPDU_ACKED || record.sends != 1) begin
        fail($sformatf("MPDU with handle %0h not sent exactly once and acknowledged", sent[i]));
      end
    end
    for (int i = 0; i < 3; i++) begin
      record = record_of(first[i]);
      if (record != null && record.seq != (FREED_START + i) % SEQ_SPACE) begin
        fail($sformatf("short MPDU %0d of session 33 carries number %0d, expected %0d", i, record.seq,
                       (FREED_START + i) % SEQ_SPACE));
      end
    end
    record = record_of(first[3]);
    if (record == null || record.state != MPDU_OVERSIZE_DROPPED || record.sends != 0) begin
      fail("the MPDU of session 33 too long for link 0 was not dropped unsent");
    end
    record = record_of(late[2]);
    if (record != null && record.sends > 0) begin
      $display("freed_slot_reuse: late MPDU of session 33 numbered %0d on link %0d", record.seq, record.link);
      if (record.seq != (FREED_START + 4) % SEQ_SPACE) begin
        fail($sformatf("late MPDU of session 33 carries number %0d, expected %0d", record.seq,
                       (FREED_START + 4) % SEQ_SPACE));
      end
    end
    apb_check(REG_RETRY_DROPS, 32'h0, "RETRY_DROPS with no MPDU failed");
    apb_check(REG_OVERSIZE_DROPS, 32'h1, "OVERSIZE_DROPS after one MPDU too long for link 0");

    // Both sessions drain to idle
    disable_session(FREED_SESSION);
    wait_not_busy(FREED_SESSION, FREED_IDLE_CYCLES, taken);
    check_sess_status(FREED_SESSION, 1'b0, 1'b0, "after its disable");
    disable_session(FREED_OTHER);
    wait_not_busy(FREED_OTHER, FREED_IDLE_CYCLES, taken);
    end_of_run_accounting();
  endtask

  // The case of freed_slot_reuse with the freed slot high in the table, on every link at once. Each link has
  // two sessions of its own: S with a length limit of 1,000 bytes and F with a count limit of one. F fills the
  // lower slots while its first MPDU waits for a held report, and the four MPDUs of S queue behind them, so
  // that the long one sits in slot 71, 164, 301 or 440 of links 0 to 3. The A-MPDU of S stays open behind
  // mpduK_ready after the long one is dropped, and no late MPDU may take its slot. The late MPDUs start with
  // two of F, which fill the slot freed by the report of F and any lower one still free, so that the later
  // ones meet the freed slot of S as the lowest free slot.
  // The fill counts assume a link with every slot free, as the core reset of next_phase leaves it, where the
  // n-th entry takes slot n.
  localparam int FREED_HIGH_SESSIONS [NUM_LINKS] = '{50, 51, 52, 53};
  localparam int FREED_HIGH_OTHERS [NUM_LINKS] = '{54, 55, 56, 57};
  localparam int FREED_HIGH_STARTS [NUM_LINKS] = '{4093, 126, 2046, 3070};
  localparam int FREED_HIGH_LONG_SLOTS [NUM_LINKS] = '{71, 164, 301, 440};
  localparam int FREED_HIGH_IDLE_CYCLES = 1500;

  task automatic test_freed_slot_high();
    int unsigned first [NUM_LINKS][4];
    int unsigned late [NUM_LINKS][5];
    int unsigned sent [$];
    int late_lengths [5];
    int late_others [5];
    int sid;
    int start;
    logic [31:0] retry_drops_before;
    logic [31:0] oversize_drops_before;
    logic [31:0] data;
    mpdu_record record;
    longint taken;

    watchdog_cycles = 12000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    apb_read(REG_RETRY_DROPS, retry_drops_before);
    apb_read(REG_OVERSIZE_DROPS, oversize_drops_before);

    // Each link fills while the next one is set up
    report_hold = '1;
    for (int k = 0; k < NUM_LINKS; k++) begin
      write_link_state(k, FREED_HIGH_SESSIONS[k], 1000, 64);
      enable_session(FREED_HIGH_SESSIONS[k], FREED_HIGH_STARTS[k], 1024, 4'b0001 << k);
      write_link_state(k, FREED_HIGH_OTHERS[k], 24'hFF_FFFF, 1);
      enable_session(FREED_HIGH_OTHERS[k], 0, 1024, 4'b0001 << k);
      for (int i = 0; i < FREED_HIGH_LONG_SLOTS[k] - 4; i++) begin
        sent.push_back(send_descriptor(FREED_HIGH_OTHERS[k], 60));
      end
      first[k][0] = send_descriptor(FREED_HIGH_SESSIONS[k], 100);
      first[k][1] = send_descriptor(FREED_HIGH_SESSIONS[k], 100);
      first[k][2] = send_descriptor(FREED_HIGH_SESSIONS[k], 100);
      first[k][3] = send_descriptor(FREED_HIGH_SESSIONS[k], 1857);
    end
    wait_directed_taken(3 * qm_directed.size() + 400);
    for (int k = 0; k < NUM_LINKS; k++) begin
      wait_outstanding(k, 200);
    end

    // Each report frees the first slot of F and lets the A-MPDU of S build, and the MAC takes none of it
    ready_pct = '{0, 0, 0, 0};
    report_hold = '0;
    wait_cycles(55);
    for (int k = 0; k < NUM_LINKS; k++) begin
      expect_unsent(first[k][0], $sformatf("first MPDU of session %0d", FREED_HIGH_SESSIONS[k]),
                    $sformatf("while mpdu%0d_ready was low", k));
    end

    apb_check(REG_OVERSIZE_DROPS, oversize_drops_before + NUM_LINKS, "OVERSIZE_DROPS with the A-MPDUs of S open");

    // New entries while those A-MPDUs are open
    late_lengths = '{60, 60, 60, 100, 60};
    late_others = '{1, 1, 1, 0, 1};
    foreach (late_lengths[i]) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        sid = late_others[i] ? FREED_HIGH_OTHERS[k] : FREED_HIGH_SESSIONS[k];
        late[k][i] = send_descriptor(sid, late_lengths[i]);
      end
    end
    wait_directed_taken(200);
    ready_pct = '{100, 100, 100, 100};

    for (int k = 0; k < NUM_LINKS; k++) begin
      wait_sent(late[k][3], 600, $sformatf("MPDU of session %0d queued while its A-MPDU was open",
                                           FREED_HIGH_SESSIONS[k]));
    end
    // F drains in full A-MPDUs from the next one on
    for (int k = 0; k < NUM_LINKS; k++) begin
      write_link_state(k, FREED_HIGH_OTHERS[k], 24'hFF_FFFF, 64);
    end
    drain(3000);

    // Every MPDU left once, with its own session and number
    for (int k = 0; k < NUM_LINKS; k++) begin
      for (int i = 0; i < 3; i++) begin
        sent.push_back(first[k][i]);
      end
      foreach (late[k][i]) begin
        sent.push_back(late[k][i]);
      end
    end
    foreach (sent[i]) begin
      record = record_of(sent[i]);
      if (record == null || record.state != MPDU_ACKED || record.sends != 1) begin
        fail($sformatf("MPDU with handle %0h not sent exactly once and acknowledged", sent[i]));
      end
    end
    for (int k = 0; k < NUM_LINKS; k++) begin
      sid = FREED_HIGH_SESSIONS[k];
      start = FREED_HIGH_STARTS[k];
      for (int i = 0; i < 3; i++) begin
        record = record_of(first[k][i]);
        if (record != null && record.seq != (start + i) % SEQ_SPACE) begin
          fail($sformatf("short MPDU %0d of session %0d carries number %0d, expected %0d", i, sid, record.seq,
                         (start + i) % SEQ_SPACE));
        end
      end
      record = record_of(first[k][3]);
      if (record == null || record.state != MPDU_OVERSIZE_DROPPED || record.sends != 0) begin
        fail($sformatf("the MPDU of session %0d too long for link %0d was not dropped unsent", sid, k));
      end
      record = record_of(late[k][3]);
      if (record != null && record.sends > 0 && record.seq != (start + 4) % SEQ_SPACE) begin
        fail($sformatf("late MPDU of session %0d carries number %0d, expected %0d", sid, record.seq,
                       (start + 4) % SEQ_SPACE));
      end
    end
    $display("freed_slot_high: long MPDUs in slots %0d %0d %0d %0d of links 0 to 3, behind %0d %0d %0d %0d MPDUs of F",
             FREED_HIGH_LONG_SLOTS[0], FREED_HIGH_LONG_SLOTS[1], FREED_HIGH_LONG_SLOTS[2], FREED_HIGH_LONG_SLOTS[3],
             FREED_HIGH_LONG_SLOTS[0] - 4, FREED_HIGH_LONG_SLOTS[1] - 4, FREED_HIGH_LONG_SLOTS[2] - 4,
             FREED_HIGH_LONG_SLOTS[3] - 4);
    apb_check(REG_RETRY_DROPS, retry_drops_before, "RETRY_DROPS with no MPDU failed");
    apb_read(REG_OVERSIZE_DROPS, data);
    if (data - oversize_drops_before != NUM_LINKS) begin
      fail($sformatf("OVERSIZE_DROPS grew by %0d, expected one MPDU too long on each link", data - oversize_drops_before));
    end

    // Every session drains to idle
    for (int k = 0; k < NUM_LINKS; k++) begin
      disable_session(FREED_HIGH_SESSIONS[k]);
      disable_session(FREED_HIGH_OTHERS[k]);
    end
    for (int k = 0; k < NUM_LINKS; k++) begin
      wait_not_busy(FREED_HIGH_SESSIONS[k], FREED_HIGH_IDLE_CYCLES, taken);
      check_sess_status(FREED_HIGH_SESSIONS[k], 1'b0, 1'b0, "after its disable");
      wait_not_busy(FREED_HIGH_OTHERS[k], FREED_HIGH_IDLE_CYCLES, taken);
    end
    end_of_run_accounting();
  endtask

  // Over-limit MPDUs met while the retry queue has no place for their link. Session 72 is too long for link 1,
  // whose builder returns each of its MPDUs to the retry queue, so that the queue fills with entries that only
  // link 0 can take. Link 0 meanwhile holds an open A-MPDU of session 71 behind mpdu0_ready, and its last eight
  // MPDUs are over link 0's limit but fit link 3. Session 70 keeps link 3 busy and steers 71 to link 0, and
  // session 73 keeps link 0 below link 1 in free slots, so that every MPDU of 72 goes to link 1. Link 0 must
  // still close its A-MPDU, so that its pull empties the queue and everything drains.
  localparam int FULL_QUEUE_BLOCKER = 70;
  localparam int FULL_QUEUE_SESSION = 71;
  localparam int FULL_QUEUE_FILLER = 72;
  localparam int FULL_QUEUE_BACKLOG = 73;
  localparam int FULL_QUEUE_BLOCKER_MPDUS = 100;
  localparam int FULL_QUEUE_SHORT = 20;
  localparam int FULL_QUEUE_LONG = 8;
  localparam int FULL_QUEUE_BACKLOG_MPDUS = 100;
  localparam int FULL_QUEUE_FILLER_MPDUS = 280;
  localparam int FULL_QUEUE_DRAIN_CYCLES = 6000;

  task automatic test_over_return_full_queue();
    int unsigned blocker [$];
    int unsigned built [$];
    int unsigned filler [$];
    int unsigned backlog [$];
    mpdu_record record;
    longint taken;

    watchdog_cycles = 12000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    set_retry_limit(4);

    // Retries can leave out of number order, so each bitmap is sized to reach every number sent
    fit_reports = 1'b1;

    write_link_state(3, FULL_QUEUE_BLOCKER, 65535, 64);
    enable_session(FULL_QUEUE_BLOCKER, 0, 1024, 4'b1000);
    write_link_state(0, FULL_QUEUE_SESSION, 5000, 64);
    write_link_state(3, FULL_QUEUE_SESSION, 65535, 64);
    enable_session(FULL_QUEUE_SESSION, 0, 1024, 4'b1001);
    write_link_state(0, FULL_QUEUE_FILLER, 65535, 64);
    write_link_state(1, FULL_QUEUE_FILLER, 100, 64);
    enable_session(FULL_QUEUE_FILLER, 0, 1024, 4'b0011);
    write_link_state(0, FULL_QUEUE_BACKLOG, 65535, 64);
    enable_session(FULL_QUEUE_BACKLOG, 0, 1024, 4'b0001);

    // Link 3 waits for its report with fewer free slots than link 0
    report_hold[3] = 1'b1;
    for (int i = 0; i < FULL_QUEUE_BLOCKER_MPDUS; i++) begin
      blocker.push_back(send_descriptor(FULL_QUEUE_BLOCKER, 200));
    end
    wait_directed_taken(400);
    wait_outstanding(3, 200);

    // Link 0 opens an A-MPDU of session 71 that the MAC does not take
    ready_pct[0] = 0;
    for (int i = 0; i < FULL_QUEUE_SHORT + FULL_QUEUE_LONG; i++) begin
      built.push_back(send_descriptor(FULL_QUEUE_SESSION, i < FULL_QUEUE_SHORT ? 200 : 6000));
    end
    for (int i = 0; i < FULL_QUEUE_BACKLOG_MPDUS; i++) begin
      backlog.push_back(send_descriptor(FULL_QUEUE_BACKLOG, 200));
    end
    wait_directed_taken(400);
    expect_unsent(built[0], "first MPDU of session 71", "while mpdu0_ready was low");

    // Link 1 returns every MPDU of session 72 until the retry queue is full
    for (int i = 0; i < FULL_QUEUE_FILLER_MPDUS; i++) begin
      filler.push_back(send_descriptor(FULL_QUEUE_FILLER, 200));
    end
    wait_directed_taken(1200);
    wait_cycles(400);
    foreach (built[i]) begin
      expect_unsent(built[i], $sformatf("MPDU %0d of session 71", i), "while mpdu0_ready was low");
    end

    // No more input. The MAC takes everything and acknowledges it.
    ready_pct[0] = 100;
    wait_cycles(300);
    report_hold = '0;
    drain(FULL_QUEUE_DRAIN_CYCLES);

    foreach (blocker[i]) begin
      expect_link(blocker[i], 3, $sformatf("MPDU %0d of session 70", i));
    end
    foreach (built[i]) begin
      expect_link(built[i], i < FULL_QUEUE_SHORT ? 0 : 3, $sformatf("MPDU %0d of session 71", i));
    end
    foreach (filler[i]) begin
      expect_link(filler[i], 0, $sformatf("MPDU %0d of session 72", i));
    end
    foreach (backlog[i]) begin
      expect_link(backlog[i], 0, $sformatf("MPDU %0d of session 73", i));
    end
    foreach (built[i]) begin
      record = record_of(built[i]);
      if (record == null || record.state != MPDU_ACKED || record.sends != 1 || record.failures != 0) begin
        fail($sformatf("MPDU %0d of session 71 not sent exactly once and acknowledged", i));
      end else if (record.seq != i) begin
        fail($sformatf("MPDU %0d of session 71 carries number %0d", i, record.seq));
      end
    end
    foreach (filler[i]) begin
      record = record_of(filler[i]);
      if (record == null || record.state != MPDU_ACKED || record.sends != 1) begin
        fail($sformatf("MPDU %0d of session 72 not sent exactly once and acknowledged", i));
      end
    end
    foreach (backlog[i]) begin
      record = record_of(backlog[i]);
      if (record == null || record.state != MPDU_ACKED || record.sends != 1) begin
        fail($sformatf("MPDU %0d of session 73 not sent exactly once and acknowledged", i));
      end
    end
    apb_check(REG_RETRY_DROPS, 32'h0, "RETRY_DROPS with no MPDU failed");
    apb_check(REG_OVERSIZE_DROPS, 32'h0, "OVERSIZE_DROPS with every MPDU fitting a link of its session");

    // Every session goes idle and the input takes descriptors again
    disable_session(FULL_QUEUE_BLOCKER);
    disable_session(FULL_QUEUE_SESSION);
    disable_session(FULL_QUEUE_FILLER);
    disable_session(FULL_QUEUE_BACKLOG);
    wait_not_busy(FULL_QUEUE_BLOCKER, FREED_IDLE_CYCLES, taken);
    wait_not_busy(FULL_QUEUE_SESSION, FREED_IDLE_CYCLES, taken);
    wait_not_busy(FULL_QUEUE_FILLER, FREED_IDLE_CYCLES, taken);
    wait_not_busy(FULL_QUEUE_BACKLOG, FREED_IDLE_CYCLES, taken);
    check_sess_status(FULL_QUEUE_SESSION, 1'b0, 1'b0, "after its disable");
    if (qm_desc_ready !== 1'b1) begin
      fail($sformatf("qm_desc_ready is %b once every session is idle", qm_desc_ready));
    end
    end_of_run_accounting();
  endtask

  // Two long MPDUs of session 62 fit link 0 alone. They wait in the retry queue while session 63 holds link 0
  // with its report and 150 queued MPDUs, and links 1 to 3 send the 940 short MPDUs numbered between them. Link 0 then sends both in one A-MPDU, and its report starts 80 numbers above the first one, so that
  // the second one lies in the 14th word of the 1,024-bit bitmap and the first one below its start.
  localparam int SPAN_SESSION = 62;
  localparam int SPAN_BLOCKER = 63;
  localparam int SPAN_BLOCKER_MPDUS = 150;
  localparam int SPAN_SHORT = 940;
  localparam int SPAN_REPORT_AHEAD = 80;

  task automatic test_retry_span();
    int unsigned first_long;
    int unsigned last_long;
    bit both;
    longint start;
    watchdog_cycles = 9000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{20, 20, 20, 20};
    air_max = '{30, 30, 30, 30};
    write_link_state(0, SPAN_BLOCKER, 100000, 64);
    enable_session(SPAN_BLOCKER, 0, 1024, 4'b0001);
    write_link_state(0, SPAN_SESSION, 100000, 64);
    for (int k = 1; k < NUM_LINKS; k++) begin
      write_link_state(k, SPAN_SESSION, 4100, 64);
    end
    enable_session(SPAN_SESSION, 3000, 1024, 4'b1111);
    size_weight = '{0, 0, 0, 1};
    report_hold = 4'b0001;
    for (int i = 0; i < SPAN_BLOCKER_MPDUS; i++) begin
      send_descriptor(SPAN_BLOCKER, 60);
    end
    wait_directed_taken(1000);

    first_long = send_descriptor(SPAN_SESSION, 5000);
    for (int i = 0; i < SPAN_SHORT; i++) begin
      send_descriptor(SPAN_SESSION, 60);
    end
    last_long = send_descriptor(SPAN_SESSION, 5000);
    wait_directed_taken(4000);
    start = cycle;
    while (model.sessions[SPAN_SESSION].live > 2 && cycle < start + 3000) begin
      @(negedge clk);
    end
    wait_cycles(SETTLE_CYCLES);
    expect_unsent(first_long, "first long MPDU", "while link 0 was held");
    expect_unsent(last_long, "last long MPDU", "while link 0 was held");

    // Link 0 frees and takes both retries of session 62
    release_report(0, 400);
    ssn_ahead[0] = SPAN_REPORT_AHEAD;
    wait_outstanding(0, 400);
    both = 1'b0;
    foreach (model.links[0].out[i]) begin
      if (model.links[0].out[i].handle == last_long) begin
        both = 1'b1;
      end
    end
    if (model.links[0].out_sid != SPAN_SESSION || !both) begin
      fail($sformatf("link 0 sent session %0d after its held report, expected both long MPDUs of session %0d",
                     model.links[0].out_sid, SPAN_SESSION));
    end
    report_hold = '0;
    drain(4000);
    end_of_run_accounting();
  endtask

  // RUN: SHORT CORE RESET DURING A CORE ACCESS
  // A RETRY_LIMIT write waits in the crossing when rst_n goes low for four clk cycles. The pulse starts at
  // several points after the rising pclk edge that takes the request: before the core can have seen it, while
  // its answer is on the way back, and late enough to cover the next edge. A write that the core had not
  // answered ends with pslverr. One whose answer was already sent ends as answered. Either way RETRY_LIMIT
  // holds its reset value after the sweep, and no request replays later.
  localparam int SHORT_RESET_CYCLES = 4;
  localparam real SHORT_RESET_OFFSETS_NS [6] = '{0.3, 2.9, 7.4, 10.3, 12.9, 17.4};
  localparam int STATUS_SEEN_PCLK = 8;      // two synchronizer stages each way, with margin
  localparam int CORE_ANSWER_CYCLES = 2;    // the request synchronizer alone

  int reset_low_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_low_edges++;
    end
  end

  task automatic short_reset_during_write(input real offset_ns, input logic [31:0] value, output bit across_edge,
                                         output bit unanswered, output bit error);
    logic [31:0] data;
    int waits;
    bit completed;
    realtime edge_time;
    realtime fall_time;
    realtime rise_time;
    longint rise_cycle;
    int edges_before;
    int polls;
    logic [31:0] status;
    string placement;

    note_resolve();
    fork
      apb_transfer(1'b1, REG_RETRY_LIMIT, value, 1'b0, data, error, waits, completed);
      begin
        while (!apb_psel) begin
          @(negedge clk);
        end
        @(posedge pclk);
        edge_time = $realtime;
        #(offset_ns);
        if (completed || apb_pready !== 1'b0) begin
          fail($sformatf("RETRY_LIMIT write no longer waiting %0.1f ns after it was taken", offset_ns));
        end
        edges_before = reset_low_edges;
        core_reset_begin();
        fall_time = $realtime;
        #(clk_period_ns * SHORT_RESET_CYCLES);
        rst_n = 1'b1;
        rise_time = $realtime;
        rise_cycle = cycle;
      end
    join

    across_edge = $floor((fall_time - edge_time) / PCLK_PERIOD_NS) != $floor((rise_time - edge_time) / PCLK_PERIOD_NS);
    unanswered = !across_edge && fall_time - edge_time < clk_period_ns * CORE_ANSWER_CYCLES;
    placement = $sformatf("from %0.2f to %0.2f ns after the request edge (%s)", fall_time - edge_time,
                          rise_time - edge_time, across_edge ? "across a pclk edge" : "between pclk edges");
    $display("reset_short: rst_n low %s, write ended after %0d wait states, pslverr %0b", placement, waits, error);
    if (reset_low_edges - edges_before != SHORT_RESET_CYCLES) begin
      fail($sformatf("rst_n low over %0d rising clk edges, intended %0d", reset_low_edges - edges_before,
                     SHORT_RESET_CYCLES));
    end
    if (!completed) begin
      fail($sformatf("RETRY_LIMIT write never completed with rst_n low %s", placement));
    end else if ($realtime - fall_time > 8.0 * PCLK_PERIOD_NS) begin
      fail($sformatf("RETRY_LIMIT write ended %0.1f ns after rst_n fell %s", $realtime - fall_time, placement));
    end

    // Core accesses end at once only from the cycle STATUS shows the reset
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status !== 32'h1 && $realtime - fall_time < STATUS_SEEN_PCLK * PCLK_PERIOD_NS);
    if (status !== 32'h1) begin
      fail($sformatf("STATUS.CORE_RESET not seen %0d pclk cycles after rst_n was low %s", STATUS_SEEN_PCLK, placement));
    end

    // The sweep poll reads RETRY_LIMIT first, and a late request would show in the second read
    core_reset_finish(rise_cycle);
    wait_cycles(100);
    apb_check(REG_RETRY_LIMIT, 32'(RETRY_LIMIT_RESET), {"RETRY_LIMIT after rst_n low ", placement});
    set_retry_limit(9);
    apb_check(REG_RETRY_LIMIT, 32'd9, {"RETRY_LIMIT written after rst_n low ", placement});
  endtask

  task automatic test_reset_short();
    int placements_between;
    int placements_across;
    int ended_error;
    int ended_answered;
    int early_errors;
    int early_placements;
    bit across_edge;
    bit unanswered;
    bit error;
    watchdog_cycles = 7000;
    set_retry_limit(7);
    placements_between = 0;
    placements_across = 0;
    ended_error = 0;
    ended_answered = 0;
    early_errors = 0;
    early_placements = 0;
    foreach (SHORT_RESET_OFFSETS_NS[i]) begin
      short_reset_during_write(SHORT_RESET_OFFSETS_NS[i], 32'(10 + i), across_edge, unanswered, error);
      if (across_edge) begin
        placements_across++;
      end else begin
        placements_between++;
      end
      if (error) begin
        ended_error++;
      end else begin
        ended_answered++;
      end
      if (unanswered) begin
        early_placements++;
        early_errors += error;
      end
    end
    $display("reset_short: %0d writes ended with pslverr, %0d as answered, %0d of %0d early placements with pslverr",
             ended_error, ended_answered, early_errors, early_placements);
    if (placements_between == 0 || placements_across == 0) begin
      fail($sformatf("short resets placed %0d times between pclk edges and %0d times across one", placements_between,
                     placements_across));
    end
    if (early_errors == 0) begin
      fail($sformatf("none of %0d short resets before the core could answer ended the write with pslverr",
                     early_placements));
    end

    setup_session(90, 4'b0101, 10, 64, 100000, 16);
    qm_sessions = '{90};
    run_traffic(30, 500);
    drain(2000);
    end_of_run_accounting();
  endtask

  // RUN: ONE SESSION SPREAD OVER FOUR LINKS
  // Session 79 on all four links with a window of 1,024. The queue manager offers a descriptor whenever the
  // input can take one, faster than the four links can send with a count limit of 8 and 40 to 50 cycles of air
  // time, so every link keeps a full A-MPDU queued. Session 78 then fills its window of 256 while every report
  // is held. Its later descriptors are refused at the input and must all wait on one link. Once they have
  // left, its traffic must spread again.
  //
  // One link alone sends at most SPREAD_COUNT MPDUs per SPREAD_COUNT + air_min cycles, which the session must
  // beat. With every link kept full, a link's turn lasts between SPREAD_COUNT + air_min and SPREAD_COUNT +
  // air_max + SPREAD_TURN_CYCLES, the latter for its report, resolution, pull and the way to the port. The
  // slowest link therefore carries at least (8 + 40) / ((8 + 40) + 3 (8 + 50 + 74)) = 10.8% of the MPDUs.
  localparam int SPREAD_SESSION = 79;
  localparam int SPREAD_REFUSED_SESSION = 78;
  localparam int SPREAD_COUNT = 8;
  localparam int SPREAD_AIR_MIN = 40;
  localparam int SPREAD_AIR_MAX = 50;
  localparam int SPREAD_TURN_CYCLES = 26 + 32 + 16;
  localparam int SPREAD_WARM_CYCLES = 300;    // until every link holds a full A-MPDU
  localparam int SPREAD_WINDOW = 256;
  localparam int SPREAD_REFUSED = 32;

  function automatic real spread_share_bound();
    real fastest_turn;
    real slowest_turn;
    fastest_turn = real'(SPREAD_COUNT + SPREAD_AIR_MIN);
    slowest_turn = real'(SPREAD_COUNT + SPREAD_AIR_MAX + SPREAD_TURN_CYCLES);
    return fastest_turn / (fastest_turn + 3.0 * slowest_turn);
  endfunction

  // Offers descriptors back to back and measures, from the warm-up to the last descriptor taken, the share
  // of each link and the session's rate against one link's best
  task automatic spread_traffic(int sid, int descriptors, input string phase);
    int sent_before [NUM_LINKS];
    int sent [NUM_LINKS];
    int total;
    longint start;
    longint measured;
    real rate;
    real single_link_rate;
    real share;

    qm_sessions = '{sid};
    qm_gap_pct = 0;
    start = cycle;
    start_traffic(descriptors);
    while (model.sessions[sid].arrivals == 0 && cycle < start + 200) begin
      @(negedge clk);
    end
    wait_cycles(SPREAD_WARM_CYCLES);
    sent_before = mpdus_seen;
    start = cycle;
    wait_offered(descriptors, 4 * descriptors);
    while (qm_desc_valid && cycle < start + 200) begin
      @(negedge clk);
    end
    measured = cycle - start;

    total = 0;
    for (int k = 0; k < NUM_LINKS; k++) begin
      sent[k] = mpdus_seen[k] - sent_before[k];
      total += sent[k];
    end
    rate = real'(total) / real'(measured);
    single_link_rate = real'(SPREAD_COUNT) / real'(SPREAD_COUNT + SPREAD_AIR_MIN);
    $display("spread %s: %0d MPDUs in %0d cycles (%0.3f a cycle, one link at most %0.3f), links %0d %0d %0d %0d",
             phase, total, measured, rate, single_link_rate, sent[0], sent[1], sent[2], sent[3]);
    if (rate <= single_link_rate) begin
      fail($sformatf("session %0d %s sent %0.3f MPDUs a cycle, no more than one link can carry (%0.3f)", sid, phase,
                     rate, single_link_rate));
    end
    for (int k = 0; k < NUM_LINKS; k++) begin
      share = (total > 0) ? real'(sent[k]) / real'(total) : 0.0;
      if (share < spread_share_bound()) begin
        fail($sformatf("link %0d carried %0.1f%% of session %0d %s, bound %0.1f%%", k, 100.0 * share, sid, phase,
                       100.0 * spread_share_bound()));
      end
    end
  endtask

  task automatic test_spread();
    int numbered [NUM_LINKS];
    int home;
    int refused_links;
    mpdu_record record;

    watchdog_cycles = 9000;
    loss_pct = '{0, 0, 0, 0};
    air_min = '{default: SPREAD_AIR_MIN};
    air_max = '{default: SPREAD_AIR_MAX};
    qm_len_min = 64;
    qm_len_max = 512;
    setup_session(SPREAD_SESSION, 4'b1111, 3800, 1024, 1000000, SPREAD_COUNT);
    setup_session(SPREAD_REFUSED_SESSION, 4'b1111, 4060, SPREAD_WINDOW, 1000000, SPREAD_COUNT);
    perf_clear();
    spread_traffic(SPREAD_SESSION, 400, "under load");
    drain(3000);

    // Full window: every report held, the whole window numbered and the rest refused
    report_hold = '1;
    qm_sessions = '{SPREAD_REFUSED_SESSION};
    run_traffic(SPREAD_WINDOW + SPREAD_REFUSED, 2000);
    wait_cycles(SETTLE_CYCLES);
    report_hold = '0;
    drain(3000);

    numbered = '{default: 0};
    home = -1;
    refused_links = 0;
    foreach (model.records[handle]) begin
      record = model.records[handle];
      if (record.sid != SPREAD_REFUSED_SESSION || record.link < 0) begin
        continue;
      end
      if (record.arrival < SPREAD_WINDOW) begin
        numbered[record.link]++;
      end else if (home < 0) begin
        home = record.link;
        refused_links = 1 << record.link;
      end else begin
        refused_links |= 1 << record.link;
      end
    end
    $display("spread with a full window: numbered at the input %0d %0d %0d %0d, refused ones on links %b",
             numbered[0], numbered[1], numbered[2], numbered[3], refused_links[3:0]);
    if (home < 0 || $countones(refused_links) != 1) begin
      fail($sformatf("the %0d descriptors refused at the input left on links %b, expected one link", SPREAD_REFUSED,
                     refused_links[3:0]));
    end
    // With nothing freed, steering by free slots deals the window out evenly, so half a fair share is slack
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (numbered[k] < SPREAD_WINDOW / 8) begin
        fail($sformatf("link %0d took %0d of the %0d descriptors numbered while every report was held", k,
                       numbered[k], SPREAD_WINDOW));
      end
    end

    // Window empty again
    spread_traffic(SPREAD_REFUSED_SESSION, 300, "after the window emptied");
    drain(3000);
    end_of_run_accounting();
  endtask

  // PHASES OF A MERGED RUN
  // Both resets between phases, with a fresh model, so that every phase starts as its own run did
  task automatic next_phase(input string phase);
    note_resolve();
    beats_paced = 1'b0;
    flush_model_errors();
    $display("phase done at cycle %0d: %0d descriptors accepted, %0d MPDUs acknowledged, %0d failures, %0d resends",
             cycle, model.accepted, model.acked, model.failures, model.resends);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    core_reset_begin();
    repeat (2) @(negedge pclk);
    presetn = 1'b0;
    model.apb_reset();
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (APB_RESET_WAITS + 1) @(negedge pclk);

    model = new();
    irq_enable_value = '0;
    sess_window_value = '0;
    sess_links_value = '0;
    qm_sessions = {};
    qm_directed = {};
    report_hold = '0;
    fast_link = -1;
    slow_link = -1;
    fail_start_left = '{default: 0};
    default_settings();

    core_reset_release();
    perf_clear();
    phase_start = cycle;
    phase_name = phase;
    $display("phase %s from cycle %0d", phase, cycle);
  endtask

  // MAIN
  initial begin
    string seed_text;
    model = new();
    for (int i = 0; i < 8; i++) begin
      ba_data[i % NUM_LINKS] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    phase_name = test_name;
    if ($value$plusargs("seed=%d", seed)) begin
      seed_text = $sformatf(" seed %0d", seed);
    end else begin
      seed_text = "";
    end
    for (int i = 0; i < 8; i++) begin
      rng_state[i] = (64'(seed) + 1) * 64'h9E37_79B9_7F4A_7C15 + 64'(i) * 64'hD1B5_4A32_D192_ED03;
    end
    $display("run %s%s, clk period %0.3f ns", test_name, seed_text, clk_period_ns);

    fork
      watchdog();
      qm_process();
      mac_process(0);
      mac_process(1);
      mac_process(2);
      mac_process(3);
    join_none

    default_settings();
    initial_reset();
    if (test_name == "reuse_disable") begin
      check_reset_values();
    end

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb_short": begin
        test_reset_apb();
        next_phase("reset_short");
        test_reset_short();
      end
      "merge": begin
        test_merge();
        next_phase("row_credits");
        test_row_credits();
        next_phase("wrap_row");
        test_wrap_row();
        worst_cases = '{WORST_SAME_ROW, WORST_SPLIT_ROWS};
      end
      "window_refusal": begin
        test_window();
        next_phase("refusal_pressure");
        test_refusal_pressure();
        next_phase("enable_in_drops");
        test_enable_in_drops();
      end
      "retry_pressure": begin
        test_retry_pressure();
        next_phase("drop_burst");
        test_drop_burst();
        next_phase("full_table");
        test_full_table();
        next_phase("retry_deadlock");
        test_retry_deadlock();
        worst_cases = '{WORST_DROPS};
      end
      "reuse_disable": begin
        test_reuse();
        next_phase("disable");
        test_disable();
        next_phase("session_numbers");
        test_session_numbers();
        next_phase("held_at_input");
        test_held_at_input();
      end
      "oversize": begin
        test_oversize();
        next_phase("oversize_number");
        test_oversize_number();
        next_phase("retry_span");
        test_retry_span();
        next_phase("freed_slot_reuse");
        test_freed_slot_reuse();
        next_phase("freed_slot_high");
        test_freed_slot_high();
        next_phase("over_return_full_queue");
        test_over_return_full_queue();
      end
      "airtime": test_airtime();
      "reports": begin
        test_reports();
        next_phase("stray_bits");
        test_stray_bits();
        next_phase("slow_reports");
        test_slow_reports();
        worst_cases = '{WORST_WRAP};
      end
      "limits": begin
        test_limits();
        next_phase("round_robin");
        test_round_robin();
        next_phase("single_failures");
        test_single_failures();
      end
      "order_spread": begin
        test_order();
        next_phase("spread");
        test_spread();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Worst cases from one call, as each call adds a copy of the phase to the compiled bench
    foreach (worst_cases[i]) begin
      next_phase(worst_case_name(worst_cases[i]));
      test_worst_case(worst_cases[i]);
    end
    finish_run();
  end

endmodule
