module ampdu_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ampdu_pkg::*;

  real clk_period_ns = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // INPUTS
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic qm_desc_valid = 1'b0;
  logic [127:0] qm_desc_data = '0;
  logic [3:0] mpdu_ready = 4'hF;
  logic [3:0] ba_valid = '0;
  logic [3:0] ba_last = '0;
  logic [63:0] ba_data = '0;

  // CONTROL OUTPUTS
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire qm_desc_ready;
  wire [3:0] mpdu_valid;
  wire [3:0] ba_ready;
  wire [127:0] mpdu_data [4];
  wire [19:0] scan_out;

  ampdu_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(4'hF),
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
    .ba0_data(ba_data),
    .mpdu1_valid(mpdu_valid[1]),
    .mpdu1_ready(mpdu_ready[1]),
    .mpdu1_data(mpdu_data[1]),
    .ba1_valid(ba_valid[1]),
    .ba1_ready(ba_ready[1]),
    .ba1_last(ba_last[1]),
    .ba1_data(ba_data),
    .mpdu2_valid(mpdu_valid[2]),
    .mpdu2_ready(mpdu_ready[2]),
    .mpdu2_data(mpdu_data[2]),
    .ba2_valid(ba_valid[2]),
    .ba2_ready(ba_ready[2]),
    .ba2_last(ba_last[2]),
    .ba2_data(ba_data),
    .mpdu3_valid(mpdu_valid[3]),
    .mpdu3_ready(mpdu_ready[3]),
    .mpdu3_data(mpdu_data[3]),
    .ba3_valid(ba_valid[3]),
    .ba3_ready(ba_ready[3]),
    .ba3_last(ba_last[3]),
    .ba3_data(ba_data),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.25;
    end
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // CHECKS
  bit checking = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({qm_desc_ready, mpdu_valid, ba_ready})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("ERROR %0.3f ns: qm_desc_ready %b mpdu_valid %b ba_ready %b", $realtime, qm_desc_ready,
                   mpdu_valid, ba_ready);
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr, irq})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("ERROR %0.3f ns: apb_pready %b apb_pslverr %b irq %b", $realtime, apb_pready, apb_pslverr, irq);
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    if ($test$plusargs("reset_unknown")) begin
      rst_n = 1'bx;
    end

    // Both resets held for 20 pclk cycles; outputs are judged from then on
    repeat (20) @(posedge pclk);
    checking = 1'b1;
    repeat (5) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    if (!$test$plusargs("reset_unknown")) begin
      rst_n = 1'b1;
    end

    // Register accesses while the core sweeps and after
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h01C, '0);
    repeat (60) @(posedge pclk);
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b0, 12'h01C, '0);
    apb_access(1'b0, 12'h02C, '0);
    apb_access(1'b1, 12'h00C, 32'hF);

    // A descriptor of a disabled session and a report with nothing outstanding
    @(negedge clk);
    qm_desc_data = {74'h0, 22'h1234, 10'h0, 14'd100, 1'b0, 7'd5};
    qm_desc_valid = 1'b1;
    ba_valid = 4'h1;
    ba_last = 4'h1;
    ba_data = 64'h0000_0000_0000_0005;
    repeat (40) begin
      @(posedge clk);
      if (qm_desc_ready === 1'b1) begin
        break;
      end
    end
    @(negedge clk);
    qm_desc_valid = 1'b0;
    repeat (40) begin
      @(posedge clk);
      if (ba_ready[0] === 1'b1) begin
        break;
      end
    end
    @(negedge clk);
    ba_valid = '0;
    repeat (20) @(posedge pclk);

    $display("xcheck: %0d clk cycles checked, %0d unknown control outputs", checked_cycles, unknown_count);
    if (unknown_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
