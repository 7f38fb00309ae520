// Event counter that stops at its maximum.
module core_sat_counter #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic increment,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (increment && !(&count)) begin
      count <= count + 1'b1;
    end
  end

endmodule
