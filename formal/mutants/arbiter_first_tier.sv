// The bank arbiter against a copy with one mutation in the tier where ALU words go first

module arbiter_first_tier
  import smrf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic clk,
  input  logic [1:0][NUM_COLLECTORS-1:0] collector_request,
  input  logic [1:0][NUM_COLLECTORS-1:0] collector_urgent,
  input  logic [$clog2(NUM_COLLECTORS)-1:0] collector_oldest,
  input  logic [1:0][1:0] sfu_request,
  input  logic [1:0][1:0] sfu_aged,
  input  logic [0:0] sfu_oldest,
  input  logic [1:0][6:0] wb_request,
  input  logic [6:0][3:0] wb_rank,
  input  logic [6:0] wb_first
);

  logic [1:0][NUM_COLLECTORS-1:0] collector_grant [2];
  logic [1:0][1:0] sfu_grant [2];
  logic [1:0][6:0] wb_grant [2];

  quad_arbiter #(
    .NUM_COLLECTORS (NUM_COLLECTORS),
    .SFU_ENTRIES    (2),
    .WB_SLOTS       (7)
  ) u_original (
    .collector_request (collector_request),
    .collector_urgent  (collector_urgent),
    .collector_oldest  (collector_oldest),
    .sfu_request       (sfu_request),
    .sfu_aged          (sfu_aged),
    .sfu_oldest        (sfu_oldest),
    .wb_request        (wb_request),
    .wb_rank           (wb_rank),
    .wb_first          (wb_first),
    .collector_grant   (collector_grant[0]),
    .sfu_grant         (sfu_grant[0]),
    .wb_grant          (wb_grant[0])
  );

  quad_arbiter_mutant #(
    .NUM_COLLECTORS (NUM_COLLECTORS),
    .SFU_ENTRIES    (2),
    .WB_SLOTS       (7)
  ) u_mutant (
    .collector_request (collector_request),
    .collector_urgent  (collector_urgent),
    .collector_oldest  (collector_oldest),
    .sfu_request       (sfu_request),
    .sfu_aged          (sfu_aged),
    .sfu_oldest        (sfu_oldest),
    .wb_request        (wb_request),
    .wb_rank           (wb_rank),
    .wb_first          (wb_first),
    .collector_grant   (collector_grant[1]),
    .sfu_grant         (sfu_grant[1]),
    .wb_grant          (wb_grant[1])
  );

  // The quadrant marks only ALU slots 0 to 2 as going first (alu_first in smrf_quad).
  always_comb begin
    assume (wb_first[6:3] == '0);
    same_collector_grants: assert (collector_grant[0] == collector_grant[1]);
    same_sfu_grants: assert (sfu_grant[0] == sfu_grant[1]);
    same_staging_grants: assert (wb_grant[0] == wb_grant[1]);
  end

endmodule
