// Small register FIFO for channel buffers and skid storage in the link partition.
module link_fifo #(
  parameter int WIDTH = 8,
  parameter int PTR_W = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [PTR_W:0] count
);

  localparam int DEPTH = 1 << PTR_W;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

  // POINTERS AND FILL LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

  // STORAGE
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    link_gated_reg #(.WIDTH(WIDTH)) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(push && write_ptr == index),
      .d(push_data),
      .q(entries[index])
    );
  end

  assign head_valid = count != '0;
  assign head_data = entries[read_ptr];

endmodule
