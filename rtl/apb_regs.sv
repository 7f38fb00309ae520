// APB slave with the pclk registers and the pclk half of the core register crossing.
module apb_regs
  import ampdu_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,                  // presetn in pclk
  input  logic core_rst_n,                 // rst_n in pclk

  // APB
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,

  // CORE REQUEST
  output logic req_toggle,
  output logic [11:0] req_addr,
  output logic req_write,
  output logic [31:0] req_wdata,
  output logic [SEQ_W-1:0] req_sess_start,
  output logic [10:0] req_sess_size,
  output logic [NUM_LINKS-1:0] req_sess_links,

  // CORE ANSWER, CLK DOMAIN
  input  logic ack_toggle,
  input  logic [31:0] ack_rdata,           // stable once ack_toggle has moved
  input  logic ack_error,

  // CORE STATUS AND EVENTS
  input  logic core_busy,                  // clk domain
  output logic core_reset,                 // STATUS.CORE_RESET
  input  logic [3:0] event_toggle,         // clk domain
  output logic [3:0] event_seen
);

  localparam logic [31:0] ID_VALUE = 32'h414D5044;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_STATUS = 10'd1;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'd2;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'd3;
  localparam logic [9:0] WORD_SESS_WINDOW = 10'd4;
  localparam logic [9:0] WORD_SESS_LINKS = 10'd5;

  logic ack_sync;
  logic busy_sync;
  logic [3:0] event_sync;

  logic [9:0] word;
  logic aligned;
  logic hit_pclk;
  logic hit_core;
  logic waiting;
  logic start;
  logic abort;
  logic crossing_idle;
  logic issue;
  logic write_pclk;

  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [SEQ_W-1:0] window_start;
  logic [10:0] window_size;
  logic [NUM_LINKS-1:0] sess_links;
  logic [31:0] read_value;

  logic [3:0] event_set;
  logic [3:0] irq_clear;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;

  // SYNCHRONIZERS FROM CLK
  sync_2ff u_ack_sync (
    .clk(pclk),
    .data_in(ack_toggle),
    .data_out(ack_sync)
  );

  sync_2ff u_busy_sync (
    .clk(pclk),
    .data_in(core_busy),
    .data_out(busy_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_event_sync
    sync_2ff u_sync (
      .clk(pclk),
      .data_in(event_toggle[i]),
      .data_out(event_sync[i])
    );
  end

  // ADDRESS DECODE
  assign word = paddr[11:2];
  assign aligned = paddr[1:0] == 2'b00;
  assign hit_pclk = aligned && word <= WORD_SESS_LINKS;
  assign hit_core = aligned && ((word >= 10'd6 && word <= 10'd22)
                             || (word >= 10'd256 && word <= 10'd767));

  // ACCESS CONTROL
  // An access starts on psel alone and pready rises in the following cycle,
  // which is always an access phase, so penable is not needed. An access
  // phase that began while this block was still in reset is served too.
  assign start = psel && !pready && !waiting;
  assign abort = core_reset || !core_rst_n;
  // A core access also waits while the answer to a request abandoned by an
  // APB reset is still on its way back.
  assign crossing_idle = ack_sync == req_toggle;
  assign issue = apb_rst_n && start && hit_core && !abort && crossing_idle;
  assign write_pclk = apb_rst_n && start && hit_pclk && pwrite;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      waiting <= 1'b0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (waiting) begin
      if (abort) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        waiting <= 1'b0;
      end else if (crossing_idle) begin
        pready <= 1'b1;
        pslverr <= ack_error;
        prdata <= ack_rdata;
        waiting <= 1'b0;
      end
    end else if (psel) begin
      if (hit_pclk) begin
        pready <= 1'b1;
        prdata <= pwrite ? '0 : read_value;
      end else if (!hit_core || abort) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (crossing_idle) begin
        waiting <= 1'b1;
      end
    end
  end

  // CORE REQUEST
  // The request belongs to the core reset, not to presetn. An APB reset
  // leaves an open request in place, so the core finishes it and the toggles
  // agree again before the next one, while the answer itself is dropped.
  always_ff @(posedge pclk) begin
    if (!core_rst_n) begin
      req_toggle <= 1'b0;
      req_addr <= '0;
      req_write <= 1'b0;
      req_wdata <= '0;
      req_sess_start <= '0;
      req_sess_size <= '0;
      req_sess_links <= '0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
      req_addr <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
      req_sess_start <= window_start;
      req_sess_size <= window_size;
      req_sess_links <= sess_links;
    end
  end

  // STATUS
  // CORE_RESET follows the core through presetn as well. Forcing it to 1 in an
  // APB reset would fail a core access made in the first cycle afterwards. It
  // still reads 1 after power-on, since rst_n is then asserted too.
  always_ff @(posedge pclk) begin
    core_reset <= !core_rst_n || busy_sync;
  end

  // PCLK REGISTERS
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      window_start <= '0;
      window_size <= '0;
      sess_links <= '0;
    end else if (write_pclk) begin
      if (word == WORD_SESS_WINDOW) begin
        window_start <= pwdata[11:0];
        window_size <= pwdata[26:16];
      end
      if (word == WORD_SESS_LINKS) begin
        sess_links <= pwdata[NUM_LINKS-1:0];
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value[0] = core_reset;
      WORD_IRQ_STATUS: read_value[3:0] = irq_status;
      WORD_IRQ_ENABLE: read_value[3:0] = irq_enable;
      WORD_SESS_WINDOW: read_value = {5'b0, window_size, 4'b0, window_start};
      WORD_SESS_LINKS: read_value[NUM_LINKS-1:0] = sess_links;
      default: read_value = '0;
    endcase
  end

  // INTERRUPTS
  // An event toggle that moves while the core is in reset is taken in without
  // setting a bit, because the core clears its toggles only once it sees
  // CORE_RESET come back from this side.
  assign event_set = (event_sync ^ event_seen) & {4{!core_reset}};
  assign irq_clear = (write_pclk && word == WORD_IRQ_STATUS) ? pwdata[3:0] : 4'b0;
  assign irq_status_next = apb_rst_n ? ((irq_status & ~irq_clear) | event_set) : 4'b0;

  always_comb begin
    irq_enable_next = irq_enable;
    if (!apb_rst_n) begin
      irq_enable_next = 4'b0;
    end else if (write_pclk && word == WORD_IRQ_ENABLE) begin
      irq_enable_next = pwdata[3:0];
    end
  end

  always_ff @(posedge pclk) begin
    event_seen <= event_sync;
    irq_status <= irq_status_next;
    irq_enable <= irq_enable_next;
    irq <= |(irq_status_next & irq_enable_next);
  end

endmodule
