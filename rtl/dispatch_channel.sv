// Assign channel of one link: new and retried entries under the link's credits.
module dispatch_channel import ampdu_pkg::*; #(
  parameter int FREE_LAG = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic hold,

  // NEW ENTRY
  input  logic new_valid,                      // a checked descriptor waits
  input  logic new_in_mask,                    // and its session includes this link
  input  logic new_push,
  input  logic [SID_W-1:0] new_sid,
  input  logic [LEN_W-1:0] new_len,
  input  logic [HANDLE_W-1:0] new_handle,
  input  logic new_numbered,
  input  logic [SEQ_W-1:0] new_seq,
  output logic new_room,

  // PULL ANSWER
  input  logic answer_valid,
  input  logic [1:0] answer_kind,
  input  logic [63:0] answer_data,
  output logic answer_take,

  // LINK
  output logic asg_valid,
  output logic [1:0] asg_kind,
  output logic [63:0] asg_data,
  input  logic asg_credit,

  // SLOT ACCOUNTING
  output logic slot_done
);

  localparam int CREDIT_W = $clog2(CHANNEL_CREDITS + 1);
  localparam int SENT_W = $clog2(CHANNEL_CREDITS);

  logic [CREDIT_W-1:0] credits;                  // less a push of the last cycle
  logic pushed;
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] credits_after_send;
  logic credit_q;
  logic batch_open;
  logic can_send;
  logic send_answer;
  logic send;
  logic data_load;
  logic data_clk;
  slot_entry_t new_entry;
  logic [CHANNEL_CREDITS-1:0] sent_takes_slot;    // per outstanding entry, in send order
  logic [SENT_W-1:0] sent_write;
  logic [SENT_W-1:0] sent_read;
  logic [FREE_LAG-1:0] lag;

  // SEND CHOICE
  // An answer entry goes first, and a new entry waits while a pull's answer is open, so END closes its batch.
  // Room comes from flops alone, and credits takes a push one cycle late through pushed, so the steering
  // decision only reaches flops without logic after them.
  assign can_send = (credits != '0) & ~(pushed & (credits == CREDIT_W'(1))) & ~hold;
  assign send_answer = can_send & answer_valid;
  assign new_room = can_send & ~answer_valid & ~batch_open;
  assign send = send_answer | new_push;
  assign credits_kept = credits + CREDIT_W'(credit_q) - CREDIT_W'(pushed);
  assign credits_after_send = credits_kept - 1'b1;
  assign answer_take = send_answer;

  // NEW ENTRY
  // The data register takes the waiting descriptor whenever it could be pushed here, and asg_valid tells
  // whether it was.
  assign data_load = send_answer | (new_room & new_valid & new_in_mask);

  always_comb begin
    new_entry = '0;
    new_entry.seq = new_seq;
    new_entry.seq_valid = new_numbered;
    new_entry.sid = new_sid;
    new_entry.len = new_len;
    new_entry.handle = new_handle;
  end

  // OUTPUT REGISTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asg_valid <= 1'b0;
      asg_kind <= ASG_NEW;
      credits <= CREDIT_W'(CHANNEL_CREDITS);
      pushed <= 1'b0;
      credit_q <= 1'b0;
      batch_open <= 1'b0;
    end else begin
      asg_valid <= send;
      if (data_load) begin
        asg_kind <= send_answer ? answer_kind : ASG_NEW;
      end
      credits <= send_answer ? credits_after_send : credits_kept;
      pushed <= new_push;
      credit_q <= asg_credit;
      if (send_answer) begin
        batch_open <= (answer_kind == ASG_RETRY);
      end
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    asg_data <= send_answer ? answer_data : new_entry;
  end

  // SLOT ACCOUNTING
  // free_slots counts a taken entry some cycles after its credit, so each one stays in flight for FREE_LAG
  // more cycles. The kind of the next entry is written whenever a credit is free, which keeps the send
  // decision to the pointer alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_takes_slot <= '0;
      sent_write <= '0;
      sent_read <= '0;
      lag <= '0;
    end else begin
      if (can_send) begin
        sent_takes_slot[sent_write] <= ~(answer_valid & (answer_kind == ASG_END));
      end
      if (send) begin
        sent_write <= sent_write + 1'b1;
      end
      if (credit_q) begin
        sent_read <= sent_read + 1'b1;
      end
      lag <= {lag[FREE_LAG-2:0], credit_q & sent_takes_slot[sent_read]};
    end
  end

  assign slot_done = lag[FREE_LAG-1];

endmodule
