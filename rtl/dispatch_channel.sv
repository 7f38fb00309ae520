// Assign channel of one link: new and retried entries under the link's credits.
module dispatch_channel import ampdu_pkg::*; #(
  parameter int FREE_LAG = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,

  // NEW ENTRY
  input  logic new_push,
  input  logic [SID_W-1:0] new_sid,
  input  logic [LEN_W-1:0] new_len,
  input  logic [HANDLE_W-1:0] new_handle,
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

  logic pending_valid;
  logic [SID_W-1:0] pending_sid;
  logic [LEN_W-1:0] pending_len;
  logic [HANDLE_W-1:0] pending_handle;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] credits_after_send;
  logic credit_q;
  logic batch_open;
  logic can_send;
  logic send_answer;
  logic send_new;
  logic send;
  slot_entry_t new_entry;
  logic [CHANNEL_CREDITS-1:0] sent_takes_slot;    // per outstanding entry, in send order
  logic [SENT_W-1:0] sent_write;
  logic [SENT_W-1:0] sent_read;
  logic [FREE_LAG-1:0] lag;

  // SEND CHOICE
  // An answer entry goes first, and a new entry waits while a pull's answer is open, so END closes its batch.
  assign can_send = (credits != '0) & ~hold;
  assign send_answer = can_send & answer_valid;
  assign send_new = can_send & ~answer_valid & ~batch_open & pending_valid;
  assign send = send_answer | send_new;
  assign credits_kept = credits + CREDIT_W'(credit_q);
  assign credits_after_send = credits_kept - 1'b1;
  assign answer_take = send_answer;
  // Room is taken from the flop alone to keep the channel's credits off the steering path, so one link
  // takes a new entry every second cycle at most.
  assign new_room = ~pending_valid;

  // PENDING NEW ENTRY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= new_push | (pending_valid & ~send_new);
    end
  end

  // The fields are taken every cycle while the register is empty, so the push only sets the valid flop.
  always_ff @(posedge clk) begin
    if (!pending_valid) begin
      pending_sid <= new_sid;
      pending_len <= new_len;
      pending_handle <= new_handle;
    end
  end

  always_comb begin
    new_entry = '0;
    new_entry.sid = pending_sid;
    new_entry.len = pending_len;
    new_entry.handle = pending_handle;
  end

  // OUTPUT REGISTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asg_valid <= 1'b0;
      asg_kind <= ASG_NEW;
      credits <= CREDIT_W'(CHANNEL_CREDITS);
      credit_q <= 1'b0;
      batch_open <= 1'b0;
    end else begin
      asg_valid <= send;
      if (send) begin
        asg_kind <= send_answer ? answer_kind : ASG_NEW;
      end
      credits <= send ? credits_after_send : credits_kept;
      credit_q <= asg_credit;
      if (send_answer) begin
        batch_open <= (answer_kind == ASG_RETRY);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      asg_data <= send_answer ? answer_data : new_entry;
    end
  end

  // SLOT ACCOUNTING
  // free_slots counts a taken entry some cycles after its credit, so each one stays in flight for FREE_LAG more cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_takes_slot <= '0;
      sent_write <= '0;
      sent_read <= '0;
      lag <= '0;
    end else begin
      if (send) begin
        sent_takes_slot[sent_write] <= ~(answer_valid & (answer_kind == ASG_END));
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
