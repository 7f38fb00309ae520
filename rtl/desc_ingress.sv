// Descriptor input: port skid buffer, field checks and the number of each descriptor, asked in arrival order.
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

  // SESSION LOOKUPS
  output logic [SID_W-1:0] check_sid,
  input  logic [NUM_LINKS-1:0] check_mask,
  input  logic check_unnumbered,                // MPDUs of check_sid in links without a number

  // NUMBER REQUESTS
  output logic req_valid,
  output logic [SID_W-1:0] req_sid,
  output logic req_first,
  input  logic gnt_valid,
  input  logic gnt_ok,
  input  logic [SEQ_W-1:0] gnt_seq,
  input  logic gnt_discard,

  // HEAD DESCRIPTOR
  output logic desc_present,                    // the buffer holds a head, answered or not
  output logic desc_valid,                      // the head may be steered
  output logic desc_skip,                       // the head was discarded and leaves now
  output logic desc_numbered,
  output logic [SEQ_W-1:0] desc_seq,
  output logic [SID_W-1:0] desc_sid,
  output logic [LEN_W-1:0] desc_len,
  output logic [HANDLE_W-1:0] desc_handle,
  output logic [NUM_LINKS-1:0] desc_mask,
  output logic [SID_W-1:0] lookup_sid,          // session of the head after it leaves, or of a new head
  input  logic desc_take,

  // SESSION STATUS
  input  logic [SID_W-1:0] status_sid,
  output logic status_queued,                   // a descriptor of status_sid is in the port registers or the buffer

  output logic desc_drop
);

  localparam int DEPTH = INPUT_REQ_OUTSTANDING;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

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

  checked_t stored [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_waiting;              // asked, no answer yet
  logic [DEPTH-1:0] entry_numbered;
  logic [DEPTH-1:0] entry_discarded;
  logic [DEPTH-1:0][SEQ_W-1:0] entry_seq;
  logic [DEPTH-1:0] entry_behind;               // unnumbered, of the checked descriptor's session
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] second_pointer;
  logic [POINTER_W-1:0] answer_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] outstanding;
  logic full;
  logic mark_first;
  logic draining;
  logic write;
  logic ask;
  logic request;
  logic refusal;
  logic pop;
  desc_fields_t head;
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

  // NUMBER REQUEST
  // A descriptor asks for its number unless an earlier one of its session is still without a number,
  // in a link or in this buffer. Requests already on their way need no check, because a refusal makes
  // the allocator refuse every later request up to the one marked first.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_behind[entry] = entry_valid[entry] && !entry_waiting[entry] && !entry_numbered[entry]
                            && !entry_discarded[entry] && (stored[entry].fields.sid == main_fields.sid);
    end
  end

  assign ask = !check_unnumbered && !(|entry_behind);

  // After a refusal the input lets its outstanding requests come back before it marks the next one
  // first, so that every descriptor ahead of that request has its answer when the request is checked.
  // Full and draining come from flops alone, which keeps the check off the skid enables.
  assign full = (count == COUNT_W'(DEPTH));
  assign draining = mark_first && (outstanding != '0);
  assign main_take = main_valid & ~full & ~draining;
  assign write = main_take & pass;
  assign request = write & ask;
  assign refusal = gnt_valid && !gnt_ok && !gnt_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      mark_first <= 1'b0;
      outstanding <= '0;
    end else begin
      req_valid <= request;
      if (refusal) begin
        mark_first <= 1'b1;
      end else if (request) begin
        mark_first <= 1'b0;
      end
      outstanding <= outstanding + COUNT_W'(request) - COUNT_W'(gnt_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      req_sid <= main_fields.sid;
      req_first <= mark_first;
    end
  end

  // ANSWERS
  // Answers come in request order, so each one belongs to the oldest entry still waiting.
  always_comb begin
    answer_pointer = read_pointer;
    for (int step = DEPTH - 1; step >= 0; step--) begin
      if (entry_waiting[read_pointer + POINTER_W'(step)]) begin
        answer_pointer = read_pointer + POINTER_W'(step);
      end
    end
  end

  // DESCRIPTOR BUFFER
  assign head = stored[read_pointer].fields;
  assign second_pointer = read_pointer + 1'b1;
  assign desc_present = entry_valid[read_pointer];
  assign desc_valid = desc_present && !entry_waiting[read_pointer] && !entry_discarded[read_pointer];
  assign desc_skip = desc_present && entry_discarded[read_pointer];
  assign pop = desc_take | desc_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_waiting <= '0;
      entry_numbered <= '0;
      entry_discarded <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      drop_q <= 1'b0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (write && write_pointer == POINTER_W'(entry)) begin
          entry_valid[entry] <= 1'b1;
          entry_waiting[entry] <= ask;
          entry_numbered[entry] <= 1'b0;
          entry_discarded[entry] <= 1'b0;
        end else begin
          if (pop && read_pointer == POINTER_W'(entry)) begin
            entry_valid[entry] <= 1'b0;
          end
          if (gnt_valid && answer_pointer == POINTER_W'(entry)) begin
            entry_waiting[entry] <= 1'b0;
            entry_numbered[entry] <= gnt_ok;
            entry_discarded[entry] <= gnt_discard;
          end
        end
      end
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(write) - COUNT_W'(pop);
      drop_q <= main_take & ~pass;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (gnt_valid && gnt_ok && answer_pointer == POINTER_W'(entry)) begin
        entry_seq[entry] <= gnt_seq;
      end
    end
  end

  // The head's mask has a copy of its own, because the steering loop cannot wait for the read select.
  always_ff @(posedge clk) begin
    if ((count == '0) || (pop && count == COUNT_W'(1))) begin
      head_mask <= check_mask;
    end else if (pop) begin
      head_mask <= stored[second_pointer].mask;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_stored
    logic entry_clk;
    checked_t entry_value;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == POINTER_W'(entry)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value.fields <= main_fields;
      entry_value.mask <= check_mask;
    end

    assign stored[entry] = entry_value;
  end

  assign desc_numbered = entry_numbered[read_pointer];
  assign desc_seq = entry_seq[read_pointer];
  assign desc_sid = head.sid;
  assign desc_len = head.len;
  assign desc_handle = head.handle;
  assign desc_mask = head_mask;
  assign lookup_sid = (count > COUNT_W'(1)) ? stored[second_pointer].fields.sid : main_fields.sid;

  // SESSION STATUS
  // The port registers count too, because a descriptor there is checked only when it enters the buffer.
  always_comb begin
    status_queued = (main_valid && main_fields.sid == status_sid) || (skid_valid && skid_fields.sid == status_sid);
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry] && stored[entry].fields.sid == status_sid) begin
        status_queued = 1'b1;
      end
    end
  end

  assign desc_drop = drop_q;

`ifndef SYNTHESIS
  // Checked only once a reset has been seen, since the flops start from any state
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Every answer belongs to a request still outstanding
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && gnt_valid) begin
      assert (outstanding != '0 && entry_waiting[answer_pointer])
        else $error("number answer with no request outstanding at the descriptor input");
    end
  end
`endif

endmodule
