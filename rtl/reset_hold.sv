// Core reset copies for each block, and the hold that lasts until the sweep has ended.
module reset_hold
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,                   // rst_n in clk
  input  logic sweeping,
  output logic sb_rst_n,
  output logic dispatch_rst_n,
  output logic regs_rst_n,
  output logic [NUM_LINKS-1:0] link_rst_n,   // low in reset and while sweeping
  output logic dispatch_hold,
  output logic core_busy                     // STATUS.CORE_RESET source
);

  logic hold_rst_n;
  logic sweep_seen;
  logic hold_next;

  // BLOCK RESETS
  always_ff @(posedge clk) begin
    sb_rst_n <= core_rst_n;
    dispatch_rst_n <= core_rst_n;
    regs_rst_n <= core_rst_n;
    hold_rst_n <= core_rst_n;
  end

  // HOLD UNTIL THE SWEEP ENDS
  // The hold ends only after sweeping has been seen high and then low, so a
  // sweep that starts some cycles after the reset leaves no gap in it.
  assign hold_next = sweeping | ~sweep_seen;

  // Each destination gets its own copy so that it can be placed by that block.
  always_ff @(posedge clk) begin
    if (!hold_rst_n) begin
      sweep_seen <= 1'b0;
      core_busy <= 1'b1;
      dispatch_hold <= 1'b1;
      link_rst_n <= '0;
    end else begin
      sweep_seen <= sweep_seen | sweeping;
      core_busy <= hold_next;
      dispatch_hold <= hold_next;
      link_rst_n <= {NUM_LINKS{~hold_next}};
    end
  end

endmodule
