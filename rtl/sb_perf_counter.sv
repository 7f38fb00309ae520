// Saturating 32-bit event counter with a clear.
module sb_perf_counter #(
  parameter int STEP_W = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic [STEP_W-1:0] step,
  output logic [31:0] value
);

  logic [32:0] sum;

  assign sum = {1'b0, value} + 33'(step);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      value <= '0;
    end else if (sum[32]) begin
      value <= '1;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule
