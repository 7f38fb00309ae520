// Configuration channel of one link, with a background poll of its report drop count.
module core_link_cfg
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                  // low while the link is in reset

  // ACCESS FROM THE REGISTER BLOCK
  input  logic access_start,           // fields stay stable until access_done
  input  logic access_write,
  input  logic [7:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic drop_event,             // the report drop count has moved

  // LINK
  output logic cfg_valid,
  output logic cfg_write,
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic cfg_rvalid,
  input  logic [31:0] cfg_rdata
);

  logic rvalid_in;
  logic [31:0] rdata_in;
  logic access_pending;
  logic outstanding;
  logic outstanding_access;
  logic outstanding_drops;             // the open access reads the drop count
  logic answer;
  logic [15:0] drop_count;             // low half of the link's count

  // ANSWER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_in <= 1'b0;
      rdata_in <= '0;
    end else begin
      rvalid_in <= cfg_rvalid;
      rdata_in <= cfg_rdata;
    end
  end

  assign answer = rvalid_in && outstanding;

  // ISSUE
  // The link takes one access at a time, and the next one leaves in the cycle
  // that the answer arrives. When no register access waits, the drop count is
  // read again, so that a dropped report raises REPORT_DROP within a few
  // cycles without a pulse from the link.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      outstanding <= 1'b0;
      outstanding_access <= 1'b0;
      outstanding_drops <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_valid <= 1'b0;
      if (access_start) begin
        access_pending <= 1'b1;
      end
      if (!outstanding || answer) begin
        cfg_valid <= 1'b1;
        outstanding <= 1'b1;
        if (access_pending || access_start) begin
          access_pending <= 1'b0;
          outstanding_access <= 1'b1;
          outstanding_drops <= !access_write && access_addr == LINK_REG_REPORT_DROPS;
          cfg_write <= access_write;
          cfg_addr <= access_addr;
          cfg_wdata <= access_wdata;
        end else begin
          outstanding_access <= 1'b0;
          outstanding_drops <= 1'b1;
          cfg_write <= 1'b0;
          cfg_addr <= LINK_REG_REPORT_DROPS;
        end
      end
    end
  end

  assign access_done = answer && outstanding_access;
  assign access_rdata = rdata_in;

  // DROP COUNT CHANGES
  // Only the low 16 bits are compared. A poll takes a few cycles and a link
  // drops at most one report a cycle, so the count cannot move by a multiple
  // of 65,536 between two reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= 1'b0;
      if (answer && outstanding_drops && rdata_in[15:0] != drop_count) begin
        drop_count <= rdata_in[15:0];
        drop_event <= 1'b1;
      end
    end
  end

endmodule
