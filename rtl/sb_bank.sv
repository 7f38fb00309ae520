// One scoreboard bank: a 256x128 SRAM behind a merge pipeline that reads and writes in alternate cycles.
module sb_bank import ampdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // SWEEP AFTER RESET
  input  logic sweep,
  input  logic [7:0] sweep_row,

  // OPERATION FROM THE CROSSBAR, ACCEPTED EVERY SECOND CYCLE
  input  logic op_valid,
  input  logic [1:0] op_code,
  input  logic [7:0] op_row,                // {sid, n[9]}
  input  logic [ROW_BITS-1:0] op_mask,      // MERGE only
  input  logic [6:0] op_bit,                // SET bit or WALK start

  // WALK RESULT
  output logic walk_valid,
  output logic [7:0] walk_count,
  output logic walk_end
);

  localparam int GROUPS = ROW_BITS / 8;

  // Sklansky prefix AND, so bit i is the AND of bits 0 to i
  function automatic logic [ROW_BITS-1:0] prefix_and(input logic [ROW_BITS-1:0] bits);
    logic [ROW_BITS-1:0] result;
    result = bits;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < ROW_BITS; i++) begin
        if (((i >> level) & 1) == 1) begin
          result[i] = result[i] & result[((i >> level) << level) - 1];
        end
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] first_zero_8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd7;
    for (int i = 7; i >= 0; i--) begin
      if (!bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // STAGE 1, READ
  logic s1_valid;
  logic [1:0] s1_code;
  logic [7:0] s1_row;
  logic [6:0] s1_bit;
  logic [ROW_BITS-1:0] s1_mask;
  logic clk_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
    if (op_valid) begin
      s1_code <= op_code;
      s1_row <= op_row;
      s1_bit <= op_bit;
    end
  end

  clock_gate u_gate_s1 (
    .clk(clk),
    .enable(op_valid && (op_code == SB_MERGE)),
    .test_enable(test_enable),
    .gated_clk(clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    s1_mask <= op_mask;
  end

  // STAGE 2, READ DATA ARRIVES
  logic s2_valid;
  logic [1:0] s2_code;
  logic [7:0] s2_row;
  logic [6:0] s2_bit;
  logic [ROW_BITS-1:0] s2_mask;
  logic [ROW_BITS-1:0] s1_mask_full;
  logic clk_s2;

  // SET becomes a one-bit merge, and WALK carries the bits below its start as its mask
  always_comb begin
    s1_mask_full = s1_mask;
    if (s1_code == SB_SET) begin
      s1_mask_full = ROW_BITS'(1) << s1_bit;
    end else if (s1_code == SB_WALK) begin
      s1_mask_full = (ROW_BITS'(1) << s1_bit) - ROW_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    if (s1_valid) begin
      s2_code <= s1_code;
      s2_row <= s1_row;
      s2_bit <= s1_bit;
    end
  end

  clock_gate u_gate_s2 (.clk(clk), .enable(s1_valid), .test_enable(test_enable), .gated_clk(clk_s2));

  always_ff @(posedge clk_s2) begin
    s2_mask <= s1_mask_full;
  end

  // STAGE 3, CAPTURE AND MERGE
  logic s3_valid;
  logic [1:0] s3_code;
  logic [7:0] s3_row;
  logic [6:0] s3_bit;
  logic s3_forward;
  logic [ROW_BITS-1:0] captured;
  logic [ROW_BITS-1:0] read_data;
  logic clk_capture;

  // Write-data flop and its row
  logic write_full;
  logic [7:0] write_row;
  logic [ROW_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    if (s2_valid) begin
      s3_code <= s2_code;
      s3_row <= s2_row;
      s3_bit <= s2_bit;
      s3_forward <= write_full && (write_row == s2_row);
    end
  end

  clock_gate u_gate_capture (.clk(clk), .enable(s2_valid), .test_enable(test_enable), .gated_clk(clk_capture));

  always_ff @(posedge clk_capture) begin
    captured <= read_data;
  end

  // Merge
  logic [ROW_BITS-1:0] row_in;
  logic [ROW_BITS-1:0] walk_bits;
  logic [ROW_BITS-1:0] walk_run;
  logic [ROW_BITS-1:0] merged;

  assign row_in = s3_forward ? write_data : captured;
  assign walk_bits = row_in | s2_mask;
  assign walk_run = prefix_and(walk_bits);

  always_comb begin
    unique case (s3_code)
      SB_WALK:  merged = row_in & ~(walk_run & ~s2_mask);
      SB_CLEAR: merged = '0;
      default:  merged = row_in | s2_mask;
    endcase
  end

  // STAGE 4, WRITE
  logic s4_valid;
  logic s4_walk;
  logic [6:0] s4_bit;
  logic [GROUPS-1:0] group_full;
  logic [GROUPS-1:0][2:0] group_zero;
  logic clk_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_walk <= 1'b0;
      write_full <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_walk <= s3_valid && (s3_code == SB_WALK);
      if (s3_valid) begin
        write_full <= 1'b1;
      end
    end
    if (s3_valid) begin
      write_row <= s3_row;
    end
    if (s3_valid && (s3_code == SB_WALK)) begin
      s4_bit <= s3_bit;
      for (int g = 0; g < GROUPS; g++) begin
        group_full[g] <= &walk_bits[8*g +: 8];
        group_zero[g] <= first_zero_8(walk_bits[8*g +: 8]);
      end
    end
  end

  clock_gate u_gate_write (.clk(clk), .enable(s3_valid), .test_enable(test_enable), .gated_clk(clk_write));

  always_ff @(posedge clk_write) begin
    write_data <= merged;
  end

  // Walk count from the first clear bit at or above the start
  logic [7:0] first_zero;

  always_comb begin
    first_zero = 8'(ROW_BITS);
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (!group_full[g]) begin
        first_zero = {1'b0, 4'(g), group_zero[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= s4_walk;
    end
    if (s4_walk) begin
      walk_count <= first_zero - {1'b0, s4_bit};
      walk_end <= &group_full;
    end
  end

  // SRAM
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [ROW_BITS-1:0] sram_write_data;

  always_comb begin
    sram_enable = s1_valid || s4_valid || sweep;
    sram_write = s4_valid || sweep;
    sram_address = s1_row;
    sram_write_data = write_data;
    if (sweep) begin
      sram_address = sweep_row;
      sram_write_data = '0;
    end else if (s4_valid) begin
      sram_address = write_row;
    end
  end

  sram_256x128 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(read_data)
  );

endmodule
