// Four-entry receive buffer of one link's rty channel.
module retry_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // LINK
  input  logic rty_valid,
  input  logic [63:0] rty_data,
  input  logic rty_over,
  output logic rty_credit,

  // INTAKE
  input  logic pop,
  output logic not_empty,
  output logic [2:0] count,
  output logic [63:0] head_data,
  output logic head_over
);

  localparam int ENTRIES = 4;

  logic [63:0] data_q [ENTRIES];
  logic over_q [ENTRIES];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic credit_q;

  // POINTERS
  // The sender holds one credit for each free entry, so a write never finds the buffer full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit_q <= 1'b0;
    end else begin
      if (rty_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(rty_valid) - 3'(pop);
      credit_q <= pop;
    end
  end

  // STORAGE
  // Each entry has a clock gate of its own in place of 65 load selects, and only the written entry clocks.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic [63:0] entry_data;
    logic entry_over;

    clock_gate u_gate (
      .clk(clk),
      .enable(rty_valid && write_pointer == 2'(entry)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= rty_data;
      entry_over <= rty_over;
    end

    assign data_q[entry] = entry_data;
    assign over_q[entry] = entry_over;
  end

  assign not_empty = (count != '0);
  assign head_data = data_q[read_pointer];
  assign head_over = over_q[read_pointer];
  assign rty_credit = credit_q;

endmodule
