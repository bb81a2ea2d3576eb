// Top's load credits, with each quadrant's load staging as the credit source

module load_credits
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mem_ld_valid,
  input  logic [TAG_BITS-1:0] mem_ld_tag,
  input  logic [BEAT_BITS-1:0] mem_ld_data,
  input  logic [3:0] staging_frees
);

  localparam logic [1:0] FULL_CREDITS = 2'(STAGING_WORDS);

  logic mem_ld_ready;
  logic [3:0] ld_valid;
  logic [3:0][WARP_BITS-1:0] ld_warp;
  logic [3:0][REG_BITS-1:0] ld_dst;
  logic [3:0][1:0] ld_group;
  logic [3:0][7:0] ld_mask;
  logic [3:0][BEAT_BITS-1:0] ld_data;
  logic [3:0] ld_credit;
  logic [3:0] load_wake;

  top_load_return u_return (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_ld_valid (mem_ld_valid),
    .mem_ld_ready (mem_ld_ready),
    .mem_ld_tag   (mem_ld_tag),
    .mem_ld_data  (mem_ld_data),
    .ld_valid     (ld_valid),
    .ld_warp      (ld_warp),
    .ld_dst       (ld_dst),
    .ld_group     (ld_group),
    .ld_mask      (ld_mask),
    .ld_data      (ld_data),
    .ld_credit    (ld_credit),
    .load_wake    (load_wake)
  );

  // Quadrant staging: a group 0 beat opens a word, and a held word may free its slot and return its
  // credit at any edge. The quadrants are reset with the top.
  logic [3:0][1:0] words_held;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      ld_credit[q] = staging_frees[q] && words_held[q] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_held <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        words_held[q] <= words_held[q] + 2'(ld_valid[q] && ld_group[q] == 2'd0) - 2'(ld_credit[q]);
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
      in_flight[q] = 2'(u_return.south_for_quadrant[q] && u_return.south_tag[9:8] == 2'd0)
                   + 2'(ld_valid[q] && ld_group[q] == 2'd0);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    always_comb begin
      if (!first_cycle) begin
        // bounds
        load_credit_bound: assert (u_return.credits[q] <= FULL_CREDITS);
        load_credit_taken: assert (!(u_return.take[q] && u_return.credits[q] == 2'd0));
        staging_bound: assert (words_held[q] <= FULL_CREDITS);

        // every credit is at the top, on its way, or held by a staged word
        load_credit_sum: assert (3'(u_return.credits[q]) + 3'(in_flight[q]) + 3'(words_held[q])
                                 == 3'(FULL_CREDITS));
      end
    end
  end

endmodule
