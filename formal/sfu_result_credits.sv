// SFU partition's result credits, with each quadrant's SFU staging as the credit source

module sfu_result_credits
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sfu_rsp_valid,
  input  logic [TAG_BITS-1:0] sfu_rsp_tag,
  input  logic [BEAT_BITS-1:0] sfu_rsp_data,
  input  logic [3:0] staging_frees
);

  localparam logic [1:0] FULL_CREDITS = 2'(STAGING_WORDS);

  logic sfu_rsp_ready;
  logic [3:0] res_valid;
  logic [3:0][WARP_BITS-1:0] res_warp;
  logic [3:0][REG_BITS-1:0] res_dst;
  logic [3:0][1:0] res_group;
  logic [3:0][7:0] res_mask;
  logic [3:0][BEAT_BITS-1:0] res_data;
  logic [3:0] res_credit;
  logic [3:0] res_wake;
  logic holding;

  sfu_result_return u_return (
    .clk           (clk),
    .rst_n         (rst_n),
    .sfu_rsp_valid (sfu_rsp_valid),
    .sfu_rsp_ready (sfu_rsp_ready),
    .sfu_rsp_tag   (sfu_rsp_tag),
    .sfu_rsp_data  (sfu_rsp_data),
    .res_valid     (res_valid),
    .res_warp      (res_warp),
    .res_dst       (res_dst),
    .res_group     (res_group),
    .res_mask      (res_mask),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .res_wake      (res_wake),
    .holding       (holding)
  );

  // Quadrant staging: a group 0 beat opens a word, and a held word may free its slot and return its
  // credit at any edge. The quadrants are reset with the SFU partition.
  logic [3:0][1:0] words_held;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      res_credit[q] = staging_frees[q] && words_held[q] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_held <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        words_held[q] <= words_held[q] + 2'(res_valid[q] && res_group[q] == 2'd0) - 2'(res_credit[q]);
      end
    end
  end

  // start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // words on their way to a quadrant
  logic [3:0][1:0] in_flight;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      in_flight[q] = 2'(u_return.beat_for_quadrant[q] && u_return.beat_tag[9:8] == 2'd0)
                   + 2'(res_valid[q] && res_group[q] == 2'd0);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    always_comb begin
      if (!first_cycle) begin
        // bounds
        result_credit_bound: assert (u_return.credits[q] <= FULL_CREDITS);
        result_credit_taken: assert (!(u_return.take[q] && u_return.credits[q] == 2'd0));
        staging_bound: assert (words_held[q] <= FULL_CREDITS);

        // every credit is at the SFU partition, on its way, or held by a staged word
        result_credit_sum: assert (3'(u_return.credits[q]) + 3'(in_flight[q]) + 3'(words_held[q])
                                   == 3'(FULL_CREDITS));
      end
    end
  end

endmodule
