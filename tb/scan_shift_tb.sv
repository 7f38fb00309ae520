module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int MARGIN = 256;
  localparam int GAP = 16;

  function automatic int longest_chain();
    int longest = 0;
    foreach (EXPECTED_LENGTH[chain]) begin
      longest = EXPECTED_LENGTH[chain] > longest ? EXPECTED_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  // Flush with zeros, one walking one, then a pseudo-random run, then zeros until the run is out
  localparam int WINDOW = longest_chain() + MARGIN;
  localparam int WALK_AT = WINDOW;
  localparam int RANDOM_AT = WALK_AT + GAP;
  localparam int DRAIN_AT = RANDOM_AT + WINDOW;
  localparam int CYCLES = DRAIN_AT + WINDOW;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_PARTITION
  ampdu_link dut (
    .clk(clk),
    .rst_n(1'b1),
    .mpdu_valid(),
    .mpdu_ready(1'b0),
    .mpdu_data(),
    .ba_valid(1'b0),
    .ba_ready(),
    .ba_last(1'b0),
    .ba_data('0),
    .asg_valid(1'b0),
    .asg_kind('0),
    .asg_data('0),
    .asg_credit(),
    .free_slots(),
    .seq_req_valid(),
    .seq_req_sid(),
    .seq_req_first(),
    .seq_gnt_valid(1'b0),
    .seq_gnt_ok(1'b0),
    .seq_gnt_seq('0),
    .sb_valid(),
    .sb_sid(),
    .sb_row(),
    .sb_mask(),
    .sb_last(),
    .sb_credit(1'b0),
    .rty_valid(),
    .rty_data(),
    .rty_over(),
    .rty_credit(1'b0),
    .pull_valid(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_rvalid(),
    .cfg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ampdu_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_pstrb('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .irq(),
    .qm_desc_valid(1'b0),
    .qm_desc_ready(),
    .qm_desc_data('0),
    .mpdu0_valid(),
    .mpdu0_ready(1'b0),
    .mpdu0_data(),
    .ba0_valid(1'b0),
    .ba0_ready(),
    .ba0_last(1'b0),
    .ba0_data('0),
    .mpdu1_valid(),
    .mpdu1_ready(1'b0),
    .mpdu1_data(),
    .ba1_valid(1'b0),
    .ba1_ready(),
    .ba1_last(1'b0),
    .ba1_data('0),
    .mpdu2_valid(),
    .mpdu2_ready(1'b0),
    .mpdu2_data(),
    .ba2_valid(1'b0),
    .ba2_ready(),
    .ba2_last(1'b0),
    .ba2_data('0),
    .mpdu3_valid(),
    .mpdu3_ready(1'b0),
    .mpdu3_data(),
    .ba3_valid(1'b0),
    .ba3_ready(),
    .ba3_last(1'b0),
    .ba3_data('0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // CLOCKS, 100 MHZ
  // pclk lags clk by 3.3 ns, so that the two domains never share an edge.
  initial forever #5.0 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // STIMULUS
  // Each chain gets its own pseudo-random run, so that two chains crossed
  // over would not match.
  bit stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  bit [CHAINS-1:0] chain_done = '0;

  initial begin
    bit [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0101_0101);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle >= RANDOM_AT && cycle < DRAIN_AT) begin
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          stimulus[chain][cycle] = lfsr[0];
        end else begin
          stimulus[chain][cycle] = (cycle == WALK_AT);
        end
      end
    end
  end

  // SHIFT
  // scan_out is sampled and scan_in driven at the falling edge, half a
  // period clear of the rising edge on which the chains shift.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = ON_PCLK[chain] ? pclk : clk;
    int cycle = 0;

    always @(negedge shift_clock) begin
      if (cycle < CYCLES) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
        cycle++;
      end else begin
        chain_done[chain] = 1'b1;
      end
    end
  end

  // CHECKS
  int error_count = 0;

  task automatic check_chain(input int chain);
    logic flush_value;
    int length = -1;
    int mismatches = 0;
    int first_mismatch = -1;
    bit inverted;

    flush_value = observed[chain][WALK_AT - 1];
    if ($isunknown(flush_value)) begin
      $display("ERROR chain %0d: scan_out[%0d] unknown after %0d cycles of zeros", chain, chain, WALK_AT);
      error_count++;
      return;
    end
    inverted = flush_value;

    for (int cycle = WALK_AT; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== flush_value) begin
        length = cycle - WALK_AT;
        break;
      end
    end
    if (length < 0) begin
      $display("ERROR chain %0d: the walking one never reached scan_out[%0d] (stuck at %b)", chain, chain, flush_value);
      error_count++;
      return;
    end

    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (stimulus[chain][cycle - length] ^ inverted)) begin
        mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = cycle;
        end
      end
    end

    $display("chain %2d  %s  expected %5d  measured %5d  %s", chain, ON_PCLK[chain] ? "pclk" : "clk ",
             EXPECTED_LENGTH[chain], length, inverted ? "inverted" : "true");
    if (mismatches != 0) begin
      $display("ERROR chain %0d: %0d of %0d bits differ from the pattern shifted by %0d, first at cycle %0d",
               chain, mismatches, CYCLES - length, length, first_mismatch);
      error_count++;
    end
    if (length != EXPECTED_LENGTH[chain]) begin
      $display("ERROR chain %0d: %0d flops measured, %0d stitched", chain, length, EXPECTED_LENGTH[chain]);
      error_count++;
    end
    if (inverted != EXPECTED_LENGTH[chain][0]) begin
      $display("ERROR chain %0d: %s, where %0d inverting flops give %s", chain,
               inverted ? "inverted" : "true", EXPECTED_LENGTH[chain],
               EXPECTED_LENGTH[chain][0] ? "inverted" : "true");
      error_count++;
    end
  endtask

  initial begin
    $display("scan shift: %0d chains, %0d cycles each", CHAINS, CYCLES);
    wait (&chain_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
