// Marks the first beat of each block-ack report accepted on the links' ba ports.
module top_report_start
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_LINKS-1:0] ba_valid,
  input  logic [NUM_LINKS-1:0] ba_ready,
  input  logic [NUM_LINKS-1:0] ba_last,
  output logic [NUM_LINKS-1:0] report_start       // one cycle after that beat
);

  logic [NUM_LINKS-1:0] first_beat;
  logic [NUM_LINKS-1:0] accepted;

  assign accepted = ba_valid & ba_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= '1;
      report_start <= '0;
    end else begin
      report_start <= accepted & first_beat;
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (accepted[k]) begin
          first_beat[k] <= ba_last[k];
        end
      end
    end
  end

endmodule
