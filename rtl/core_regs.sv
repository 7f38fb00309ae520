// Core registers, session commands, link configuration and the clk half of the register crossing.
module core_regs
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                              // rst_n in clk
  input  logic busy,                               // in reset or sweeping
  input  logic apb_rst_n,                          // presetn in clk

  // CORE REQUEST, PCLK DOMAIN
  input  logic req_toggle,
  input  logic [11:0] req_addr,                    // stable while the request is open
  input  logic req_write,
  input  logic [31:0] req_wdata,
  input  logic [SEQ_W-1:0] req_sess_start,
  input  logic [10:0] req_sess_size,
  input  logic [NUM_LINKS-1:0] req_sess_links,

  // CORE ANSWER
  output logic ack_toggle,
  output logic [31:0] ack_rdata,
  output logic ack_error,

  // EVENTS TO PCLK
  input  logic core_reset,                         // STATUS.CORE_RESET, pclk domain
  input  logic [3:0] event_seen,                   // pclk domain
  output logic [3:0] event_toggle,

  // SESSION COMMAND
  output logic sess_valid,
  output logic sess_enable,
  output logic sess_query,
  output logic [SID_W-1:0] sess_sid,
  output logic [SEQ_W-1:0] sess_start,
  output logic [10:0] sess_size,
  input  logic sess_done,
  input  logic sess_enabled,                       // with sess_done
  input  logic sess_outstanding,                   // with sess_done
  input  logic sess_pending,                       // MPDUs of sess_sid without a number
  output logic mask_write,
  output logic [SID_W-1:0] mask_sid,
  output logic [NUM_LINKS-1:0] mask_value,
  output logic [RETRY_W-1:0] retry_limit,

  // COUNTED EVENTS
  input  logic desc_drop,
  input  logic discard,
  input  logic retry_drop,
  input  logic oversize_drop,

  // PERFORMANCE COUNTERS
  output logic perf_clear,
  input  logic [31:0] perf_grants,
  input  logic [31:0] perf_grant_busy,
  input  logic [31:0] perf_grant_lat_max,
  input  logic [31:0] perf_bank_ops,
  input  logic [31:0] perf_bank_busy,
  input  logic [31:0] perf_ba_resolve_max,

  // LINK CONFIGURATION
  output logic [NUM_LINKS-1:0] cfg_valid,
  output logic [NUM_LINKS-1:0] cfg_write,
  output logic [NUM_LINKS-1:0][7:0] cfg_addr,
  output logic [NUM_LINKS-1:0][31:0] cfg_wdata,
  input  logic [NUM_LINKS-1:0] cfg_rvalid,
  input  logic [NUM_LINKS-1:0][31:0] cfg_rdata
);

  localparam logic [9:0] WORD_SESS_CMD = 10'd6;
  localparam logic [9:0] WORD_RETRY_LIMIT = 10'd7;
  localparam logic [9:0] WORD_DESC_DROPS = 10'd8;
  localparam logic [9:0] WORD_RETRY_DROPS = 10'd9;
  localparam logic [9:0] WORD_OVERSIZE_DROPS = 10'd10;
  localparam logic [9:0] WORD_SESS_STATUS = 10'd11;
  localparam logic [9:0] WORD_PERF_CTRL = 10'd16;
  localparam logic [9:0] WORD_PERF_GRANTS = 10'd17;
  localparam logic [9:0] WORD_PERF_GRANT_BUSY = 10'd18;
  localparam logic [9:0] WORD_PERF_GRANT_LAT_MAX = 10'd19;
  localparam logic [9:0] WORD_PERF_BANK_OPS = 10'd20;
  localparam logic [9:0] WORD_PERF_BANK_BUSY = 10'd21;
  localparam logic [9:0] WORD_PERF_BA_RESOLVE_MAX = 10'd22;

  localparam int EVENT_DESC_DROP = 0;
  localparam int EVENT_REPORT_DROP = 1;
  localparam int EVENT_RETRY_DROP = 2;
  localparam int EVENT_OVERSIZE_DROP = 3;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_READ,
    STATE_LINK,
    STATE_QUERY,
    STATE_QUERY_WAIT,
    STATE_SESS,
    STATE_SESS_WAIT,
    STATE_MASK,
    STATE_ANSWER
  } state_t;

  logic req_sync;
  logic status_sync;
  logic [3:0] echo_sync;
  logic hold;

  state_t state;
  logic req_seen;
  logic [11:0] access_addr;
  logic access_write;
  logic [31:0] access_wdata;
  logic [SEQ_W-1:0] command_start;
  logic [10:0] command_size;
  logic [NUM_LINKS-1:0] command_links;
  logic [SID_W-1:0] status_select;
  logic session_busy;

  logic [9:0] word;
  logic aligned;
  logic is_link_state;
  logic is_report_drops;
  logic is_local;
  logic [1:0] link_state_link;
  logic [31:0] read_value;

  logic [1:0] link_select;
  logic [7:0] link_addr;
  logic [NUM_LINKS-1:0] link_start;
  logic [NUM_LINKS-1:0] link_done;
  logic [NUM_LINKS-1:0][31:0] link_rdata;
  logic [NUM_LINKS-1:0] link_drop_event;
  logic link_rst_n;

  logic desc_drop_in;
  logic discard_in;
  logic retry_drop_in;
  logic oversize_drop_in;
  logic [3:0] event_pulse;
  logic [3:0] event_pending;

  logic [31:0] desc_drops;
  logic [31:0] retry_drops;
  logic [31:0] oversize_drops;

  // SYNCHRONIZERS FROM PCLK
  sync_2ff u_req_sync (
    .clk(clk),
    .data_in(req_toggle),
    .data_out(req_sync)
  );

  sync_2ff u_status_sync (
    .clk(clk),
    .data_in(core_reset),
    .data_out(status_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_echo_sync
    sync_2ff u_sync (
      .clk(clk),
      .data_in(event_seen[i]),
      .data_out(echo_sync[i])
    );
  end

  assign hold = !rst_n || busy;

  // ADDRESS DECODE
  assign word = access_addr[11:2];
  assign aligned = access_addr[1:0] == 2'b00;
  assign is_link_state = aligned && word >= 10'd256 && word <= 10'd767;
  assign is_report_drops = aligned && word >= 10'd12 && word <= 10'd15;
  assign link_state_link = 2'(access_addr[11:9] - 3'd2);

  always_comb begin
    is_local = aligned;
    read_value = '0;
    case (word)
      WORD_SESS_CMD: read_value = '0;
      WORD_RETRY_LIMIT: read_value[RETRY_W-1:0] = retry_limit;
      WORD_DESC_DROPS: read_value = desc_drops;
      WORD_RETRY_DROPS: read_value = retry_drops;
      WORD_OVERSIZE_DROPS: read_value = oversize_drops;
      WORD_SESS_STATUS: read_value = '0;
      WORD_PERF_CTRL: read_value = '0;
      WORD_PERF_GRANTS: read_value = perf_grants;
      WORD_PERF_GRANT_BUSY: read_value = perf_grant_busy;
      WORD_PERF_GRANT_LAT_MAX: read_value = perf_grant_lat_max;
      WORD_PERF_BANK_OPS: read_value = perf_bank_ops;
      WORD_PERF_BANK_BUSY: read_value = perf_bank_busy;
      WORD_PERF_BA_RESOLVE_MAX: read_value = perf_ba_resolve_max;
      default: is_local = 1'b0;
    endcase
    if (is_report_drops) begin
      is_local = 1'b1;
    end
  end

  assign session_busy = sess_outstanding || sess_pending;

  // ACCESS SEQUENCE
  // While the core is held, the answer toggle follows the request toggle and
  // carries an error, so that a request that raced the reset ends with
  // pslverr and the crossing is idle when the hold ends. The answer data is
  // written only together with a move of the toggle, because the pclk half
  // may still be sampling the previous answer when the hold begins.
  always_ff @(posedge clk) begin
    sess_valid <= 1'b0;
    mask_write <= 1'b0;
    perf_clear <= 1'b0;
    link_start <= '0;

    if (hold) begin
      state <= STATE_IDLE;
      req_seen <= req_sync;
      ack_toggle <= req_sync;
      if (req_sync != ack_toggle) begin
        ack_rdata <= '0;
        ack_error <= 1'b1;
      end
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
      command_start <= '0;
      command_size <= '0;
      command_links <= '0;
      link_select <= '0;
      link_addr <= '0;
      sess_enable <= 1'b0;
      sess_query <= 1'b0;
      sess_sid <= '0;
      sess_start <= '0;
      sess_size <= '0;
      mask_sid <= '0;
      mask_value <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (req_sync != req_seen) begin
            req_seen <= req_sync;
            access_addr <= req_addr;
            access_write <= req_write;
            access_wdata <= req_wdata;
            command_start <= req_sess_start;
            command_size <= req_sess_size;
            command_links <= req_sess_links;
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          state <= STATE_READ;
          if (is_link_state) begin
            link_select <= link_state_link;
            link_addr <= {1'b0, access_addr[8:2]};
            link_start[link_state_link] <= 1'b1;
            state <= STATE_LINK;
          end else if (is_report_drops && !access_write) begin
            link_select <= access_addr[3:2];
            link_addr <= LINK_REG_REPORT_DROPS;
            link_start[access_addr[3:2]] <= 1'b1;
            state <= STATE_LINK;
          end else if (word == WORD_SESS_CMD && aligned && access_write) begin
            sess_enable <= access_wdata[8];
            sess_sid <= access_wdata[SID_W-1:0];
            sess_start <= command_start;
            sess_size <= (command_size == '0 || command_size > 11'(WINDOW_MAX)) ? 11'(WINDOW_MAX) : command_size;
            mask_sid <= access_wdata[SID_W-1:0];
            mask_value <= access_wdata[8] ? command_links : '0;
            state <= access_wdata[8] ? STATE_QUERY : STATE_MASK;
          end else if (word == WORD_SESS_STATUS && aligned && !access_write) begin
            sess_sid <= status_select;
            state <= STATE_QUERY;
          end else if (word == WORD_PERF_CTRL && aligned && access_write) begin
            perf_clear <= access_wdata[0];
          end
        end

        STATE_READ: begin
          ack_rdata <= access_write ? '0 : read_value;
          ack_error <= !is_local;
          ack_toggle <= req_seen;
          state <= STATE_IDLE;
        end

        STATE_LINK: begin
          if (link_done[link_select]) begin
            ack_rdata <= link_rdata[link_select];
            ack_error <= 1'b0;
            ack_toggle <= req_seen;
            state <= STATE_IDLE;
          end
        end

        // Status read, and the check before an enable. The row's state and the unnumbered count of a
        // disabled session that is not busy can no longer change, so the order of the two reads is free.
        STATE_QUERY: begin
          sess_valid <= 1'b1;
          sess_query <= 1'b1;
          state <= STATE_QUERY_WAIT;
        end

        STATE_QUERY_WAIT: begin
          if (sess_done && access_write && !sess_enabled && !session_busy) begin
            state <= STATE_SESS;
          end else if (sess_done) begin
            ack_rdata <= access_write ? '0 : {22'b0, session_busy, sess_enabled, 1'b0, sess_sid};
            ack_error <= access_write;
            ack_toggle <= req_seen;
            state <= STATE_IDLE;
          end
        end

        // Enable: scoreboard and sequence row, then the mask.
        // Disable: the mask first, then the sequence row.
        STATE_SESS: begin
          sess_valid <= 1'b1;
          sess_query <= 1'b0;
          state <= STATE_SESS_WAIT;
        end

        STATE_SESS_WAIT: begin
          if (sess_done) begin
            state <= sess_enable ? STATE_MASK : STATE_ANSWER;
          end
        end

        STATE_MASK: begin
          mask_write <= 1'b1;
          state <= sess_enable ? STATE_ANSWER : STATE_SESS;
        end

        STATE_ANSWER: begin
          ack_rdata <= '0;
          ack_error <= 1'b0;
          ack_toggle <= req_seen;
          state <= STATE_IDLE;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // SESSION STATUS SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_select <= '0;
    end else if (state == STATE_DECODE && word == WORD_SESS_STATUS && aligned && access_write) begin
      status_select <= access_wdata[SID_W-1:0];
    end
  end

  // RETRY LIMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_limit <= RETRY_W'(4);
    end else if (state == STATE_DECODE && word == WORD_RETRY_LIMIT && aligned && access_write) begin
      retry_limit <= access_wdata[RETRY_W-1:0];
    end
  end

  // LINK CONFIGURATION CHANNELS
  // A link is held in reset exactly while the core is held, so its channel is
  // too, and no access is left open across a reset.
  assign link_rst_n = !hold;

  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    core_link_cfg u_cfg (
      .clk(clk),
      .rst_n(link_rst_n),
      .access_start(link_start[k]),
      .access_write(access_write),
      .access_addr(link_addr),
      .access_wdata(access_wdata),
      .access_done(link_done[k]),
      .access_rdata(link_rdata[k]),
      .drop_event(link_drop_event[k]),
      .cfg_valid(cfg_valid[k]),
      .cfg_write(cfg_write[k]),
      .cfg_addr(cfg_addr[k]),
      .cfg_wdata(cfg_wdata[k]),
      .cfg_rvalid(cfg_rvalid[k]),
      .cfg_rdata(cfg_rdata[k])
    );
  end

  // EVENT INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_drop_in <= 1'b0;
      discard_in <= 1'b0;
      retry_drop_in <= 1'b0;
      oversize_drop_in <= 1'b0;
    end else begin
      desc_drop_in <= desc_drop;
      discard_in <= discard;
      retry_drop_in <= retry_drop;
      oversize_drop_in <= oversize_drop;
    end
  end

  // DROP COUNTERS
  core_sat_counter #(.STEP_W(2)) u_desc_drops (
    .clk(clk),
    .rst_n(rst_n),
    .increment(2'(desc_drop_in) + 2'(discard_in)),
    .count(desc_drops)
  );

  core_sat_counter u_retry_drops (
    .clk(clk),
    .rst_n(rst_n),
    .increment(retry_drop_in),
    .count(retry_drops)
  );

  core_sat_counter u_oversize_drops (
    .clk(clk),
    .rst_n(rst_n),
    .increment(oversize_drop_in),
    .count(oversize_drops)
  );

  // INTERRUPT EVENTS
  // A toggle moves only when the APB side has echoed its last move, so that
  // two events close together cannot cancel. Events in between are merged.
  // In a core reset the toggles are cleared only once CORE_RESET is back from
  // the APB side, which then ignores the move.
  always_comb begin
    event_pulse = '0;
    event_pulse[EVENT_DESC_DROP] = desc_drop_in || discard_in;
    event_pulse[EVENT_REPORT_DROP] = |link_drop_event;
    event_pulse[EVENT_RETRY_DROP] = retry_drop_in;
    event_pulse[EVENT_OVERSIZE_DROP] = oversize_drop_in;
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      event_pending <= '0;
      if (status_sync) begin
        event_toggle <= '0;
      end
    end else if (!apb_rst_n) begin
      event_pending <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if ((event_pending[i] || event_pulse[i]) && event_toggle[i] == echo_sync[i]) begin
          event_toggle[i] <= ~event_toggle[i];
          event_pending[i] <= 1'b0;
        end else if (event_pulse[i]) begin
          event_pending[i] <= 1'b1;
        end
      end
    end
  end

endmodule
