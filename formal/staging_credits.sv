// Credits of a quadrant's SFU or load staging, with a sender that keeps the link's credit rules

module staging_credits
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // sender
  input  logic send,
  input  logic [WARP_BITS-1:0] beat_warp,
  input  logic [REG_BITS-1:0] beat_dst,
  input  logic [LANES-1:0] beat_mask,

  // the rest of the quadrant
  input  logic [THREADS-1:0] yield_mask,
  input  logic yield_lead,
  input  logic finish_covered,
  input  logic [1:0][THREADS-1:0] taken_mask,
  input  logic [1:0] lead_lost,
  input  logic [1:0] covered_now,
  input  logic [1:0][THREADS-1:0] gap_mask,
  input  logic [1:0] grant_merge,
  input  logic [1:0] write_start,
  input  logic [1:0] merge_load
);

  localparam int SLOTS = STAGING_WORDS;
  localparam logic [1:0] FULL_CREDITS = 2'(STAGING_WORDS);

  // Sender: a register's four beats in order, gaps allowed, a new register only with a credit.
  logic [1:0] credits;
  logic open;
  logic [1:0] next_group;
  logic beat_valid;
  logic [1:0] beat_group;
  logic credit;

  assign beat_valid = send;
  assign beat_group = open ? next_group : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= FULL_CREDITS;
      open <= 1'b0;
      next_group <= 2'd0;
    end else begin
      credits <= credits - 2'(send && !open) + 2'(credit);
      if (send) begin
        open <= beat_group != 2'd3;
        next_group <= beat_group + 2'd1;
      end
    end
  end

  logic finish;
  logic [8:0] finish_tag_next;
  logic [THREADS-1:0] finish_mask;
  logic [1:0] slot_complete;
  logic [1:0] slot_writing;
  logic [1:0] slot_lead;
  logic [1:0] slot_merging;
  logic [1:0][8:0] slot_tag;
  logic [1:0][8:0] slot_tag_next;
  logic [1:0][THREADS-1:0] slot_mask;
  logic [1:0][LANES-1:0][WORD_BITS-1:0] slot_data;
  logic [1:0] request_write;
  logic [1:0] request_merge;
  logic [1:0][3:0] request_rank;
  logic [1:0] waited;
  logic [1:0][1:0] assembling_accesses;
  logic assembling;
  logic busy;

  quad_staging #(
    .SLOTS      (SLOTS),
    .CREDITS    (1'b1),
    .RANK_START (4'd0)
  ) u_staging (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_warp       (beat_warp),
    .beat_dst        (beat_dst),
    .beat_group      (beat_group),
    .beat_mask       (beat_mask),
    .beat_data       ('0),
    .finish          (finish),
    .finish_tag_next (finish_tag_next),
    .finish_mask     (finish_mask),
    .yield_mask      (yield_mask),
    .yield_lead      (yield_lead),
    .finish_covered  (finish_covered),
    .taken_mask      (taken_mask),
    .lead_lost       (lead_lost),
    .covered_now     (covered_now),
    .slot_complete   (slot_complete),
    .slot_writing    (slot_writing),
    .slot_lead       (slot_lead),
    .slot_merging    (slot_merging),
    .slot_tag        (slot_tag),
    .slot_tag_next   (slot_tag_next),
    .slot_mask       (slot_mask),
    .slot_data       (slot_data),
    .gap_mask        (gap_mask),
    .request_write   (request_write),
    .request_merge   (request_merge),
    .request_rank    (request_rank),
    .waited          (waited),
    .grant_merge     (grant_merge),
    .write_start     (write_start),
    .merge_load      (merge_load),
    .merge_data      ('0),
    .assembling_accesses (assembling_accesses),
    .assembling      (assembling),
    .credit          (credit),
    .busy            (busy)
  );

  // start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // The quadrant writes only complete words and grants a merge read only to a word that asks for one.
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    assume (!send || open || credits != 2'd0);
    assume ((write_start & ~slot_complete) == '0);
    assume ((grant_merge & ~request_merge) == '0);
  end

  // words held in the slots and credits owed on the way back
  logic [2:0] words_held;
  logic [2:0] credits_owed;

  always_comb begin
    words_held = 3'(u_staging.state_q[0] != 2'd0) + 3'(u_staging.state_q[1] != 2'd0);
    credits_owed = 3'(u_staging.owed_q) + 3'(u_staging.freed_q[0]) + 3'(u_staging.freed_q[1]) + 3'(u_staging.credit_q);
  end

  always_comb begin
    if (!first_cycle && rst_n) begin
      // bounds
      sender_credit_bound: assert (credits <= FULL_CREDITS);
      staging_credit_bound: assert (u_staging.owed_sum <= 3'(SLOTS));
      free_slot_on_start: assert (!(beat_valid && beat_group == 2'd0) || u_staging.free_slot != '0);

      // every credit is at the sender, held by a staged word, or on its way back
      staging_credit_sum: assert (3'(credits) + words_held + credits_owed == 3'(FULL_CREDITS));

      // the open register is the one word being assembled
      open_past_first_beat: assert (!open || next_group != 2'd0);
      one_word_assembling: assert (open == (u_staging.assembling_q != '0)
                                   && u_staging.assembling_q != 2'b11);
      assembling_slot: assert (u_staging.assembling_q == {u_staging.state_q[1] == 2'd1, u_staging.state_q[0] == 2'd1});
    end
  end

endmodule
