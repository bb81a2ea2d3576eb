// Operand collector unit: one ALU op and its three 1,024-bit operand slots.
// From allocation the op has three grant edges per bank group for its reads, so it asks the arbiter for
// one source per group at a time and flags a group as urgent once its remaining reads fill the remaining
// edges. Read data lands in the slot straight from the bank (bypass merged in front), and the unit is
// ready for the serializer once every enabled source has arrived.

module quad_collector
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic allocate,
  input  logic [OPCODE_BITS-1:0] op_opcode,
  input  logic [WARP_BITS-1:0] op_warp,
  input  logic [REG_BITS-1:0] op_dst,
  input  logic [2:0][REG_BITS-1:0] op_src,
  input  logic [2:0] op_src_en,
  input  logic [THREADS-1:0] op_mask,
  input  logic release_unit,

  // read requests per bank group (0 even, 1 odd)
  output logic [1:0] request,
  output logic [1:0] request_urgent,
  output logic [1:0][1:0] request_source,
  output logic [1:0][8:0] request_tag,
  input  logic [1:0] grant,

  // read data
  input  logic [2:0] capture,
  input  logic [1:0][LANES-1:0][WORD_BITS-1:0] capture_data,

  output logic busy,
  output logic ready,
  output logic [OPCODE_BITS-1:0] opcode,
  output logic [WARP_BITS-1:0] warp,
  output logic [REG_BITS-1:0] dst,
  output logic [THREADS-1:0] mask,
  output logic [2:0] src_en,
  output logic [2:0][LANES-1:0][WORD_BITS-1:0] operand
);

  logic busy_q;
  logic [2:0] pending_q;
  logic [2:0] arrived_q;
  logic [1:0] edges_left_q;
  logic [2:0][REG_BITS-1:0] src_q;
  logic [2:0] capture_group_q;

  // The operand slots' 1,024-bit selects load a copy of each source's group bit, so that src_q drives
  // only the request logic on its way to the arbiter.
  always_ff @(posedge clk) begin
    if (allocate) begin
      opcode <= op_opcode;
      warp <= op_warp;
      dst <= op_dst;
      mask <= op_mask;
      src_q <= op_src;
      for (int source = 0; source < 3; source++) begin
        capture_group_q[source] <= op_src[source][0];
      end
    end
  end

  // one request per group, lowest source first
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      request[group] = 1'b0;
      request_source[group] = 2'd0;
      for (int source = 2; source >= 0; source--) begin
        if (pending_q[source] && src_q[source][0] == 1'(group)) begin
          request[group] = 1'b1;
          request_source[group] = 2'(source);
        end
      end
      request_tag[group] = {warp, src_q[request_source[group]]};
    end
  end

  // Source state, and whether a group's reads fill its remaining grant edges (kept in a register). A grant
  // takes exactly one read of its own group, so the urgency after this edge is worked out from the
  // registers for both outcomes and the grant only selects between them.
  logic [2:0] pending_d;
  logic [1:0] edges_left_d;
  logic [1:0][1:0] pending_count;
  logic [1:0][1:0] allocate_count;
  logic [1:0] urgent_if_grant;
  logic [1:0] urgent_if_not;
  logic [1:0] urgent_if_allocate;
  logic [1:0] urgent_q;

  always_comb begin
    if (allocate) begin
      pending_d = op_src_en;
      edges_left_d = 2'd3;
    end else begin
      pending_d = pending_q;
      for (int group = 0; group < 2; group++) begin
        if (grant[group]) begin
          pending_d[request_source[group]] = 1'b0;
        end
      end
      edges_left_d = edges_left_q == 2'd0 ? 2'd0 : edges_left_q - 2'd1;
    end
  end

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      pending_count[group] = '0;
      allocate_count[group] = '0;
      for (int source = 0; source < 3; source++) begin
        if (pending_q[source] && src_q[source][0] == 1'(group)) begin
          pending_count[group] = pending_count[group] + 2'd1;
        end
        if (op_src_en[source] && op_src[source][0] == 1'(group)) begin
          allocate_count[group] = allocate_count[group] + 2'd1;
        end
      end
      urgent_if_grant[group] = pending_count[group] > 2'd1
                            && pending_count[group] - 2'd1 >= (edges_left_q == 2'd0 ? 2'd0 : edges_left_q - 2'd1);
      urgent_if_not[group] = pending_count[group] != 2'd0
                          && pending_count[group] >= (edges_left_q == 2'd0 ? 2'd0 : edges_left_q - 2'd1);
      urgent_if_allocate[group] = allocate_count[group] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      pending_q <= '0;
      arrived_q <= '0;
      edges_left_q <= '0;
      urgent_q <= '0;
      src_en <= '0;
    end else begin
      pending_q <= pending_d;
      edges_left_q <= edges_left_d;
      for (int group = 0; group < 2; group++) begin
        if (allocate) begin
          urgent_q[group] <= urgent_if_allocate[group];
        end else if (grant[group]) begin
          urgent_q[group] <= urgent_if_grant[group];
        end else begin
          urgent_q[group] <= urgent_if_not[group];
        end
      end
      if (allocate) begin
        busy_q <= 1'b1;
        arrived_q <= ~op_src_en;
        src_en <= op_src_en;
      end else begin
        if (release_unit) begin
          busy_q <= 1'b0;
        end
        arrived_q <= arrived_q | capture;
      end
    end
  end

  assign request_urgent = urgent_q;

  // operand slots, loaded from the bank of the source's group
  always_ff @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      if (capture[source]) begin
        operand[source] <= capture_data[capture_group_q[source]];
      end
    end
  end

  assign busy = busy_q;
  assign ready = busy_q && arrived_q == 3'b111;

  // Every read is granted by the third edge after allocation, which keeps group 0 at the ALU port by
  // the seventh edge after acceptance.
  collector_read_window: assert property (@(posedge clk) disable iff (!rst_n)
    !(busy_q && edges_left_q == 2'd0) || pending_q == '0);
  collector_allocate_free: assert property (@(posedge clk) disable iff (!rst_n)
    !allocate || !busy_q || release_unit);

endmodule
