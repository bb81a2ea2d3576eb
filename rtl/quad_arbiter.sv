// Bank arbiter: one access per bank group per cycle, chosen by priority.
// Highest first: an ALU read whose op has no spare grant edge left, an aged SFU read, a staged word, other
// ALU reads, other SFU reads. Older ops go first among ALU and SFU reads, and the staged word with the
// highest rank (its wait, with a head start for ALU words) goes first among staged words.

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

  output logic [1:0][NUM_COLLECTORS-1:0] collector_grant,
  output logic [1:0][SFU_ENTRIES-1:0] sfu_grant,
  output logic [1:0][WB_SLOTS-1:0] wb_grant
);

  function automatic logic [NUM_COLLECTORS-1:0] oldest_collector(input logic [NUM_COLLECTORS-1:0] request,
                                                                   input int start);
    oldest_collector = '0;
    for (int step = NUM_COLLECTORS - 1; step >= 0; step--) begin
      if (request[(start + step) % NUM_COLLECTORS]) begin
        oldest_collector = '0;
        oldest_collector[(start + step) % NUM_COLLECTORS] = 1'b1;
      end
    end
  endfunction

  function automatic logic [SFU_ENTRIES-1:0] oldest_entry(input logic [SFU_ENTRIES-1:0] request, input int start);
    oldest_entry = '0;
    for (int step = SFU_ENTRIES - 1; step >= 0; step--) begin
      if (request[(start + step) % SFU_ENTRIES]) begin
        oldest_entry = '0;
        oldest_entry[(start + step) % SFU_ENTRIES] = 1'b1;
      end
    end
  endfunction

  // highest rank, then lowest slot
  function automatic logic [WB_SLOTS-1:0] oldest_slot(input logic [WB_SLOTS-1:0] request,
                                                      input logic [WB_SLOTS-1:0][3:0] rank);
    logic [3:0] best;
    oldest_slot = '0;
    best = '0;
    for (int slot = 0; slot < WB_SLOTS; slot++) begin
      if (request[slot] && (oldest_slot == '0 || rank[slot] > best)) begin
        oldest_slot = '0;
        oldest_slot[slot] = 1'b1;
        best = rank[slot];
      end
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
      end else if (wb_request[group] != '0) begin
        wb_grant[group] = oldest_slot(wb_request[group], wb_rank);
      end else if (collector_request[group] != '0) begin
        collector_grant[group] = oldest_collector(collector_request[group], int'(collector_oldest));
      end else if (sfu_request[group] != '0) begin
        sfu_grant[group] = oldest_entry(sfu_request[group], int'(sfu_oldest));
      end
    end
  end

endmodule
