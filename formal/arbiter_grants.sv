// One access per bank group and edge at the quadrant's bank arbiter, for any request pattern

module arbiter_grants #(
  parameter int NUM_COLLECTORS = 3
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

  logic [1:0][NUM_COLLECTORS-1:0] collector_grant;
  logic [1:0][1:0] sfu_grant;
  logic [1:0][6:0] wb_grant;

  quad_arbiter #(
    .NUM_COLLECTORS (NUM_COLLECTORS),
    .SFU_ENTRIES    (2),
    .WB_SLOTS       (7)
  ) u_arbiter (
    .collector_request (collector_request),
    .collector_urgent  (collector_urgent),
    .collector_oldest  (collector_oldest),
    .sfu_request       (sfu_request),
    .sfu_aged          (sfu_aged),
    .sfu_oldest        (sfu_oldest),
    .wb_request        (wb_request),
    .wb_rank           (wb_rank),
    .wb_first          (wb_first),
    .collector_grant   (collector_grant),
    .sfu_grant         (sfu_grant),
    .wb_grant          (wb_grant)
  );

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic [NUM_COLLECTORS+1+7:0] grants;

    assign grants = {collector_grant[group], sfu_grant[group], wb_grant[group]};

    always_comb begin
      one_access: assert ((grants & (grants - 1'b1)) == '0);
      collector_granted_on_request: assert ((collector_grant[group]
                                             & ~(collector_request[group] | collector_urgent[group])) == '0);
      sfu_granted_on_request: assert ((sfu_grant[group] & ~(sfu_request[group] | sfu_aged[group])) == '0);
      word_granted_on_request: assert ((wb_grant[group] & ~wb_request[group]) == '0);
    end
  end

endmodule
