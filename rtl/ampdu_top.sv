// Multi-link A-MPDU transmit engine: four link partitions and the units that they share.
module ampdu_top
  import ampdu_pkg::*;
(
  // CLOCKS, RESETS AND TEST, WEST EDGE
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic scan_en,
  input  logic test_mode,

  // APB, WEST EDGE
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  // QUEUE MANAGER, SOUTH EDGE
  input  logic qm_desc_valid,
  output logic qm_desc_ready,
  input  logic [127:0] qm_desc_data,

  // LINK 0, SOUTH EDGE
  output logic mpdu0_valid,
  input  logic mpdu0_ready,
  output logic [127:0] mpdu0_data,
  input  logic ba0_valid,
  output logic ba0_ready,
  input  logic ba0_last,
  input  logic [63:0] ba0_data,

  // LINK 1, SOUTH EDGE
  output logic mpdu1_valid,
  input  logic mpdu1_ready,
  output logic [127:0] mpdu1_data,
  input  logic ba1_valid,
  output logic ba1_ready,
  input  logic ba1_last,
  input  logic [63:0] ba1_data,

  // LINK 2, SOUTH EDGE
  output logic mpdu2_valid,
  input  logic mpdu2_ready,
  output logic [127:0] mpdu2_data,
  input  logic ba2_valid,
  output logic ba2_ready,
  input  logic ba2_last,
  input  logic [63:0] ba2_data,

  // LINK 3, SOUTH EDGE
  output logic mpdu3_valid,
  input  logic mpdu3_ready,
  output logic [127:0] mpdu3_data,
  input  logic ba3_valid,
  output logic ba3_ready,
  input  logic ba3_last,
  input  logic [63:0] ba3_data,

  // SCAN, NORTH EDGE
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
