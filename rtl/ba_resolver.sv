// Block-ack resolver: matches each report to the outstanding A-MPDU, sends its acknowledged rows and retires its slots.
module ba_resolver
  import ampdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // REPORT BEATS, CAPTURED AT THE PORT
  input  logic ba_in_valid,
  input  logic ba_in_last,
  input  logic [63:0] ba_in_data,
  output logic ba_ready,

  // A-MPDU RECORD FROM THE BUILDER
  input  logic rec_clear,
  input  logic [SID_W-1:0] rec_sid,
  input  logic rec_valid,
  input  logic [SLOT_W-1:0] rec_slot,
  input  logic [SEQ_W-1:0] rec_seq,
  input  logic amp_sent,
  output logic idle,

  // SCOREBOARD ROW UPDATES
  output logic sb_valid,
  output logic [SID_W-1:0] sb_sid,
  output logic [2:0] sb_row,
  output logic [ROW_BITS-1:0] sb_mask,
  output logic sb_last,
  input  logic sb_credit_in,

  // SLOT RETIREMENT
  output logic mem_valid,
  output logic [SLOT_W-1:0] mem_slot,
  input  logic [9:0] mem_read_position,
  output logic retire_valid,
  output logic [SLOT_W-1:0] retire_slot,
  output logic retire_acked,

  output logic report_drop
);

  // A step resolves CHUNK_W bitmap bits against one chunk of the number map. Rows hold PARTS chunks.
  localparam int CHUNK_W = BA_BITS_PER_CYCLE;
  localparam int STEPS = 1024 / CHUNK_W;
  localparam int STEP_W = $clog2(STEPS);
  localparam int SHIFT_W = $clog2(CHUNK_W);
  localparam int PARTS = ROW_BITS / CHUNK_W;
  localparam int PART_SHIFT = STEP_W - 3;
  localparam int PARTIAL_W = PARTS > 1 ? ROW_BITS - CHUNK_W : 1;

  typedef enum logic [1:0] {
    REPORT_HEADER,
    REPORT_DROP,
    REPORT_RUN
  } report_state_t;

  typedef enum logic [1:0] {
    RANGE_NONE,
    RANGE_ABOVE,
    RANGE_BELOW
  } range_mode_t;

  // Bits of one step that name a number inside the 1,024-number span starting at the A-MPDU's lowest number.
  function automatic logic [CHUNK_W-1:0] range_mask(input logic [STEP_W:0] step_number, input range_mode_t mode,
                                                    input logic [10:0] threshold);
    logic [CHUNK_W-1:0] above;
    logic [10-SHIFT_W:0] threshold_step;
    threshold_step = threshold[10:SHIFT_W];
    if ((10-SHIFT_W+1)'(step_number) > threshold_step) begin
      above = '1;
    end else if ((10-SHIFT_W+1)'(step_number) == threshold_step) begin
      above = '1 << threshold[SHIFT_W-1:0];
    end else begin
      above = '0;
    end
    case (mode)
      RANGE_ABOVE: return above;
      RANGE_BELOW: return ~above;
      default: return '0;
    endcase
  endfunction

  // BEAT INPUT AND SKID BUFFER
  logic offer_seen;
  logic beat_valid;
  logic consume;
  logic skid_push;
  logic skid_pop;
  logic skid_valid;
  logic [64:0] skid_data;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic head_valid;
  logic head_last;
  logic [63:0] head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_seen <= 1'b0;
    end else begin
      offer_seen <= ba_ready;
    end
  end

  assign beat_valid = ba_in_valid & offer_seen;
  assign head_valid = skid_valid | beat_valid;
  assign {head_last, head_data} = skid_valid ? skid_data : {ba_in_last, ba_in_data};
  assign skid_push = beat_valid & (skid_valid | !consume);
  assign skid_pop = consume & skid_valid;

  link_fifo #(.WIDTH(65), .PTR_W(1)) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(skid_push),
    .push_data({ba_in_last, ba_in_data}),
    .pop(skid_pop),
    .head_valid(skid_valid),
    .head_data(skid_data),
    .count(skid_count)
  );

  // Ready is registered, so it stays high only while the skid buffer can absorb the beat now on the pins and one more.
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ba_ready <= 1'b0;
    end else begin
      ba_ready <= (skid_count_next + 2'(ba_ready)) <= 2'd1;
    end
  end

  // OUTSTANDING A-MPDU
  logic outstanding;
  logic [SID_W-1:0] amp_sid;
  logic [SEQ_W-1:0] lowest_seq;
  logic [6:0] mpdu_count;
  logic flush_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      mpdu_count <= '0;
    end else begin
      if (amp_sent) begin
        outstanding <= 1'b1;
      end else if (flush_done) begin
        outstanding <= 1'b0;
      end
      if (rec_clear) begin
        mpdu_count <= '0;
      end else if (rec_valid) begin
        mpdu_count <= mpdu_count + 7'd1;
      end
    end
  end

  // The lowest number is tracked modulo 4,096, which holds because every number of one A-MPDU lies in its window.
  logic [SEQ_W-1:0] seq_distance;
  assign seq_distance = rec_seq - lowest_seq;

  always_ff @(posedge clk) begin
    if (rec_clear) begin
      amp_sid <= rec_sid;
    end
    if (rec_valid && (mpdu_count == '0 || seq_distance[SEQ_W-1])) begin
      lowest_seq <= rec_seq;
    end
  end

  // REPORT HEADER
  report_state_t report_state;
  logic seen_last;
  logic [STEP_W:0] step;
  logic [4:0] beats;
  logic [4:0] beats_taken;
  logic [SHIFT_W-1:0] ssn_low;
  logic [STEP_W-1:0] ssn_chunk;
  range_mode_t range_mode;
  logic [10:0] range_threshold;
  logic engine_busy;

  logic [SID_W-1:0] header_sid;
  logic [SEQ_W-1:0] header_ssn;
  logic [1:0] header_size;
  logic header_no_ba;
  logic header_match;
  logic take_header;
  logic [SEQ_W-1:0] range_distance;
  logic [4:0] header_beats;

  assign header_sid = head_data[BA_SID_LSB +: SID_W];
  assign header_ssn = head_data[BA_SSN_LSB +: SEQ_W];
  assign header_size = head_data[BA_SIZE_LSB +: 2];
  assign header_no_ba = head_data[BA_NO_BA];
  assign header_match = outstanding && header_sid == amp_sid;
  assign take_header = report_state == REPORT_HEADER && head_valid;
  assign range_distance = lowest_seq - header_ssn;

  always_comb begin
    case (header_size)
      BA_SIZE_64: header_beats = 5'd1;
      BA_SIZE_256: header_beats = 5'd4;
      BA_SIZE_512: header_beats = 5'd8;
      default: header_beats = 5'd16;
    endcase
    if (header_no_ba) begin
      header_beats = 5'd0;
    end
  end

  // STEP ENGINE, STAGE A
  logic steps_left;
  logic a_fire;
  logic beat_take;
  logic discard;
  logic b_stall;
  logic [CHUNK_W-1:0] step_data;
  logic [2*CHUNK_W-1:0] shifted;
  logic [CHUNK_W-1:0] carry_bits;
  logic [CHUNK_W-1:0] aligned;
  logic [STEP_W-1:0] chunk_index;
  logic [STEP_W-1:0] map_read_index;
  logic [CHUNK_W-1:0] map_read;
  logic [CHUNK_W-1:0] wrap_map;
  logic [CHUNK_W-1:0] ack_bits;
  logic [CHUNK_W-1:0] wrap_bits;
  logic final_step;
  logic a_nonzero;
  logic [CHUNK_W-1:0] map_view [STEPS];

  assign steps_left = !step[STEP_W];

  // Beats feed the steps in bitmap order. Bits past the report's size or its last beat are zero.
  if (CHUNK_W <= 64) begin : g_split
    localparam int SUBSTEPS = 64 / CHUNK_W;
    logic [4:0] beat_index;
    logic [STEP_W-1:0] substep;
    logic need_beat;

    assign beat_index = 5'(step[STEP_W-1:0] / SUBSTEPS);
    assign substep = step[STEP_W-1:0] & STEP_W'(SUBSTEPS - 1);
    assign need_beat = steps_left && beat_index < beats && !seen_last;
    assign a_fire = report_state == REPORT_RUN && steps_left && (!need_beat || head_valid) && !b_stall;
    assign beat_take = a_fire && need_beat && substep == STEP_W'(SUBSTEPS - 1);
    assign step_data = need_beat ? head_data[substep*CHUNK_W +: CHUNK_W] : '0;
  end else begin : g_pair
    logic low_valid;
    logic [63:0] low_beat;
    logic low_need;
    logic high_need;
    logic gather;

    assign low_need = !low_valid && {step[STEP_W-1:0], 1'b0} < beats && !seen_last;
    assign high_need = {step[STEP_W-1:0], 1'b1} < beats && !seen_last;
    assign gather = report_state == REPORT_RUN && steps_left && low_need && head_valid;
    assign a_fire = report_state == REPORT_RUN && steps_left && !low_need && (!high_need || head_valid) && !b_stall;
    assign beat_take = gather || (a_fire && high_need);
    assign step_data = {high_need ? head_data : 64'b0, low_valid ? low_beat : 64'b0};

    always_ff @(posedge clk) begin
      if (!rst_n || take_header || a_fire) begin
        low_valid <= 1'b0;
      end else if (gather) begin
        low_valid <= 1'b1;
      end
      if (gather) begin
        low_beat <= head_data;
      end
    end
  end

  assign discard = report_state == REPORT_RUN && beats_taken >= beats && !seen_last && head_valid;
  assign consume = take_header || (report_state == REPORT_DROP && head_valid) || beat_take || discard;

  assign shifted = {{CHUNK_W{1'b0}}, step_data} << ssn_low;
  assign aligned = shifted[CHUNK_W-1:0] | carry_bits;
  assign chunk_index = ssn_chunk + step[STEP_W-1:0];
  assign final_step = step[STEP_W-1:0] == STEP_W'(STEPS - 1);
  assign map_read = map_view[map_read_index];
  assign ack_bits = aligned & map_read & range_mask(step, range_mode, range_threshold);
  assign wrap_bits = final_step ? (shifted[2*CHUNK_W-1:CHUNK_W] & wrap_map
                                   & range_mask((STEP_W+1)'(STEPS), range_mode, range_threshold))
                                : '0;
  assign a_nonzero = a_fire && (ack_bits != '0 || wrap_bits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_state <= REPORT_HEADER;
      seen_last <= 1'b0;
      step <= (STEP_W+1)'(STEPS);
      engine_busy <= 1'b0;
    end else begin
      case (report_state)
        REPORT_HEADER: begin
          if (take_header) begin
            seen_last <= head_last;
            if (header_match) begin
              report_state <= REPORT_RUN;
              step <= '0;
              engine_busy <= 1'b1;
            end else if (!head_last) begin
              report_state <= REPORT_DROP;
            end
          end
        end
        REPORT_DROP: begin
          if (head_valid && head_last) begin
            report_state <= REPORT_HEADER;
          end
        end
        default: begin
          if (consume && head_last) begin
            seen_last <= 1'b1;
          end
          if (a_fire) begin
            step <= step + 1'b1;
          end
          if (flush_done) begin
            engine_busy <= 1'b0;
          end
          if (!engine_busy && seen_last) begin
            report_state <= REPORT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      beats <= header_beats;
      beats_taken <= '0;
      ssn_low <= header_ssn[SHIFT_W-1:0];
      ssn_chunk <= header_ssn[9:SHIFT_W];
      range_threshold <= {1'b0, range_distance[9:0]} + 11'(header_ssn[SHIFT_W-1:0]);
      case (range_distance[11:10])
        2'b00: range_mode <= RANGE_ABOVE;
        2'b11: range_mode <= RANGE_BELOW;
        default: range_mode <= RANGE_NONE;
      endcase
    end else if (beat_take) begin
      beats_taken <= beats_taken + 5'd1;
    end
  end

  link_gated_reg #(.WIDTH(CHUNK_W)) u_carry (
    .clk(clk),
    .scan_en(scan_en),
    .enable(take_header || a_fire),
    .d(take_header ? '0 : shifted[2*CHUNK_W-1:CHUNK_W]),
    .q(carry_bits)
  );

  link_gated_reg #(.WIDTH(CHUNK_W)) u_wrap_map (
    .clk(clk),
    .scan_en(scan_en),
    .enable(a_fire && step[STEP_W-1:0] == '0),
    .d(map_read & ~({CHUNK_W{1'b1}} << ssn_low)),
    .q(wrap_map)
  );

  // STAGE A TO STAGE B
  logic p1_valid;
  logic [STEP_W-1:0] p1_step;
  logic [CHUNK_W-1:0] p1_ack;
  logic [CHUNK_W-1:0] p1_wrap;
  logic p1_ack_nonzero;
  logic p1_wrap_nonzero;
  logic b_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (a_fire) begin
      p1_valid <= 1'b1;
    end else if (b_take) begin
      p1_valid <= 1'b0;
    end
  end

  link_gated_reg #(.WIDTH(STEP_W + 2*CHUNK_W + 2)) u_p1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(a_fire),
    .d({step[STEP_W-1:0], ack_bits, wrap_bits, ack_bits != '0, wrap_bits != '0}),
    .q({p1_step, p1_ack, p1_wrap, p1_ack_nonzero, p1_wrap_nonzero})
  );

  // STAGE B, ROW ASSEMBLY
  // The row of the start number is held to the end, because with a 1,024-bit report its low part comes last.
  logic [STEP_W-1:0] p1_chunk;
  logic [2:0] p1_row;
  logic [STEP_W-1:0] p1_part;
  logic [STEP_W-1:0] first_part;
  logic [2:0] first_row;
  logic p1_first;
  logic p1_final;
  logic p1_last_part;
  logic [ROW_BITS-1:0] p1_placed;
  logic [ROW_BITS-1:0] wrap_placed;
  logic [PARTIAL_W-1:0] partial_bits;
  logic [ROW_BITS-1:0] done_mask;
  logic partial_nonzero;
  logic [ROW_BITS-1:0] first_bits;
  logic first_nonzero;
  logic first_nonzero_after;
  logic partial_nonzero_after;
  logic row_done;
  logic done_nonzero;
  logic later_nonzero;
  logic pending_valid;
  logic [2:0] pending_row;
  logic [ROW_BITS-1:0] pending_mask;
  logic flushing;
  logic [2:0] sb_credits;
  logic can_send;
  logic send_pending;
  logic send_done;
  logic flush_send;
  logic send;
  logic [2:0] send_row;
  logic [ROW_BITS-1:0] send_mask;
  logic send_last;

  assign p1_chunk = ssn_chunk + p1_step;
  assign p1_row = 3'(p1_chunk >> PART_SHIFT);
  assign p1_part = p1_chunk & STEP_W'(PARTS - 1);
  assign first_row = 3'(ssn_chunk >> PART_SHIFT);
  assign first_part = ssn_chunk & STEP_W'(PARTS - 1);
  assign p1_first = p1_row == first_row;
  assign p1_final = p1_step == STEP_W'(STEPS - 1);
  assign p1_last_part = p1_part == STEP_W'(PARTS - 1);
  assign p1_placed = ROW_BITS'(p1_ack) << (p1_part * CHUNK_W);
  assign wrap_placed = ROW_BITS'(p1_wrap) << (first_part * CHUNK_W);

  // Rows other than the first receive their chunks in order, so a row is complete at its last chunk.
  if (PARTS > 1) begin : g_partial
    assign done_mask = {p1_ack, partial_bits};

    // The first chunk of a row overwrites the register, so nothing left from before reset can reach a mask.
    link_gated_reg #(.WIDTH(PARTIAL_W)) u_partial (
      .clk(clk),
      .scan_en(scan_en),
      .enable(b_take && !p1_first && !p1_last_part),
      .d(p1_part == '0 ? p1_placed[PARTIAL_W-1:0] : (partial_bits | p1_placed[PARTIAL_W-1:0])),
      .q(partial_bits)
    );
  end else begin : g_whole
    assign done_mask = p1_ack;
    assign partial_bits = '0;
  end

  assign row_done = p1_valid && !p1_first && p1_last_part;
  assign done_nonzero = row_done && (p1_ack_nonzero || partial_nonzero);
  assign first_nonzero_after = first_nonzero || (p1_valid && p1_first && p1_ack_nonzero)
                               || (p1_valid && p1_final && p1_wrap_nonzero);
  assign partial_nonzero_after = (p1_valid && !p1_first) ? (!p1_last_part && (partial_nonzero || p1_ack_nonzero))
                                                         : partial_nonzero;
  assign later_nonzero = first_nonzero_after || partial_nonzero_after || a_nonzero;

  assign can_send = sb_credits != '0;
  assign b_stall = done_nonzero && pending_valid && !can_send;
  assign b_take = p1_valid && !b_stall;

  // A completed row waits in the pending register until a later update is known to exist, so sb_last can go on the final one.
  assign send_pending = !flushing && pending_valid && can_send && (done_nonzero || later_nonzero);
  assign send_done = !flushing && done_nonzero && !pending_valid && can_send && later_nonzero;
  assign flush_send = flushing && can_send;
  assign flush_done = flush_send && !(pending_valid && first_nonzero);
  assign send = send_pending || send_done || flush_send;

  always_comb begin
    send_row = pending_row;
    send_mask = pending_mask;
    send_last = 1'b0;
    if (flushing) begin
      if (pending_valid) begin
        send_last = !first_nonzero;
      end else begin
        send_row = first_row;
        send_mask = first_bits;
        send_last = 1'b1;
      end
    end else if (send_done) begin
      send_row = p1_row;
      send_mask = done_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      first_nonzero <= 1'b0;
      partial_nonzero <= 1'b0;
      flushing <= 1'b0;
    end else begin
      if (take_header) begin
        first_nonzero <= 1'b0;
        partial_nonzero <= 1'b0;
      end
      if (b_take) begin
        first_nonzero <= first_nonzero_after;
        partial_nonzero <= partial_nonzero_after;
        if (p1_final) begin
          flushing <= 1'b1;
        end
      end
      if (send_pending || (flushing && send)) begin
        pending_valid <= 1'b0;
      end
      if (b_take && done_nonzero && !send_done) begin
        pending_valid <= 1'b1;
      end
      if (flush_done) begin
        flushing <= 1'b0;
      end
    end
  end

  link_gated_reg #(.WIDTH(ROW_BITS)) u_first (
    .clk(clk),
    .scan_en(scan_en),
    .enable(take_header || b_take),
    .d(take_header ? '0 : (first_bits | (p1_first ? p1_placed : '0) | (p1_final ? wrap_placed : '0))),
    .q(first_bits)
  );

  link_gated_reg #(.WIDTH(3 + ROW_BITS)) u_pending (
    .clk(clk),
    .scan_en(scan_en),
    .enable(b_take && done_nonzero && !send_done),
    .d({p1_row, done_mask}),
    .q({pending_row, pending_mask})
  );

  // SCOREBOARD OUTPUT AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_credits <= 3'(CHANNEL_CREDITS);
    end else begin
      sb_valid <= send;
      sb_credits <= sb_credits + 3'(sb_credit_in) - 3'(send);
    end
  end

  link_gated_reg #(.WIDTH(3 + ROW_BITS + 1)) u_sb_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(send),
    .d({send_row, send_mask, send_last}),
    .q({sb_row, sb_mask, sb_last})
  );

  assign sb_sid = amp_sid;

  // OWN-NUMBER MAP
  // One bit per number modulo 1,024. Resolution overwrites each chunk with its acknowledged bits for the retirement pass.
  logic wrap_write;
  logic [CHUNK_W-1:0] shared_write;
  logic [CHUNK_W-1:0] set_bit;

  assign wrap_write = b_take && p1_final;
  assign map_read_index = wrap_write ? ssn_chunk : chunk_index;
  assign shared_write = a_fire ? ack_bits : (wrap_write ? (map_read | p1_wrap) : '0);
  assign set_bit = {{(CHUNK_W-1){1'b0}}, 1'b1} << rec_seq[SHIFT_W-1:0];

  for (genvar chunk = 0; chunk < STEPS; chunk++) begin : g_map
    logic write_enable;
    logic gated_clk;
    logic [CHUNK_W-1:0] bits;

    assign write_enable = rec_clear || (rec_valid && rec_seq[9:SHIFT_W] == chunk)
                          || (a_fire && chunk_index == chunk) || (wrap_write && ssn_chunk == chunk);

    clock_gate u_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    // A clear loads the shared write data, which is zero when no step or wrap write is under way.
    always_ff @(posedge gated_clk) begin
      if (rec_valid) begin
        bits <= bits | set_bit;
      end else begin
        bits <= shared_write;
      end
    end

    assign map_view[chunk] = bits;
  end

  // SLOT TABLE OF THE A-MPDU
  logic [SLOT_W-1:0] table_view [MAX_AMPDU_MPDUS];

  for (genvar index = 0; index < MAX_AMPDU_MPDUS; index++) begin : g_table
    logic gated_clk;
    logic [SLOT_W-1:0] slot;

    clock_gate u_gate (
      .clk(clk),
      .enable(rec_valid && mpdu_count == index),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot <= rec_slot;
    end

    assign table_view[index] = slot;
  end

  // RETIREMENT PASS
  // Each slot's entry is read back for its number, which the builder wrote at confirmation, and the number's
  // bit in the resolved map decides between FREE and RETRY.
  logic retire_active;
  logic [5:0] retire_index;
  logic stage_valid;
  logic [SLOT_W-1:0] stage_slot;

  assign mem_valid = retire_active;
  assign mem_slot = table_view[retire_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_active <= 1'b0;
      retire_index <= '0;
      stage_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      if (wrap_write) begin
        retire_active <= 1'b1;
        retire_index <= '0;
      end else if (retire_active) begin
        retire_index <= retire_index + 6'd1;
        if ({1'b0, retire_index} == mpdu_count - 7'd1) begin
          retire_active <= 1'b0;
        end
      end
      stage_valid <= retire_active;
      retire_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= mem_slot;
    if (stage_valid) begin
      retire_slot <= stage_slot;
      retire_acked <= map_view[mem_read_position[9:SHIFT_W]][mem_read_position[SHIFT_W-1:0]];
    end
  end

  assign idle = !outstanding && !retire_active && !stage_valid && !retire_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_drop <= 1'b0;
    end else begin
      report_drop <= take_header && !header_match;
    end
  end

endmodule
