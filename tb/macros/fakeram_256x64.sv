// Behavioural model of fakeram_256x64: a write replaces the word, a read returns the old word one cycle later.
module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic we_in,
  input  logic [64-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [64-1:0] memory [0:(1<<8)-1];

  // Read data is undefined in a cycle after the macro was not enabled, as on the macro itself
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
