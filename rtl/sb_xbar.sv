// Crossbar from the link update buffers, the allocator and the SET port to the four scoreboard banks.
module sb_xbar import ampdu_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic sweeping,
  input  logic phase_odd,

  // ROW UPDATES OF THE LINKS
  input  logic [NUM_LINKS-1:0] sb_valid,
  input  logic [NUM_LINKS-1:0][SID_W-1:0] sb_sid,
  input  logic [NUM_LINKS-1:0][2:0] sb_row,
  input  logic [NUM_LINKS-1:0][ROW_BITS-1:0] sb_mask,
  input  logic [NUM_LINKS-1:0] sb_last,
  output logic [NUM_LINKS-1:0] sb_credit,

  // SET OF A DROPPED MPDU
  input  logic set_valid,
  output logic set_ready,
  input  logic [SID_W-1:0] set_sid,
  input  logic [SEQ_W-1:0] set_seq,

  // ALLOCATOR OPERATION
  input  logic alloc_valid,
  input  logic [1:0] alloc_code,
  input  logic [1:0] alloc_bank,
  input  logic [7:0] alloc_row,
  input  logic [6:0] alloc_bit,
  output logic alloc_accept,

  // BANK PORTS
  output logic [NUM_BANKS-1:0] bank_valid,
  output logic [NUM_BANKS-1:0][1:0] bank_code,
  output logic [NUM_BANKS-1:0][7:0] bank_row,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0] bank_mask,
  output logic [NUM_BANKS-1:0][6:0] bank_bit,

  // EVENTS FOR WALKS AND COUNTERS
  output logic [NUM_LINKS-1:0] last_accept,
  output logic [NUM_LINKS-1:0][SID_W-1:0] last_sid,
  output logic set_accept,
  output logic [SID_W-1:0] set_accept_sid,
  output logic [2:0] ops_accepted,
  output logic [2:0] banks_waiting
);

  localparam int SOURCES = NUM_LINKS + 2;
  localparam int SOURCE_ALLOC = NUM_LINKS;
  localparam int SOURCE_SET = NUM_LINKS + 1;
  localparam int DEPTH = CHANNEL_CREDITS;
  localparam int ENTRY_W = SID_W + 3 + ROW_BITS + 1;

  // LINK RECEIVE BUFFERS
  logic [NUM_LINKS-1:0] head_valid;
  logic [NUM_LINKS-1:0][SID_W-1:0] head_sid;
  logic [NUM_LINKS-1:0][2:0] head_row;
  logic [NUM_LINKS-1:0][ROW_BITS-1:0] head_mask;
  logic [NUM_LINKS-1:0] head_last;
  logic [NUM_LINKS-1:0] link_accept;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    logic [$clog2(DEPTH)-1:0] write_pointer;
    logic [$clog2(DEPTH)-1:0] read_pointer;
    logic [$clog2(DEPTH):0] count;
    logic [DEPTH-1:0][ENTRY_W-1:0] entry;
    logic push;

    // Entries are written straight from the partition's port, so they are the input registers
    assign push = sb_valid[link] && !sweeping;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic clk_entry;
      logic [ENTRY_W-1:0] stored;

      clock_gate u_gate (
        .clk(clk),
        .enable(push && (write_pointer == slot)),
        .test_enable(test_enable),
        .gated_clk(clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        stored <= {sb_last[link], sb_mask[link], sb_row[link], sb_sid[link]};
      end

      assign entry[slot] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        sb_credit[link] <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (link_accept[link]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + ($clog2(DEPTH)+1)'(push) - ($clog2(DEPTH)+1)'(link_accept[link]);
        sb_credit[link] <= link_accept[link];
      end
    end

    assign head_valid[link] = (count != '0);
    assign {head_last[link], head_mask[link], head_row[link], head_sid[link]} = entry[read_pointer];
  end

  // SET BUFFER
  logic set_pending;
  logic [SID_W-1:0] set_pending_sid;
  logic [9:0] set_pending_seq;

  assign set_ready = !set_pending && !sweeping;

  // Bits 11:10 of a number do not select a scoreboard position
  logic unused_set_seq;
  assign unused_set_seq = ^set_seq[SEQ_W-1:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pending <= 1'b0;
    end else if (set_valid && set_ready) begin
      set_pending <= 1'b1;
    end else if (set_accept) begin
      set_pending <= 1'b0;
    end
    if (set_valid && set_ready) begin
      set_pending_sid <= set_sid;
      set_pending_seq <= set_seq[9:0];
    end
  end

  // BANK ARBITERS
  // Row updates of the links go ahead of the allocator and the SET port. The round robin picks one source, and
  // every other link whose head names the same scoreboard row as the picked link is accepted with it, its mask
  // ORed into the one MERGE. The heads are compared pairwise beside the arbiter, to keep the grant path short.
  logic [NUM_BANKS-1:0][SOURCES-1:0] request;
  logic [NUM_BANKS-1:0][SOURCES-1:0] offered;
  logic [NUM_BANKS-1:0][SOURCES-1:0] winner;
  logic [NUM_BANKS-1:0][SOURCES-1:0] grant;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] same_row;
  logic [NUM_BANKS-1:0] arbitrate;

  always_comb begin
    for (int first = 0; first < NUM_LINKS; first++) begin
      for (int second = 0; second < NUM_LINKS; second++) begin
        same_row[first][second] = {head_sid[first], head_row[first]} == {head_sid[second], head_row[second]};
      end
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [NUM_LINKS-1:0] joined;

    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_request
      assign request[bank][link] = head_valid[link] && (head_row[link][1:0] == bank);
    end
    assign request[bank][SOURCE_ALLOC] = alloc_valid && (alloc_bank == bank);
    assign request[bank][SOURCE_SET] = set_pending && (set_pending_seq[8:7] == bank);
    assign offered[bank] = (request[bank][NUM_LINKS-1:0] != '0) ? {2'b00, request[bank][NUM_LINKS-1:0]}
                                                                 : request[bank];

    // Banks 0 and 2 accept in odd cycles and banks 1 and 3 in even ones, each every second cycle, so that
    // a link's updates to consecutive rows, which go to consecutive banks, can leave in consecutive cycles.
    assign arbitrate[bank] = (phase_odd ^ (bank % 2 == 1)) && !sweeping;

    sb_rr_arbiter #(.N(SOURCES)) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .enable(arbitrate[bank]),
      .request(offered[bank]),
      .grant(winner[bank])
    );

    always_comb begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        joined[link] = 1'b0;
        for (int picked = 0; picked < NUM_LINKS; picked++) begin
          joined[link] = joined[link] | (winner[bank][picked] && same_row[picked][link]);
        end
      end
    end

    assign grant[bank] = {winner[bank][SOURCES-1:NUM_LINKS], joined & request[bank][NUM_LINKS-1:0]};

    // Operation mux
    always_comb begin
      bank_valid[bank] = (winner[bank] != '0);
      bank_code[bank] = SB_MERGE;
      bank_row[bank] = '0;
      bank_mask[bank] = '0;
      bank_bit[bank] = '0;
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (grant[bank][link]) begin
          bank_row[bank] = bank_row[bank] | {head_sid[link], head_row[link][2]};
          bank_mask[bank] = bank_mask[bank] | head_mask[link];
        end
      end
      if (grant[bank][SOURCE_ALLOC]) begin
        bank_code[bank] = alloc_code;
        bank_row[bank] = alloc_row;
        bank_bit[bank] = alloc_bit;
      end
      if (grant[bank][SOURCE_SET]) begin
        bank_code[bank] = SB_SET;
        bank_row[bank] = {set_pending_sid, set_pending_seq[9]};
        bank_bit[bank] = set_pending_seq[6:0];
      end
    end
  end

  // ACCEPTANCES
  always_comb begin
    link_accept = '0;
    alloc_accept = 1'b0;
    set_accept = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      link_accept = link_accept | grant[bank][NUM_LINKS-1:0];
      alloc_accept = alloc_accept | grant[bank][SOURCE_ALLOC];
      set_accept = set_accept | grant[bank][SOURCE_SET];
    end
  end

  assign last_accept = link_accept & head_last;
  assign last_sid = head_sid;
  assign set_accept_sid = set_pending_sid;

  always_comb begin
    ops_accepted = '0;
    banks_waiting = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      ops_accepted = ops_accepted + 3'(bank_valid[bank]);
      banks_waiting = banks_waiting + 3'(request[bank] != '0);
    end
  end

endmodule
