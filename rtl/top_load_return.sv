// Load return: mem_ld beats are registered at the south edge on the free-running clock, then take one
// register hop to the quadrant named in the tag. Each quadrant grants two whole-register slots of load
// staging; a register's group 0 beat takes one and the quadrant's ld_credit pulse gives it back.
// mem_ld_ready is registered and is high only while every quadrant has a free slot after this edge.

module top_load_return
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // memory pipe
  input  logic mem_ld_valid,
  output logic mem_ld_ready,
  input  logic [TAG_BITS-1:0] mem_ld_tag,
  input  logic [BEAT_BITS-1:0] mem_ld_data,

  // hop registers to the quadrants
  output logic [3:0] ld_valid,
  output logic [3:0][WARP_BITS-1:0] ld_warp,
  output logic [3:0][REG_BITS-1:0] ld_dst,
  output logic [3:0][1:0] ld_group,
  output logic [3:0][7:0] ld_mask,
  output logic [3:0][BEAT_BITS-1:0] ld_data,
  input  logic [3:0] ld_credit,

  output logic [3:0] load_wake
);

  localparam logic [1:0] FULL_CREDITS = 2'(STAGING_WORDS);

  logic accept;
  logic [1:0] tag_quadrant;
  logic [1:0] tag_group;

  assign accept = mem_ld_valid && mem_ld_ready;
  assign tag_quadrant = mem_ld_tag[20:19];
  assign tag_group = mem_ld_tag[9:8];

  // south-edge register
  logic [3:0] south_for_quadrant;
  logic [TAG_BITS-3:0] south_tag;
  logic [BEAT_BITS-1:0] south_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_for_quadrant <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        south_for_quadrant[q] <= accept && (tag_quadrant == 2'(q));
      end
    end
  end

  // The beat is read only at the next edge, so it loads at every edge, with no enable (or clock gate)
  // behind mem_ld_valid.
  always_ff @(posedge clk) begin
    south_tag <= mem_ld_tag[TAG_BITS-3:0];
    south_data <= mem_ld_data;
  end

  assign load_wake = south_for_quadrant;

  // hop registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      ld_valid <= south_for_quadrant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_warp <= '0;
      ld_dst <= '0;
      ld_group <= '0;
      ld_mask <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (south_for_quadrant[q]) begin
          ld_warp[q] <= south_tag[18:15];
          ld_dst[q] <= south_tag[14:10];
          ld_group[q] <= south_tag[9:8];
          ld_mask[q] <= south_tag[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (south_for_quadrant[q]) begin
        ld_data[q] <= south_data;
      end
    end
  end

  // load credits
  // Whether a quadrant runs out is worked out from the count and the credit pulse for every outcome of the
  // incoming tag, so the tag only selects among the ready terms on its way to mem_ld_ready. The terms are
  // kept as nets so that synthesis leaves the select last: the tag arrives from the south edge with most
  // of the cycle gone.
  logic [3:0][1:0] credits;
  logic [3:0][1:0] credits_next;
  logic [3:0] take;
  logic [3:0] empty_if_take;
  logic [3:0] empty_if_not;
  (* keep *) logic [3:0] ready_if_take;
  (* keep *) logic ready_if_none;
  logic take_any;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      take[q] = accept && (tag_quadrant == 2'(q)) && (tag_group == 2'd0);
      credits_next[q] = credits[q] - 2'(take[q]) + 2'(ld_credit[q]);
      empty_if_take[q] = ld_credit[q] ? credits[q] == 2'd0 : credits[q] == 2'd1;
      empty_if_not[q] = ld_credit[q] ? credits[q] == 2'd3 : credits[q] == 2'd0;
    end
    ready_if_none = !(|empty_if_not);
    for (int q = 0; q < 4; q++) begin
      ready_if_take[q] = !empty_if_take[q];
      for (int other = 0; other < 4; other++) begin
        if (other != q) begin
          ready_if_take[q] = ready_if_take[q] && !empty_if_not[other];
        end
      end
    end
  end

  assign take_any = accept && (tag_group == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {4{FULL_CREDITS}};
      mem_ld_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      mem_ld_ready <= take_any ? ready_if_take[tag_quadrant] : ready_if_none;
    end
  end

  // checks
  for (genvar q = 0; q < 4; q++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      credits[q] <= FULL_CREDITS);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(take[q] && (credits[q] == 2'd0)));

    assert property (@(posedge clk) disable iff (!rst_n)
      !(ld_credit[q] && !take[q] && (credits[q] == FULL_CREDITS)));
  end

endmodule
