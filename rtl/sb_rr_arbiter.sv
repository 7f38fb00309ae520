// Round-robin arbiter that starts after the requester granted last.
module sb_rr_arbiter #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] above_last;                // requesters after the last grant
  logic [N-1:0] masked;
  logic [N-1:0] pick;

  assign masked = request & above_last;
  assign pick = (masked != '0) ? (masked & (~masked + N'(1))) : (request & (~request + N'(1)));
  assign grant = enable ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (grant != '0) begin
      above_last <= ~((grant << 1) - N'(1));
    end
  end

endmodule
