// Shared sizes, field positions and codes of the A-MPDU transmit engine.
package ampdu_pkg;

  // SIZES
  localparam int NUM_LINKS = 4;
  localparam int NUM_SESSIONS = 128;
  localparam int SID_W = 7;
  localparam int SEQ_W = 12;
  localparam int LEN_W = 14;
  localparam int HANDLE_W = 22;
  localparam int RETRY_W = 4;
  localparam int SLOTS = 512;
  localparam int SLOT_W = 9;
  localparam int FREE_W = 10;
  localparam int MAX_AMPDU_MPDUS = 64;
  localparam int AMPDU_LIMIT_W = 24;
  localparam int ROW_BITS = 128;
  localparam int NUM_BANKS = 4;
  localparam int WINDOW_MAX = 1024;
  localparam int MAX_MPDU_BYTES = 11454;

  // Bitmap bits resolved per cycle (accepted range 32 to 128)
  localparam int BA_BITS_PER_CYCLE = 64;

  // Credits on each partition-to-top channel, and the receiver's buffer depth
  localparam int CHANNEL_CREDITS = 4;

  // Outstanding sequence requests per link
  localparam int SEQ_REQ_OUTSTANDING = 2;

  // Outstanding sequence requests of the descriptor input, and the depth of its descriptor buffer
  localparam int INPUT_REQ_OUTSTANDING = 4;

  // Free slots needed before the top places a new MPDU in a link
  localparam int ADMIT_FREE_SLOTS = 64;

  // Cycles a free link with nothing queued waits before it pulls again
  localparam int PULL_REPEAT_CYCLES = 16;

  localparam logic [7:0] DELIMITER_SIGNATURE = 8'h4E;

  // QUEUE MANAGER DESCRIPTOR (qm_desc_data)
  localparam int QM_SID_LSB = 0;
  localparam int QM_LEN_LSB = 8;
  localparam int QM_HANDLE_LSB = 32;

  // SLOT ENTRY (asg_data, rty_data, slot SRAM word)
  localparam int SE_SEQ_LSB = 0;
  localparam int SE_SEQ_VALID = 12;
  localparam int SE_LEN_LSB = 13;
  localparam int SE_SID_LSB = 27;
  localparam int SE_RETRY_LSB = 34;
  localparam int SE_EXCLUDE_LSB = 38;
  localparam int SE_HANDLE_LSB = 42;

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;     // [63:42]
    logic [NUM_LINKS-1:0] exclude;   // [41:38] links the MPDU is too long for
    logic [RETRY_W-1:0] retries;     // [37:34] failed transmissions so far
    logic [SID_W-1:0] sid;           // [33:27]
    logic [LEN_W-1:0] len;           // [26:13] MPDU length in bytes
    logic seq_valid;                 // [12]
    logic [SEQ_W-1:0] seq;           // [11:0]
  } slot_entry_t;

  // MPDU DESCRIPTOR (mpdu_data)
  typedef struct packed {
    logic [15:0] ampdu_number;       // [127:112] A-MPDU count of this link, from 0 after reset
    logic [23:0] offset;             // [111:88] subframe byte offset in the A-MPDU
    logic [5:0] index;               // [87:82] MPDU index in the A-MPDU
    logic [RETRY_W-1:0] retries;     // [81:78]
    logic retry;                     // [77]
    logic last;                      // [76]
    logic first;                     // [75]
    logic [1:0] pad;                 // [74:73] padding bytes after the subframe
    logic [HANDLE_W-1:0] handle;     // [72:51]
    logic [SID_W-1:0] sid;           // [50:44]
    logic [SEQ_W-1:0] seq;           // [43:32]
    logic [31:0] delimiter;          // [31:0]
  } mpdu_desc_t;

  // BLOCK-ACK REPORT HEADER (first ba_data beat)
  localparam int BA_SID_LSB = 0;
  localparam int BA_SSN_LSB = 7;
  localparam int BA_SIZE_LSB = 19;
  localparam int BA_NO_BA = 21;

  // Bitmap size codes: 64, 256, 512 and 1024 bits
  localparam logic [1:0] BA_SIZE_64 = 2'd0;
  localparam logic [1:0] BA_SIZE_256 = 2'd1;
  localparam logic [1:0] BA_SIZE_512 = 2'd2;
  localparam logic [1:0] BA_SIZE_1024 = 2'd3;

  // ASSIGN CHANNEL KINDS (asg_kind)
  localparam logic [1:0] ASG_NEW = 2'd0;
  localparam logic [1:0] ASG_RETRY = 2'd1;
  localparam logic [1:0] ASG_END = 2'd2;

  // LINK STATE ROW
  localparam int LS_LIMIT_LSB = 0;
  localparam int LS_COUNT_LSB = 24;

  // Link register reached over cfg with cfg_addr[7] set
  localparam logic [7:0] LINK_REG_REPORT_DROPS = 8'h80;

  // SCOREBOARD OPERATIONS
  localparam logic [1:0] SB_MERGE = 2'd0;
  localparam logic [1:0] SB_SET = 2'd1;
  localparam logic [1:0] SB_WALK = 2'd2;
  localparam logic [1:0] SB_CLEAR = 2'd3;

  // Delimiter CRC-8: x^8 + x^2 + x + 1 over B0 to B15, preset to ones, sent inverted with c7 in B16
  function automatic logic [7:0] delimiter_crc(input logic [15:0] bits);
    logic [7:0] state;
    logic feedback;
    logic [7:0] result;
    state = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = bits[i] ^ state[7];
      state = {state[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    for (int i = 0; i < 8; i++) begin
      result[i] = ~state[7-i];
    end
    return result;
  endfunction

  function automatic logic [31:0] make_delimiter(input logic [LEN_W-1:0] len, input logic eof);
    logic [15:0] low;
    low = {len[11:0], len[13:12], 1'b0, eof};
    return {DELIMITER_SIGNATURE, delimiter_crc(low), low};
  endfunction

endpackage
