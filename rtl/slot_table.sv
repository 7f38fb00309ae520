// In-flight slots of the link: entries in two SRAMs, slot states, per-session queues and the retry channel.
module slot_table
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ASSIGN CHANNEL, CAPTURED AT THE PORT
  input  logic asg_in_valid,
  input  logic [1:0] asg_in_kind,
  input  logic [63:0] asg_in_data,
  output logic asg_credit,
  output logic [FREE_W-1:0] free_slots,

  // END OF A PULL ANSWER
  output logic end_valid,
  output logic [SID_W-1:0] end_sid,
  output logic [6:0] end_count,
  input  logic end_ready,

  // SESSION QUEUES, BUILDER SIDE
  output logic [NUM_SESSIONS-1:0] queue_nonempty,
  input  logic list_read,
  input  logic list_write,
  input  logic [SID_W-1:0] list_sid,
  input  logic [SLOT_W-1:0] list_new_head,
  input  logic list_new_nonempty,
  output logic [SLOT_W-1:0] list_head,
  output logic [SLOT_W-1:0] list_tail,
  output logic tail_update,
  output logic [SID_W-1:0] tail_update_sid,
  output logic [SLOT_W-1:0] tail_update_slot,
  input  logic [SLOT_W-1:0] next_slot_addr,
  output logic [SLOT_W-1:0] next_slot,

  // ENTRY MEMORY, BUILDER SIDE
  input  logic mem_valid,
  input  logic mem_write,
  input  logic [SLOT_W-1:0] mem_slot,
  input  logic [63:0] mem_write_data,
  output logic [63:0] mem_read_data,

  // STATE CHANGES
  input  logic sent_valid,
  input  logic [SLOT_W-1:0] sent_slot,
  input  logic discard_valid,                    // a queued entry of a disabled session, freed unsent
  input  logic [SLOT_W-1:0] discard_slot,
  input  logic retire_valid,
  input  logic [SLOT_W-1:0] retire_slot,
  input  logic retire_acked,

  // OVERSIZED ENTRIES RETURNED BY THE BUILDER
  input  logic over_valid,
  input  logic [SLOT_W-1:0] over_slot,
  input  logic [63:0] over_entry,
  output logic over_ready,
  input  logic [1:0] over_reserved,               // over-limit entries in the builder, each owed a credit
  output logic over_room,                         // a credit is free for one more of them

  // RETRY CHANNEL
  output logic rty_valid,
  output logic [63:0] rty_data,
  output logic rty_over,
  input  logic rty_credit_in
);

  // Codes chosen so that each finder tests two bits
  localparam logic [2:0] SLOT_FREE = 3'b100;
  localparam logic [2:0] SLOT_QUEUED = 3'b000;
  localparam logic [2:0] SLOT_INFLIGHT = 3'b001;
  localparam logic [2:0] SLOT_RETRY = 3'b010;
  localparam logic [2:0] SLOT_OFFERED = 3'b011;
  localparam logic [2:0] SLOT_HELD = 3'b101;      // freed while its A-MPDU was open

  // ASSIGN BUFFER
  logic asg_head_valid;
  logic [65:0] asg_head;
  logic [2:0] asg_count;
  logic asg_take;
  logic [1:0] asg_kind;
  slot_entry_t asg_entry;
  logic asg_is_end;
  logic asg_is_entry;
  logic asg_is_retry;

  link_fifo #(.WIDTH(66), .PTR_W(2)) u_assign_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(asg_in_valid),
    .push_data({asg_in_kind, asg_in_data}),
    .pop(asg_take),
    .head_valid(asg_head_valid),
    .head_data(asg_head),
    .count(asg_count)
  );

  assign asg_kind = asg_head[65:64];
  assign asg_entry = asg_head[63:0];
  assign asg_is_end = asg_head_valid && asg_kind == ASG_END;
  assign asg_is_entry = asg_head_valid && (asg_kind == ASG_NEW || asg_kind == ASG_RETRY);
  assign asg_is_retry = asg_kind == ASG_RETRY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asg_credit <= 1'b0;
    end else begin
      asg_credit <= asg_take;
    end
  end

  // SLOT STATES
  logic [SLOTS-1:0][2:0] slot_state;
  logic alloc_go;
  logic [SLOT_W-1:0] alloc_slot;
  logic port_b_valid;
  logic [SLOT_W-1:0] port_b_slot;
  logic [2:0] port_b_value;
  logic port_c_valid;
  logic [SLOT_W-1:0] port_c_slot;
  logic [2:0] port_c_value;
  logic over_take;
  logic credit_free;
  logic pick_go;
  logic [SLOT_W-1:0] offered_head;
  logic offered_head_over;                        // returned over the link's limit by the builder
  logic free_slot_valid;
  logic [SLOT_W-1:0] free_slot;
  logic pick_valid;
  logic [SLOT_W-1:0] pick_slot;
  logic amp_open;

  always_comb begin
    port_b_valid = 1'b1;
    port_b_slot = sent_slot;
    port_b_value = SLOT_INFLIGHT;
    if (over_take) begin
      port_b_slot = over_slot;
      port_b_value = SLOT_OFFERED;
    end else if (discard_valid) begin
      port_b_slot = discard_slot;
      port_b_value = SLOT_HELD;
    end else if (retire_valid) begin
      port_b_slot = retire_slot;
      port_b_value = retire_acked ? SLOT_FREE : SLOT_RETRY;
    end else if (!sent_valid) begin
      port_b_valid = 1'b0;
    end
  end

  // The second port serves the retry channel and allocation. A returned credit frees the oldest offered slot
  // first, allocation waits for that cycle, and a retry pick waits for both.
  always_comb begin
    port_c_valid = credit_free || alloc_go || pick_go;
    port_c_slot = pick_slot;
    port_c_value = SLOT_OFFERED;
    if (credit_free) begin
      port_c_slot = offered_head;
      port_c_value = (amp_open && offered_head_over) ? SLOT_HELD : SLOT_FREE;
    end else if (alloc_go) begin
      port_c_slot = alloc_slot;
      port_c_value = SLOT_QUEUED;
    end
  end

  logic [SLOTS-1:0] port_b_hit;
  logic [SLOTS-1:0] port_c_hit;

  always_comb begin
    port_b_hit = '0;
    port_c_hit = '0;
    port_b_hit[port_b_slot] = port_b_valid;
    port_c_hit[port_c_slot] = port_c_valid;
  end

  // HELD SLOTS
  // A slot that the open A-MPDU consumed and freed (discarded, or over the limit and taken from rty) is
  // HELD, and the free finder skips HELD slots until the close has written the session's new head. The close
  // reads that head from the last consumed slot's next pointer, which a new owner of the slot would overwrite.
  // Between A-MPDUs a HELD slot counts as free. It is never rewritten to FREE, so one left from an earlier
  // A-MPDU is also skipped while a later one is open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amp_open <= 1'b0;
    end else begin
      if (list_write) begin
        amp_open <= 1'b0;
      end else if (sent_valid || over_take || discard_valid) begin
        amp_open <= 1'b1;
      end
    end
  end

  // Each slot's state has its own clock gate. The gated flops take reset from a register, one cycle late, so
  // that they sample it like every other register. No slot is touched in the cycle after reset ends.
  logic clearing;

  always_ff @(posedge clk) begin
    clearing <= !rst_n;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_state
    logic gated_clk;
    logic [2:0] state;

    clock_gate u_gate (
      .clk(clk),
      .enable(port_b_hit[slot] || port_c_hit[slot] || clearing),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (clearing) begin
        state <= SLOT_FREE;
      end else if (port_b_hit[slot]) begin
        state <= port_b_value;
      end else begin
        state <= port_c_value;
      end
    end

    assign slot_state[slot] = state;
  end

  // FREE AND RETRY FINDERS
  // Each finder registers its answer and leaves out the slot it offers now, taken or not, so a slot is never handed out
  // twice and the search does not wait for this cycle's decisions.
  logic [SLOTS-1:0] free_request;
  logic [SLOTS-1:0] retry_request;
  logic free_found;
  logic [SLOT_W-1:0] free_index;
  logic retry_found;
  logic [SLOT_W-1:0] retry_index;
  logic [SLOTS-1:0] free_offered;
  logic [SLOTS-1:0] pick_offered;

  always_comb begin
    free_offered = '0;
    pick_offered = '0;
    free_offered[free_slot] = free_slot_valid;
    pick_offered[pick_slot] = pick_valid;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_request[slot] = slot_state[slot][2] && !(slot_state[slot][0] && amp_open) && !free_offered[slot];
      retry_request[slot] = slot_state[slot][1] && !slot_state[slot][0] && !pick_offered[slot];
    end
  end

  link_find_first #(.INDEX_W(SLOT_W)) u_free_finder (
    .request(free_request),
    .found(free_found),
    .index(free_index)
  );

  link_find_first #(.INDEX_W(SLOT_W)) u_retry_finder (
    .request(retry_request),
    .found(retry_found),
    .index(retry_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      free_slot_valid <= free_found;
      pick_valid <= retry_found;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= free_index;
    pick_slot <= retry_index;
  end

  // FREE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= FREE_W'(SLOTS);
    end else begin
      free_slots <= free_slots - FREE_W'(alloc_go) + FREE_W'(retire_valid && retire_acked) + FREE_W'(credit_free)
                    + FREE_W'(discard_valid);
    end
  end

  // SESSION QUEUES
  // Each session keeps a linked list of its queued slots. The builder owns the list port while it reads or writes a head.
  logic list_busy;
  logic [SID_W-1:0] table_sid;
  logic [SLOT_W-1:0] table_head;
  logic [SLOT_W-1:0] table_tail;
  logic table_nonempty;
  logic table_write;
  logic [SLOT_W-1:0] table_head_next;
  logic [SLOT_W-1:0] table_tail_next;
  logic table_nonempty_next;
  logic [SLOT_W-1:0] head_view [NUM_SESSIONS];
  logic [SLOT_W-1:0] tail_view [NUM_SESSIONS];
  logic next_write;
  logic [SLOT_W-1:0] next_write_slot;
  logic [SLOT_W-1:0] next_write_value;
  logic [SLOT_W-1:0] next_view [SLOTS];
  logic chain_valid;
  logic [SLOT_W-1:0] chain_head;
  logic [SLOT_W-1:0] chain_tail;
  logic end_go;

  assign list_busy = list_read || list_write;
  assign table_sid = list_busy ? list_sid : (asg_is_end ? asg_entry[SID_W-1:0] : asg_entry.sid);
  assign table_head = head_view[table_sid];
  assign table_tail = tail_view[table_sid];
  assign table_nonempty = queue_nonempty[table_sid];
  assign list_head = table_head;
  assign list_tail = table_tail;

  // Entries need a free slot and the bank of that slot, and END needs the builder waiting for it.
  assign alloc_slot = free_slot;
  assign alloc_go = asg_is_entry && free_slot_valid && !list_busy && !credit_free
                    && !(mem_valid && mem_slot[0] == free_slot[0]);
  assign end_valid = asg_is_end && !list_busy;
  assign end_go = end_valid && end_ready;
  assign end_sid = asg_entry[SID_W-1:0];
  assign end_count = asg_entry[SID_W +: 7];
  assign asg_take = alloc_go || end_go || (asg_head_valid && asg_kind == 2'd3);

  always_comb begin
    table_write = 1'b0;
    table_head_next = table_head;
    table_tail_next = table_tail;
    table_nonempty_next = table_nonempty;
    next_write = 1'b0;
    next_write_slot = table_tail;
    next_write_value = alloc_slot;
    tail_update = 1'b0;
    tail_update_slot = alloc_slot;
    if (list_write) begin
      table_write = 1'b1;
      table_head_next = list_new_head;
      table_nonempty_next = list_new_nonempty;
    end else if (alloc_go && !asg_is_retry) begin
      table_write = 1'b1;
      table_tail_next = alloc_slot;
      table_nonempty_next = 1'b1;
      tail_update = 1'b1;
      if (table_nonempty) begin
        next_write = 1'b1;
      end else begin
        table_head_next = alloc_slot;
      end
    end else if (alloc_go) begin
      next_write = chain_valid;
      next_write_slot = chain_tail;
    end else if (end_go && chain_valid) begin
      table_write = 1'b1;
      table_head_next = chain_head;
      table_nonempty_next = 1'b1;
      if (table_nonempty) begin
        next_write = 1'b1;
        next_write_slot = chain_tail;
        next_write_value = table_head;
      end else begin
        table_tail_next = chain_tail;
        tail_update = 1'b1;
        tail_update_slot = chain_tail;
      end
    end
  end

  assign tail_update_sid = table_sid;

  // Retries of one pull answer collect in a chain that END splices in front of the session's queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else if (alloc_go && asg_is_retry) begin
      chain_valid <= 1'b1;
    end else if (end_go) begin
      chain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_go && asg_is_retry) begin
      chain_tail <= alloc_slot;
      if (!chain_valid) begin
        chain_head <= alloc_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_nonempty <= '0;
    end else if (table_write) begin
      queue_nonempty[table_sid] <= table_nonempty_next;
    end
  end

  for (genvar session = 0; session < NUM_SESSIONS; session++) begin : g_session
    logic gated_clk;
    logic [SLOT_W-1:0] head;
    logic [SLOT_W-1:0] tail;

    clock_gate u_gate (
      .clk(clk),
      .enable(table_write && table_sid == session),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      head <= table_head_next;
      tail <= table_tail_next;
    end

    assign head_view[session] = head;
    assign tail_view[session] = tail;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_next
    logic gated_clk;
    logic [SLOT_W-1:0] link;

    clock_gate u_gate (
      .clk(clk),
      .enable(next_write && next_write_slot == slot),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      link <= next_write_value;
    end

    assign next_view[slot] = link;
  end

  assign next_slot = next_view[next_slot_addr];

  // RETRY CHANNEL
  logic [2:0] rty_credits;
  logic [2:0] credits_left;
  logic load_pending;
  logic [SLOT_W-1:0] load_slot;
  logic load_bank;
  logic offered_valid;
  logic [2:0] offered_count;
  logic offered_push;
  logic [SLOT_W-1:0] offered_push_slot;
  slot_entry_t load_entry;
  logic [63:0] bank_read [2];

  assign credit_free = rty_credit_in && offered_valid;
  assign credits_left = rty_credits - 3'(load_pending);
  assign over_ready = !load_pending && rty_credits != '0;
  assign over_take = over_valid && over_ready;

  // Each over-limit entry that the builder has taken keeps a credit, so that it never waits for the retry queue
  // at the head of its A-MPDU. A pick that may go in the same cycle counts as one more.
  assign over_room = credits_left > 3'(over_reserved) + 3'(pick_valid);
  assign pick_go = pick_valid && !credit_free && !alloc_go && !over_valid && credits_left > 3'(over_reserved)
                   && !(mem_valid && mem_slot[0] == pick_slot[0]);

  link_fifo #(.WIDTH(SLOT_W + 1), .PTR_W(2)) u_offered (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(offered_push),
    .push_data({over_take, offered_push_slot}),
    .pop(credit_free),
    .head_valid(offered_valid),
    .head_data({offered_head_over, offered_head}),
    .count(offered_count)
  );

  assign offered_push = over_take || load_pending;
  assign offered_push_slot = over_take ? over_slot : load_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      rty_valid <= 1'b0;
      rty_credits <= 3'(CHANNEL_CREDITS);
    end else begin
      load_pending <= pick_go;
      rty_valid <= offered_push;
      rty_credits <= rty_credits + 3'(credit_free) - 3'(offered_push);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_go) begin
      load_slot <= pick_slot;
      load_bank <= pick_slot[0];
    end
  end

  // A failure raises the retry count, which saturates at its field's maximum.
  always_comb begin
    load_entry = bank_read[load_bank];
    if (load_entry.retries != '1) begin
      load_entry.retries = load_entry.retries + 1'b1;
    end
  end

  link_gated_reg #(.WIDTH(65)) u_rty_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(offered_push),
    .d(over_take ? {1'b1, over_entry} : {1'b0, load_entry}),
    .q({rty_over, rty_data})
  );

  // ENTRY SRAMS, EVEN AND ODD SLOTS
  logic builder_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic builder_hit;
    logic alloc_hit;
    logic pick_hit;
    logic enable;
    logic write;
    logic [7:0] address;
    logic [63:0] write_data;

    assign builder_hit = mem_valid && mem_slot[0] == bank;
    assign alloc_hit = alloc_go && alloc_slot[0] == bank;
    assign pick_hit = pick_go && pick_slot[0] == bank;
    assign enable = builder_hit || alloc_hit || pick_hit;
    assign write = builder_hit ? mem_write : alloc_hit;
    assign address = builder_hit ? mem_slot[SLOT_W-1:1] : (alloc_hit ? alloc_slot[SLOT_W-1:1] : pick_slot[SLOT_W-1:1]);
    assign write_data = builder_hit ? mem_write_data : asg_entry;

    sram_256x64 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(write_data),
      .read_data(bank_read[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (mem_valid) begin
      builder_bank <= mem_slot[0];
    end
  end

  assign mem_read_data = bank_read[builder_bank];

  logic unused_counts;
  assign unused_counts = ^{asg_count, offered_count};

endmodule
