// Synchronizers that bring rst_n and presetn into both clock domains.
module reset_sync (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_rst_n,        // rst_n in clk
  output logic core_rst_pclk_n,   // rst_n in pclk
  output logic apb_rst_n,         // presetn in pclk
  output logic apb_rst_clk_n      // presetn in clk
);

  // CORE RESET
  sync_2ff u_core_clk (
    .clk(clk),
    .data_in(rst_n),
    .data_out(core_rst_n)
  );

  sync_2ff u_core_pclk (
    .clk(pclk),
    .data_in(rst_n),
    .data_out(core_rst_pclk_n)
  );

  // APB RESET
  sync_2ff u_apb_pclk (
    .clk(pclk),
    .data_in(presetn),
    .data_out(apb_rst_n)
  );

  sync_2ff u_apb_clk (
    .clk(clk),
    .data_in(presetn),
    .data_out(apb_rst_clk_n)
  );

endmodule
