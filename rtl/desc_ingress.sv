// Descriptor input: port skid buffer and field checks.
module desc_ingress import ampdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic hold,

  // QUEUE MANAGER PORT
  input  logic qm_desc_valid,
  output logic qm_desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] qm_desc_data,       // reserved bits are ignored
  // verilator lint_on UNUSEDSIGNAL

  // SESSION MASK LOOKUP
  output logic [SID_W-1:0] check_sid,
  input  logic [NUM_LINKS-1:0] check_mask,

  // CHECKED DESCRIPTOR
  output logic desc_valid,
  output logic [SID_W-1:0] desc_sid,
  output logic [LEN_W-1:0] desc_len,
  output logic [HANDLE_W-1:0] desc_handle,
  output logic [NUM_LINKS-1:0] desc_mask,
  output logic [SID_W-1:0] lookup_sid,          // session of the next head
  output logic desc_second,                     // the buffer holds a second descriptor
  input  logic desc_take,

  output logic desc_drop
);

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [LEN_W-1:0] len;
    logic [SID_W-1:0] sid;
  } desc_fields_t;

  typedef struct packed {
    desc_fields_t fields;
    logic [NUM_LINKS-1:0] mask;
  } checked_t;

  desc_fields_t port_fields;
  desc_fields_t main_fields;
  desc_fields_t skid_fields;
  logic main_valid;
  logic skid_valid;
  logic main_clk;
  logic skid_clk;
  logic ready_q;
  logic accept;
  logic main_take;
  logic main_load;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;
  logic length_ok;
  logic session_ok;
  logic pass;
  logic drop_q;
  checked_t checked [2];
  desc_fields_t checked_head;
  logic checked_write;
  logic checked_write_pointer;
  logic checked_read_pointer;
  logic [1:0] checked_count;
  logic checked_full;
  logic [NUM_LINKS-1:0] head_mask;

  // PORT FIELDS
  assign port_fields.sid = qm_desc_data[QM_SID_LSB +: SID_W];
  assign port_fields.len = qm_desc_data[QM_LEN_LSB +: LEN_W];
  assign port_fields.handle = qm_desc_data[QM_HANDLE_LSB +: HANDLE_W];

  // SKID BUFFER
  // Wide registers here and in the rest of the unit are clocked through gates in place of load selects.
  // The AND with hold keeps ready low from the first cycle of a sweep, one cycle before the flop can follow.
  assign qm_desc_ready = ready_q & ~hold;
  assign accept = qm_desc_valid & qm_desc_ready;

  always_comb begin
    main_load = 1'b0;
    skid_load = 1'b0;
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (!main_valid || main_take) begin
      main_load = skid_valid | accept;
      main_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_load = 1'b1;
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next & ~hold;
    end
  end

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(test_enable),
    .gated_clk(main_clk)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_fields <= skid_valid ? skid_fields : port_fields;
  end

  always_ff @(posedge skid_clk) begin
    skid_fields <= port_fields;
  end

  // FIELD CHECKS
  assign check_sid = main_fields.sid;
  assign session_ok = |check_mask;
  assign length_ok = (main_fields.len != '0) && (main_fields.len <= LEN_W'(MAX_MPDU_BYTES));
  assign pass = session_ok & length_ok;

  // CHECKED BUFFER
  // Two entries with a registered full flag keep the steering decision off every data enable, and a
  // failing descriptor also waits for room so that the check stays off the skid enables.
  assign main_take = main_valid & ~checked_full;
  assign checked_write = main_take & pass;
  assign checked_head = checked[checked_read_pointer].fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_write_pointer <= 1'b0;
      checked_read_pointer <= 1'b0;
      checked_count <= '0;
      drop_q <= 1'b0;
    end else begin
      if (checked_write) begin
        checked_write_pointer <= ~checked_write_pointer;
      end
      if (desc_take) begin
        checked_read_pointer <= ~checked_read_pointer;
      end
      checked_count <= checked_count + 2'(checked_write) - 2'(desc_take);
      drop_q <= main_take & ~pass;
    end
  end

  // The head's mask has a copy of its own, because the steering loop cannot wait for the read select.
  always_ff @(posedge clk) begin
    if ((checked_count == 2'd0) || (desc_take && checked_count == 2'd1)) begin
      head_mask <= check_mask;
    end else if (desc_take) begin
      head_mask <= checked[~checked_read_pointer].mask;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_checked
    logic entry_clk;
    checked_t entry_value;

    clock_gate u_gate (
      .clk(clk),
      .enable(checked_write && checked_write_pointer == 1'(entry)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value.fields <= main_fields;
      entry_value.mask <= check_mask;
    end

    assign checked[entry] = entry_value;
  end

  assign checked_full = checked_count[1];
  assign desc_valid = (checked_count != '0);
  assign desc_sid = checked_head.sid;
  assign desc_len = checked_head.len;
  assign desc_handle = checked_head.handle;
  assign desc_mask = head_mask;
  assign desc_second = checked_full;
  assign lookup_sid = checked_full ? checked[~checked_read_pointer].fields.sid : main_fields.sid;

  assign desc_drop = drop_q;

endmodule
