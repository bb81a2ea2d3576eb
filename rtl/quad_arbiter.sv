// Bank arbiter: one access per bank group per cycle, chosen by priority.
// Highest first: an ALU read whose op has no spare grant edge left, an aged SFU read, a staged word, other
// ALU reads, other SFU reads. Older ops go first among ALU and SFU reads. Staged words go by rank (their
// wait, with a head start for ALU words) in three tiers, after the words that the quadrant puts first (a
// word in the last cycle of its bound, or ALU words when ALU staging fills).

module quad_arbiter
  import smrf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 3,
  parameter int SFU_ENTRIES = 2,
  parameter int WB_SLOTS = 7
) (
  input  logic [1:0][NUM_COLLECTORS-1:0] collector_request,
  input  logic [1:0][NUM_COLLECTORS-1:0] collector_urgent,
  input  logic [$clog2(NUM_COLLECTORS)-1:0] collector_oldest,
  input  logic [1:0][SFU_ENTRIES-1:0] sfu_request,
  input  logic [1:0][SFU_ENTRIES-1:0] sfu_aged,
  input  logic [$clog2(SFU_ENTRIES)-1:0] sfu_oldest,
  input  logic [1:0][WB_SLOTS-1:0] wb_request,
  input  logic [WB_SLOTS-1:0][3:0] wb_rank,
  input  logic [WB_SLOTS-1:0] wb_first,

  output logic [1:0][NUM_COLLECTORS-1:0] collector_grant,
  output logic [1:0][SFU_ENTRIES-1:0] sfu_grant,
  output logic [1:0][WB_SLOTS-1:0] wb_grant
);

  function automatic logic [NUM_COLLECTORS-1:0] oldest_collector(input logic [NUM_COLLECTORS-1:0] request,
                                                                   input int start);
    oldest_collector = '0;
    for (int step = NUM_COLLECTORS - 1; step >= 0; step--) begin
      for (int unit = 0; unit < NUM_COLLECTORS; unit++) begin
        if (unit == (start + step) % NUM_COLLECTORS && request[unit]) begin
          oldest_collector = '0;
          oldest_collector[unit] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [SFU_ENTRIES-1:0] oldest_entry(input logic [SFU_ENTRIES-1:0] request, input int start);
    oldest_entry = '0;
    for (int step = SFU_ENTRIES - 1; step >= 0; step--) begin
      for (int entry = 0; entry < SFU_ENTRIES; entry++) begin
        if (entry == (start + step) % SFU_ENTRIES && request[entry]) begin
          oldest_entry = '0;
          oldest_entry[entry] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [WB_SLOTS-1:0] first_slot(input logic [WB_SLOTS-1:0] request);
    first_slot = '0;
    for (int slot = WB_SLOTS - 1; slot >= 0; slot--) begin
      if (request[slot]) begin
        first_slot = '0;
        first_slot[slot] = 1'b1;
      end
    end
  endfunction

  // staged words by rank in three tiers, lowest slot first within a tier
  logic [WB_SLOTS-1:0] rank_high;
  logic [WB_SLOTS-1:0] rank_middle;

  always_comb begin
    for (int slot = 0; slot < WB_SLOTS; slot++) begin
      rank_high[slot] = wb_rank[slot] >= 4'd6;
      rank_middle[slot] = wb_rank[slot] >= 4'd3;
    end
  end

  function automatic logic [WB_SLOTS-1:0] oldest_slot(input logic [WB_SLOTS-1:0] request);
    if ((request & rank_high) != '0) begin
      oldest_slot = first_slot(request & rank_high);
    end else if ((request & rank_middle) != '0) begin
      oldest_slot = first_slot(request & rank_middle);
    end else begin
      oldest_slot = first_slot(request);
    end
  endfunction

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      collector_grant[group] = '0;
      sfu_grant[group] = '0;
      wb_grant[group] = '0;
      if (collector_urgent[group] != '0) begin
        collector_grant[group] = oldest_collector(collector_urgent[group], int'(collector_oldest));
      end else if (sfu_aged[group] != '0) begin
        sfu_grant[group] = oldest_entry(sfu_aged[group], int'(sfu_oldest));
      end else if ((wb_request[group] & wb_first) != '0) begin
        wb_grant[group] = oldest_slot(wb_request[group] & wb_first);
      end else if (wb_request[group] != '0) begin
        wb_grant[group] = oldest_slot(wb_request[group]);
      end else if (collector_request[group] != '0) begin
        collector_grant[group] = oldest_collector(collector_request[group], int'(collector_oldest));
      end else if (sfu_request[group] != '0) begin
        sfu_grant[group] = oldest_entry(sfu_request[group], int'(sfu_oldest));
      end
    end
  end

endmodule
