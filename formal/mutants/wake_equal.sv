// The clock-root controller against a copy with one mutation, with schedulers that keep the handshake
// rule and quadrants that report an op they have taken

module wake_equal (
  input  logic clk,
  input  logic rst_n,
  input  logic gating_enable,
  input  logic [3:0] quad_enable,
  input  logic [3:0] sched_op_valid,
  input  logic [3:0] quad_op_ready,
  input  logic [3:0] load_wake,
  input  logic [3:0] sfu_result_wake,
  input  logic [3:0] quad_active,
  input  logic [3:0] quad_sfu_opd_valid,
  input  logic sfu_op_accepted,
  input  logic sfu_rsp_valid,
  input  logic sfu_active
);

  logic [4:0] root_open [2];

  top_clock_control u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .gating_enable      (gating_enable),
    .quad_enable        (quad_enable),
    .sched_op_valid     (sched_op_valid),
    .load_wake          (load_wake),
    .sfu_result_wake    (sfu_result_wake),
    .quad_active        (quad_active),
    .quad_sfu_opd_valid (quad_sfu_opd_valid),
    .sfu_op_accepted    (sfu_op_accepted),
    .sfu_rsp_valid      (sfu_rsp_valid),
    .sfu_active         (sfu_active),
    .root_open          (root_open[0])
  );

  top_clock_control_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .gating_enable      (gating_enable),
    .quad_enable        (quad_enable),
    .sched_op_valid     (sched_op_valid),
    .load_wake          (load_wake),
    .sfu_result_wake    (sfu_result_wake),
    .quad_active        (quad_active),
    .quad_sfu_opd_valid (quad_sfu_opd_valid),
    .sfu_op_accepted    (sfu_op_accepted),
    .sfu_rsp_valid      (sfu_rsp_valid),
    .sfu_active         (sfu_active),
    .root_open          (root_open[1])
  );

  // start in reset, from registers at zero in both copies
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // The port's op_ready is the quadrant's registered op_ready ANDed with the root state.
  logic [3:0] transfer;
  logic [3:0] transfer_q;
  logic [3:0] transfer_qq;
  logic [3:0] offered_q;
  logic [2:0] in_reset_q;

  assign transfer = sched_op_valid & quad_op_ready & root_open[0];

  always_ff @(posedge clk) begin
    transfer_q <= transfer;
    transfer_qq <= transfer_q;
    offered_q <= sched_op_valid & ~transfer;
    in_reset_q <= {in_reset_q[1:0], !rst_n};
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end else if (rst_n && in_reset_q == '0) begin
`ifndef FREE_SCHEDULER
      // handshake rule: a valid that is high is held until the transfer
      assume ((offered_q & ~sched_op_valid) == '0);
`endif
      // an op taken at an edge is held in the quadrant's input register after it and makes the quadrant
      // active after the next edge, which its root passes because op_valid kept it open
      assume ((transfer_qq & ~quad_active) == '0);
    end
  end

  always_comb begin
    if (!first_cycle) begin
      same_roots: assert (root_open[0] == root_open[1]);
    end
  end

endmodule
