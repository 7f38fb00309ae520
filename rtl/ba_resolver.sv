// Block-ack resolver: matches each report to the outstanding A-MPDU, sends each acknowledged row as soon as it is known and retires the slots.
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
  localparam int ROWS = 1024 / ROW_BITS;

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
  logic last_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      mpdu_count <= '0;
    end else begin
      if (amp_sent) begin
        outstanding <= 1'b1;
      end else if (last_sent) begin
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
  logic resolving;
  logic engine_busy;
  logic [STEP_W:0] step;
  logic [4:0] beats_needed;
  logic [4:0] beats_taken;
  logic [SHIFT_W-1:0] ssn_low;
  logic [STEP_W-1:0] ssn_chunk;
  range_mode_t range_mode;
  logic [10:0] range_threshold;
  logic [STEP_W:0] lower_steps;
  logic [STEP_W:0] limit_steps;

  logic [SID_W-1:0] header_sid;
  logic [SEQ_W-1:0] header_ssn;
  logic [1:0] header_size;
  logic header_no_ba;
  logic header_match;
  logic take_header;
  logic start_report;
  logic [SEQ_W-1:0] range_distance;
  logic [10:0] header_bits;
  logic [10:0] low_bound;
  logic [10:0] high_bound;
  logic [11:0] lower_sum;
  logic [11:0] limit_sum;

  assign header_sid = head_data[BA_SID_LSB +: SID_W];
  assign header_ssn = head_data[BA_SSN_LSB +: SEQ_W];
  assign header_size = head_data[BA_SIZE_LSB +: 2];
  assign header_no_ba = head_data[BA_NO_BA];
  assign header_match = outstanding && header_sid == amp_sid;
  assign take_header = report_state == REPORT_HEADER && head_valid;
  // Engine state loads only for a matching header, because the retirement pass reads it while stray reports pass.
  assign start_report = take_header && header_match;
  assign range_distance = lowest_seq - header_ssn;

  // Bitmap indices from low_bound up to high_bound can acknowledge a number of the A-MPDU. Own numbers
  // outside that span are failed without waiting for their beats.
  always_comb begin
    case (header_size)
      BA_SIZE_64: header_bits = 11'd64;
      BA_SIZE_256: header_bits = 11'd256;
      BA_SIZE_512: header_bits = 11'd512;
      default: header_bits = 11'd1024;
    endcase
    if (header_no_ba || head_last) begin
      header_bits = '0;
    end
    low_bound = '0;
    high_bound = '0;
    case (range_distance[11:10])
      2'b00: begin
        low_bound = {1'b0, range_distance[9:0]};
        high_bound = header_bits;
      end
      2'b11: begin
        high_bound = {1'b0, range_distance[9:0]} < header_bits ? {1'b0, range_distance[9:0]} : header_bits;
      end
      default: begin
      end
    endcase
  end

  assign lower_sum = 12'(low_bound) + 12'(header_ssn[SHIFT_W-1:0]);
  assign limit_sum = 12'(high_bound) + 12'(header_ssn[SHIFT_W-1:0]) + 12'(CHUNK_W - 1);

  // STEP ENGINE
  // Step s resolves bitmap bits s*CHUNK_W and up, and completes chunk ssn_chunk + s of the number map.
  logic more_work;
  logic step_go;
  logic steps_left;
  logic a_fire;
  logic beat_take;
  logic discard;
  logic [CHUNK_W-1:0] step_data;
  logic [CHUNK_W-1:0] shift_low;
  logic [CHUNK_W-1:0] shift_high;
  logic [CHUNK_W-1:0] carry_bits;
  logic [CHUNK_W-1:0] aligned;
  logic [STEP_W-1:0] chunk_index;
  logic [2:0] chunk_row;
  logic [2:0] first_row;
  logic [STEP_W-1:0] map_read_index;
  logic [CHUNK_W-1:0] map_read;
  logic [CHUNK_W-1:0] ack_bits;
  logic [CHUNK_W-1:0] low_mask;
  logic [CHUNK_W-1:0] wrap_own;
  logic [CHUNK_W-1:0] wrap_map;
  logic [CHUNK_W-1:0] wrap_ack;
  logic first_step;
  logic final_step;
  logic wrap_fire;
  logic wrap_valid;
  logic [CHUNK_W-1:0] map_view [STEPS];
  logic [STEPS-1:0] own_chunk;
  logic [STEPS-1:0] pending;
  logic [STEPS-1:0] stepped;
  logic [STEPS-1:0] in_limit;
  logic [STEP_W-1:0] chunk_step [STEPS];
  logic wrap_pending;
  logic wrap_in_limit;
  logic [ROWS-1:0] row_acked;
  logic [ROWS-1:0] row_open;
  logic finish;
  logic [ROWS-1:0] ready;
  logic ready_many;
  logic acked_many;
  logic settled;
  logic [2:0] pick_row;
  logic [2:0] sb_credits;
  logic can_send;
  logic send_row;
  logic send_empty;
  logic send;
  logic send_last;
  logic [ROW_BITS-1:0] send_mask;

  assign steps_left = !step[STEP_W];
  assign step_go = resolving && more_work && steps_left;

  // Beats feed the steps in bitmap order. Bits past the last beat that can acknowledge an own number are zero.
  if (CHUNK_W <= 64) begin : g_split
    localparam int SUBSTEPS = 64 / CHUNK_W;
    logic [4:0] beat_index;
    logic [STEP_W-1:0] substep;
    logic need_beat;

    assign beat_index = 5'(step[STEP_W-1:0] / SUBSTEPS);
    assign substep = step[STEP_W-1:0] & STEP_W'(SUBSTEPS - 1);
    assign need_beat = beat_index < beats_needed && !seen_last;
    assign a_fire = step_go && (!need_beat || head_valid);
    assign beat_take = a_fire && need_beat && substep == STEP_W'(SUBSTEPS - 1);
    assign step_data = need_beat ? head_data[substep*CHUNK_W +: CHUNK_W] : '0;
  end else begin : g_pair
    logic low_valid;
    logic [63:0] low_beat;
    logic low_need;
    logic high_need;
    logic gather;

    assign low_need = !low_valid && {step[STEP_W-1:0], 1'b0} < beats_needed && !seen_last;
    assign high_need = {step[STEP_W-1:0], 1'b1} < beats_needed && !seen_last;
    assign gather = step_go && low_need && head_valid;
    assign a_fire = step_go && !low_need && (!high_need || head_valid);
    assign beat_take = gather || (a_fire && high_need);
    assign step_data = {high_need ? head_data : 64'b0, low_valid ? low_beat : 64'b0};

    always_ff @(posedge clk) begin
      if (!rst_n || start_report || a_fire) begin
        low_valid <= 1'b0;
      end else if (gather) begin
        low_valid <= 1'b1;
      end
      if (gather) begin
        low_beat <= head_data;
      end
    end
  end

  // Beats that no step needs are consumed at once, one a cycle, up to ba_last.
  assign discard = report_state == REPORT_RUN && head_valid && !seen_last
                   && !(step_go && beats_taken < beats_needed);
  assign consume = take_header || (report_state == REPORT_DROP && head_valid) || beat_take || discard;

  // The start number's offset splits each step over two chunks. The upper part waits in carry_bits for the next step.
  assign shift_low = step_data << ssn_low;
  assign shift_high = (step_data >> 1) >> ~ssn_low;
  assign aligned = shift_low | carry_bits;
  assign chunk_index = ssn_chunk + step[STEP_W-1:0];
  assign chunk_row = 3'(chunk_index >> PART_SHIFT);
  assign first_row = 3'(ssn_chunk >> PART_SHIFT);
  assign first_step = step[STEP_W-1:0] == '0;
  assign final_step = step[STEP_W-1:0] == STEP_W'(STEPS - 1);
  assign map_read = map_view[map_read_index];
  assign ack_bits = aligned & map_read & range_mask(step, range_mode, range_threshold);
  assign low_mask = ~({CHUNK_W{1'b1}} << ssn_low);
  assign wrap_own = map_read & low_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_state <= REPORT_HEADER;
      seen_last <= 1'b0;
      resolving <= 1'b0;
      engine_busy <= 1'b0;
    end else begin
      case (report_state)
        REPORT_HEADER: begin
          if (take_header) begin
            seen_last <= head_last;
            if (header_match) begin
              report_state <= REPORT_RUN;
              resolving <= 1'b1;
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
          if (finish) begin
            resolving <= 1'b0;
          end
          if (last_sent) begin
            engine_busy <= 1'b0;
          end
          if (!engine_busy && seen_last) begin
            report_state <= REPORT_HEADER;
          end
        end
      endcase
    end
  end

  // A truncated report fails every own number past its last beat.
  logic [11:0] received_sum;
  logic [STEP_W:0] received_steps;

  assign received_sum = {beats_taken + 5'd1, 6'd0} + 12'(ssn_low) + 12'(CHUNK_W - 1);
  assign received_steps = (STEP_W+1)'(received_sum >> SHIFT_W);

  always_ff @(posedge clk) begin
    if (start_report) begin
      step <= '0;
      beats_needed <= 5'((high_bound + 11'd63) >> 6);
      beats_taken <= '0;
      ssn_low <= header_ssn[SHIFT_W-1:0];
      ssn_chunk <= header_ssn[9:SHIFT_W];
      lower_steps <= (STEP_W+1)'(lower_sum >> SHIFT_W);
      limit_steps <= high_bound == '0 ? '0 : (STEP_W+1)'(limit_sum >> SHIFT_W);
      range_threshold <= {1'b0, range_distance[9:0]} + 11'(header_ssn[SHIFT_W-1:0]);
      case (range_distance[11:10])
        2'b00: range_mode <= RANGE_ABOVE;
        2'b11: range_mode <= RANGE_BELOW;
        default: range_mode <= RANGE_NONE;
      endcase
    end else begin
      if (a_fire) begin
        step <= step + 1'b1;
      end
      if (beat_take) begin
        beats_taken <= beats_taken + 5'd1;
        if (head_last && received_steps < limit_steps) begin
          limit_steps <= received_steps;
        end
      end
    end
  end

  link_gated_reg #(.WIDTH(CHUNK_W)) u_carry (
    .clk(clk),
    .scan_en(scan_en),
    .enable(start_report || a_fire),
    .d(start_report ? '0 : shift_high),
    .q(carry_bits)
  );

  // Own numbers below the start number's offset in the first chunk are reached only by the final step.
  link_gated_reg #(.WIDTH(CHUNK_W)) u_wrap_map (
    .clk(clk),
    .scan_en(scan_en),
    .enable(a_fire && first_step),
    .d(wrap_own),
    .q(wrap_map)
  );

  assign wrap_fire = a_fire && final_step && wrap_pending && wrap_in_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrap_valid <= 1'b0;
    end else begin
      wrap_valid <= wrap_fire;
    end
  end

  link_gated_reg #(.WIDTH(CHUNK_W)) u_wrap_ack (
    .clk(clk),
    .scan_en(scan_en),
    .enable(wrap_fire),
    .d(shift_high & wrap_map & range_mask((STEP_W+1)'(STEPS), range_mode, range_threshold)),
    .q(wrap_ack)
  );

  // CHUNK AND ROW STATE
  // A chunk is pending while it holds own numbers that its step has not resolved. A row is sent once none of its
  // chunks is pending within the report's limits.

  always_ff @(posedge clk) begin
    if (rec_clear) begin
      own_chunk <= '0;
    end else if (rec_valid) begin
      own_chunk[rec_seq[9:SHIFT_W]] <= 1'b1;
    end
  end

  assign wrap_in_limit = limit_steps > (STEP_W+1)'(STEPS);

  always_comb begin
    for (int chunk = 0; chunk < STEPS; chunk++) begin
      chunk_step[chunk] = STEP_W'(chunk) - ssn_chunk;
      in_limit[chunk] = {1'b0, chunk_step[chunk]} < limit_steps
                        && ({1'b0, chunk_step[chunk]} >= lower_steps || (chunk_step[chunk] == '0 && wrap_in_limit));
    end
  end

  assign more_work = (pending & in_limit) != '0 || (wrap_pending && wrap_in_limit);
  assign finish = resolving && !more_work;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_open[row] = (pending[row*PARTS +: PARTS] & in_limit[row*PARTS +: PARTS]) != '0
                      || (wrap_pending && wrap_in_limit && first_row == 3'(row));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      stepped <= '0;
      wrap_pending <= 1'b0;
      row_acked <= '0;
    end else if (start_report) begin
      pending <= own_chunk;
      stepped <= '0;
      wrap_pending <= 1'b0;
      row_acked <= '0;
    end else begin
      if (a_fire) begin
        pending[chunk_index] <= 1'b0;
        stepped[chunk_index] <= 1'b1;
        if (ack_bits != '0) begin
          row_acked[chunk_row] <= 1'b1;
        end
        if (first_step) begin
          wrap_pending <= wrap_own != '0;
        end
      end
      if (wrap_valid) begin
        wrap_pending <= 1'b0;
        if (wrap_ack != '0) begin
          row_acked[first_row] <= 1'b1;
        end
      end
      if (send_row) begin
        row_acked[pick_row] <= 1'b0;
      end
    end
  end

  // ROW UPDATES
  // A ready row is held back until another row has acknowledged bits or resolution has ended, so sb_last always
  // marks the final update. With nothing acknowledged, one empty update carries sb_last.

  assign ready = row_acked & ~row_open;
  assign ready_many = (ready & (ready - 1'b1)) != '0;
  assign acked_many = (row_acked & (row_acked - 1'b1)) != '0;
  assign settled = engine_busy && !(resolving && more_work);

  always_comb begin
    pick_row = '0;
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (ready[row]) begin
        pick_row = 3'(row);
      end
    end
  end

  assign can_send = sb_credits != '0;
  assign send_row = can_send && ready != '0 && (settled || acked_many);
  assign send_empty = can_send && settled && ready == '0;
  assign send = send_row || send_empty;
  assign send_last = settled && !ready_many;
  assign last_sent = send && send_last;

  // Chunks that no step reached still hold own numbers, so they are masked out.
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      send_mask[part*CHUNK_W +: CHUNK_W] = send_row && stepped[int'(pick_row) * PARTS + part]
                                           ? map_view[int'(pick_row) * PARTS + part] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_credits <= 3'(CHANNEL_CREDITS);
    end else begin
      sb_valid <= send;
      sb_credits <= sb_credits + 3'(sb_credit_in) - 3'(send);
    end
  end

  link_gated_reg #(.WIDTH(SID_W + 3 + ROW_BITS + 1)) u_sb_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(send),
    .d({amp_sid, send_row ? pick_row : first_row, send_mask, send_last}),
    .q({sb_sid, sb_row, sb_mask, sb_last})
  );

  // OWN-NUMBER MAP
  // One bit per number modulo 1,024. Each step overwrites its chunk with the acknowledged bits for the retirement pass.
  logic [CHUNK_W-1:0] shared_write;
  logic [CHUNK_W-1:0] set_bit;

  assign map_read_index = wrap_valid ? ssn_chunk : chunk_index;
  assign shared_write = a_fire ? ack_bits : (wrap_valid ? (map_read | wrap_ack) : '0);
  assign set_bit = {{(CHUNK_W-1){1'b0}}, 1'b1} << rec_seq[SHIFT_W-1:0];

  for (genvar chunk = 0; chunk < STEPS; chunk++) begin : g_map
    logic write_enable;
    logic gated_clk;
    logic [CHUNK_W-1:0] bits;

    assign write_enable = rec_clear || (rec_valid && rec_seq[9:SHIFT_W] == chunk)
                          || (a_fire && chunk_index == chunk) || (wrap_valid && ssn_chunk == chunk);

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
      if (finish) begin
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
      retire_acked <= map_view[mem_read_position[9:SHIFT_W]][mem_read_position[SHIFT_W-1:0]]
                      && stepped[mem_read_position[9:SHIFT_W]];
    end
  end

  // The builder waits for the report's last beat as well, so the next A-MPDU never meets the tail of this report.
  assign idle = !outstanding && !retire_active && !stage_valid && !retire_valid && report_state != REPORT_RUN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_drop <= 1'b0;
    end else begin
      report_drop <= take_header && !header_match;
    end
  end

endmodule
