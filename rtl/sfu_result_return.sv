// SFU result return: sfu_rsp beats go through a register at the south end, then a link register at the
// partition edge facing the quadrant named in the tag. Each quadrant grants two whole-register slots;
// a register's group 0 beat takes one and the quadrant's credit pulse gives it back. sfu_rsp_ready is
// registered and is high only while every quadrant has a free slot after this edge.

module sfu_result_return
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SFU response link
  input  logic sfu_rsp_valid,
  output logic sfu_rsp_ready,
  input  logic [TAG_BITS-1:0] sfu_rsp_tag,
  input  logic [BEAT_BITS-1:0] sfu_rsp_data,

  // result links to the quadrants
  output logic [3:0] res_valid,
  output logic [3:0][WARP_BITS-1:0] res_warp,
  output logic [3:0][REG_BITS-1:0] res_dst,
  output logic [3:0][1:0] res_group,
  output logic [3:0][7:0] res_mask,
  output logic [3:0][BEAT_BITS-1:0] res_data,
  input  logic [3:0] res_credit,
  output logic [3:0] res_wake,

  output logic holding
);

  localparam logic [1:0] FULL_CREDITS = 2'(STAGING_WORDS);

  logic accept;
  logic [1:0] tag_quadrant;
  logic [1:0] tag_group;

  assign accept = sfu_rsp_valid && sfu_rsp_ready;
  assign tag_quadrant = sfu_rsp_tag[20:19];
  assign tag_group = sfu_rsp_tag[9:8];

  // south register
  logic [3:0] beat_for_quadrant;
  logic [TAG_BITS-3:0] beat_tag;
  logic [BEAT_BITS-1:0] beat_data;

  // The wake ports have register copies of their own, so that their output delay carries no internal load.
  logic [3:0] wake_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_for_quadrant <= '0;
      wake_q <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        beat_for_quadrant[q] <= accept && (tag_quadrant == 2'(q));
        wake_q[q] <= accept && (tag_quadrant == 2'(q));
      end
    end
  end

  // The beat is read only at the next edge, so it loads at every edge, with no enable (or clock gate)
  // behind sfu_rsp_valid.
  always_ff @(posedge clk) begin
    beat_tag <= sfu_rsp_tag[TAG_BITS-3:0];
    beat_data <= sfu_rsp_data;
  end

  // The wake leaves one cycle ahead of the link register so that the quadrant's root opens in time.
  assign res_wake = wake_q;

  // link registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
    end else begin
      res_valid <= beat_for_quadrant;
    end
  end

  // The control fields load every cycle and are zero without a beat, so they are known one edge into
  // reset without a reset of their own.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      res_warp[q] <= beat_for_quadrant[q] ? beat_tag[18:15] : '0;
      res_dst[q] <= beat_for_quadrant[q] ? beat_tag[14:10] : '0;
      res_group[q] <= beat_for_quadrant[q] ? beat_tag[9:8] : '0;
      res_mask[q] <= beat_for_quadrant[q] ? beat_tag[7:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (beat_for_quadrant[q]) begin
        res_data[q] <= beat_data;
      end
    end
  end

  // result credits
  // Whether a quadrant runs out is worked out from the count and the credit pulse for both outcomes of the
  // incoming tag, so the tag only selects between two ready terms on its way to sfu_rsp_ready.
  logic [3:0][1:0] credits;
  logic [3:0][1:0] credits_next;
  logic [3:0] take;
  logic [3:0] empty_if_take;
  logic [3:0] empty_if_not;
  logic [3:0] space_next;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      take[q] = accept && (tag_quadrant == 2'(q)) && (tag_group == 2'd0);
      credits_next[q] = credits[q] - 2'(take[q]) + 2'(res_credit[q]);
      empty_if_take[q] = res_credit[q] ? credits[q] == 2'd0 : credits[q] == 2'd1;
      empty_if_not[q] = res_credit[q] ? credits[q] == 2'd3 : credits[q] == 2'd0;
      space_next[q] = take[q] ? !empty_if_take[q] : !empty_if_not[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {4{FULL_CREDITS}};
      sfu_rsp_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      sfu_rsp_ready <= &space_next;
    end
  end

  logic credits_out;

  always_comb begin
    credits_out = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (credits[q] != FULL_CREDITS) begin
        credits_out = 1'b1;
      end
    end
  end

  assign holding = (|beat_for_quadrant) || (|res_valid) || credits_out;

  // checks
  for (genvar q = 0; q < 4; q++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      credits[q] <= FULL_CREDITS);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(take[q] && (credits[q] == 2'd0)));

    assert property (@(posedge clk) disable iff (!rst_n)
      !(res_credit[q] && !take[q] && (credits[q] == FULL_CREDITS)));
  end

endmodule
