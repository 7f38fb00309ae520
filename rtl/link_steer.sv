// Session link masks and the choice of link for each new descriptor.
module link_steer import ampdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic hold,

  // MASK WRITE
  input  logic mask_write,
  input  logic [SID_W-1:0] mask_sid,
  input  logic [NUM_LINKS-1:0] mask_value,

  // MASK LOOKUPS
  input  logic [SID_W-1:0] check_sid,
  output logic [NUM_LINKS-1:0] check_mask,
  input  logic [SID_W-1:0] intake_sid,
  output logic [NUM_LINKS-1:0] intake_mask,

  // LINK STATE
  input  logic [NUM_LINKS-1:0][FREE_W-1:0] free_slots,
  input  logic [NUM_LINKS-1:0] slot_add,        // retry entry committed to the link
  input  logic [NUM_LINKS-1:0] slot_done,       // committed entry now counted in free_slots

  // DESCRIPTOR
  input  logic desc_valid,
  input  logic [NUM_LINKS-1:0] desc_mask,
  output logic desc_take,
  input  logic [NUM_LINKS-1:0] new_room,
  output logic [NUM_LINKS-1:0] new_push
);

  localparam int FLIGHT_W = 6;
  localparam int FREE_EXT_W = FREE_W + 1;

  logic [NUM_SESSIONS-1:0][NUM_LINKS-1:0] masks;
  logic mask_clk;
  logic mask_clk_enable;
  logic [NUM_LINKS-1:0][FREE_W-1:0] free_q;
  logic [NUM_LINKS-1:0][FLIGHT_W-1:0] flight_q;
  logic [NUM_LINKS-1:0][FREE_EXT_W-1:0] headroom_q;   // free_q less the entries in flight, signed
  logic [NUM_LINKS-1:0] qualifies;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] beats;
  logic [NUM_LINKS-1:0] winner;
  logic fire;

  // MASK FLOPS
  // The gate also opens during reset, because every mask clears synchronously.
  assign mask_clk_enable = mask_write | ~rst_n;

  clock_gate u_mask_gate (
    .clk(clk),
    .enable(mask_clk_enable),
    .test_enable(test_enable),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      masks <= '0;
    end else if (mask_write) begin
      masks[mask_sid] <= mask_value;
    end
  end

  // MASK LOOKUPS
  // A write in the same cycle is forwarded, so that a command takes effect ahead of traffic.
  assign check_mask = (mask_write && mask_sid == check_sid) ? mask_value : masks[check_sid];
  assign intake_mask = (mask_write && mask_sid == intake_sid) ? mask_value : masks[intake_sid];

  // LINK CHOICE
  // headroom_q already counts every entry pushed up to the last cycle, so no correction is needed here.
  always_comb begin
    for (int link = 0; link < NUM_LINKS; link++) begin
      qualifies[link] = desc_mask[link] & ~headroom_q[link][FREE_W] &
                        (headroom_q[link][FREE_W-1:0] > FREE_W'(ADMIT_FREE_SLOTS));
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int other = 0; other < NUM_LINKS; other++) begin
        if (other == link) begin
          beats[link][other] = 1'b1;
        end else if (other > link) begin
          beats[link][other] = ~qualifies[other] |
                               (headroom_q[link][FREE_W-1:0] >= headroom_q[other][FREE_W-1:0]);
        end else begin
          beats[link][other] = ~qualifies[other] |
                               (headroom_q[link][FREE_W-1:0] > headroom_q[other][FREE_W-1:0]);
        end
      end
      winner[link] = qualifies[link] & (&beats[link]);
    end
  end

  // The descriptor waits for its link when that link's channel is busy, rather than moving to another.
  assign fire = desc_valid & ~hold & (|(winner & new_room));
  assign desc_take = fire;
  assign new_push = fire ? winner : '0;

  // ENTRIES IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      flight_q <= '0;
      headroom_q <= '0;
    end else begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        logic [FLIGHT_W-1:0] base;
        logic [FREE_EXT_W-1:0] headroom;
        logic [FREE_EXT_W-1:0] headroom_less_one;
        base = flight_q[link] + FLIGHT_W'(slot_add[link]) - FLIGHT_W'(slot_done[link]);
        headroom = {1'b0, free_q[link]} - FREE_EXT_W'(base);
        headroom_less_one = {1'b0, free_q[link]} + ~FREE_EXT_W'(base);
        free_q[link] <= free_slots[link];
        flight_q[link] <= base + FLIGHT_W'(new_push[link]);
        headroom_q[link] <= new_push[link] ? headroom_less_one : headroom;
      end
    end
  end

endmodule
