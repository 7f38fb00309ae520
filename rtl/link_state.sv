// Per-session link state of this link in one SRAM row each, reached over the configuration port.
module link_state
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // CONFIGURATION ACCESS, CAPTURED AT THE PORT
  input  logic cfg_in_valid,
  input  logic cfg_in_write,
  input  logic [7:0] cfg_in_addr,
  input  logic [31:0] cfg_in_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // REPORT DROPS
  input  logic report_drop,

  // BUILDER READ
  input  logic state_request,
  input  logic [SID_W-1:0] state_sid,
  output logic state_grant,
  output logic [30:0] state_data
);

  // SRAM ACCESS
  // A configuration access goes first, and the builder's once-per-A-MPDU read waits one cycle for it.
  logic cfg_row;
  logic enable;
  logic [63:0] read_data;

  assign cfg_row = cfg_in_valid && !cfg_in_addr[7];
  assign state_grant = state_request && !cfg_row;
  assign enable = cfg_row || state_request;

  sram_128x64 u_sram (
    .clk(clk),
    .enable(enable),
    .write(cfg_row && cfg_in_write),
    .address(cfg_row ? cfg_in_addr[6:0] : state_sid),
    .write_data({33'b0, cfg_in_wdata[30:0]}),
    .read_data(read_data)
  );

  assign state_data = read_data[30:0];

  // REPORT DROP COUNT
  logic [31:0] drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (report_drop && drop_count != '1) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // ANSWER
  logic access_valid;
  logic access_write;
  logic access_register;
  logic access_drops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      access_valid <= cfg_in_valid;
      cfg_rvalid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_valid) begin
      access_write <= cfg_in_write;
      access_register <= cfg_in_addr[7];
      access_drops <= cfg_in_addr == LINK_REG_REPORT_DROPS;
    end
    if (access_valid) begin
      if (access_write) begin
        cfg_rdata <= '0;
      end else if (access_register) begin
        cfg_rdata <= access_drops ? drop_count : '0;
      end else begin
        cfg_rdata <= {1'b0, read_data[30:0]};
      end
    end
  end

  logic unused_read;
  assign unused_read = ^{cfg_in_wdata[31], read_data[63:31]};

endmodule
