// SM register file and operand collector: four quadrant partitions, the SFU partition and the top's own logic

module smrf
  import smrf_pkg::*;
(
  // clocks, resets and test
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  // Bits 36 to 39 belong to the top's own chains, which the flow stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out,

  // scheduler 0
  input  logic sched0_op_valid,
  output logic sched0_op_ready,
  input  logic sched0_op_unit,
  input  logic [OPCODE_BITS-1:0] sched0_op_opcode,
  input  logic [WARP_BITS-1:0] sched0_op_warp,
  input  logic [REG_BITS-1:0] sched0_op_dst,
  input  logic [REG_BITS-1:0] sched0_op_src0,
  input  logic [REG_BITS-1:0] sched0_op_src1,
  input  logic [REG_BITS-1:0] sched0_op_src2,
  input  logic [2:0] sched0_op_src_en,
  input  logic [2:0] sched0_op_reuse,
  input  logic [THREADS-1:0] sched0_op_mask,

  // scheduler 1
  input  logic sched1_op_valid,
  output logic sched1_op_ready,
  input  logic sched1_op_unit,
  input  logic [OPCODE_BITS-1:0] sched1_op_opcode,
  input  logic [WARP_BITS-1:0] sched1_op_warp,
  input  logic [REG_BITS-1:0] sched1_op_dst,
  input  logic [REG_BITS-1:0] sched1_op_src0,
  input  logic [REG_BITS-1:0] sched1_op_src1,
  input  logic [REG_BITS-1:0] sched1_op_src2,
  input  logic [2:0] sched1_op_src_en,
  input  logic [2:0] sched1_op_reuse,
  input  logic [THREADS-1:0] sched1_op_mask,

  // scheduler 2
  input  logic sched2_op_valid,
  output logic sched2_op_ready,
  input  logic sched2_op_unit,
  input  logic [OPCODE_BITS-1:0] sched2_op_opcode,
  input  logic [WARP_BITS-1:0] sched2_op_warp,
  input  logic [REG_BITS-1:0] sched2_op_dst,
  input  logic [REG_BITS-1:0] sched2_op_src0,
  input  logic [REG_BITS-1:0] sched2_op_src1,
  input  logic [REG_BITS-1:0] sched2_op_src2,
  input  logic [2:0] sched2_op_src_en,
  input  logic [2:0] sched2_op_reuse,
  input  logic [THREADS-1:0] sched2_op_mask,

  // scheduler 3
  input  logic sched3_op_valid,
  output logic sched3_op_ready,
  input  logic sched3_op_unit,
  input  logic [OPCODE_BITS-1:0] sched3_op_opcode,
  input  logic [WARP_BITS-1:0] sched3_op_warp,
  input  logic [REG_BITS-1:0] sched3_op_dst,
  input  logic [REG_BITS-1:0] sched3_op_src0,
  input  logic [REG_BITS-1:0] sched3_op_src1,
  input  logic [REG_BITS-1:0] sched3_op_src2,
  input  logic [2:0] sched3_op_src_en,
  input  logic [2:0] sched3_op_reuse,
  input  logic [THREADS-1:0] sched3_op_mask,

  // ALU pipe 0
  output logic alu0_opd_valid,
  output logic [CTRL_BITS-1:0] alu0_opd_ctrl,
  output logic [BEAT_BITS-1:0] alu0_opd_a,
  output logic [BEAT_BITS-1:0] alu0_opd_b,
  output logic [BEAT_BITS-1:0] alu0_opd_c,
  input  logic alu0_res_valid,
  input  logic [WARP_BITS-1:0] alu0_res_warp,
  input  logic [REG_BITS-1:0] alu0_res_dst,
  input  logic [1:0] alu0_res_group,
  input  logic [7:0] alu0_res_mask,
  input  logic [BEAT_BITS-1:0] alu0_res_data,

  // ALU pipe 1
  output logic alu1_opd_valid,
  output logic [CTRL_BITS-1:0] alu1_opd_ctrl,
  output logic [BEAT_BITS-1:0] alu1_opd_a,
  output logic [BEAT_BITS-1:0] alu1_opd_b,
  output logic [BEAT_BITS-1:0] alu1_opd_c,
  input  logic alu1_res_valid,
  input  logic [WARP_BITS-1:0] alu1_res_warp,
  input  logic [REG_BITS-1:0] alu1_res_dst,
  input  logic [1:0] alu1_res_group,
  input  logic [7:0] alu1_res_mask,
  input  logic [BEAT_BITS-1:0] alu1_res_data,

  // ALU pipe 2
  output logic alu2_opd_valid,
  output logic [CTRL_BITS-1:0] alu2_opd_ctrl,
  output logic [BEAT_BITS-1:0] alu2_opd_a,
  output logic [BEAT_BITS-1:0] alu2_opd_b,
  output logic [BEAT_BITS-1:0] alu2_opd_c,
  input  logic alu2_res_valid,
  input  logic [WARP_BITS-1:0] alu2_res_warp,
  input  logic [REG_BITS-1:0] alu2_res_dst,
  input  logic [1:0] alu2_res_group,
  input  logic [7:0] alu2_res_mask,
  input  logic [BEAT_BITS-1:0] alu2_res_data,

  // ALU pipe 3
  output logic alu3_opd_valid,
  output logic [CTRL_BITS-1:0] alu3_opd_ctrl,
  output logic [BEAT_BITS-1:0] alu3_opd_a,
  output logic [BEAT_BITS-1:0] alu3_opd_b,
  output logic [BEAT_BITS-1:0] alu3_opd_c,
  input  logic alu3_res_valid,
  input  logic [WARP_BITS-1:0] alu3_res_warp,
  input  logic [REG_BITS-1:0] alu3_res_dst,
  input  logic [1:0] alu3_res_group,
  input  logic [7:0] alu3_res_mask,
  input  logic [BEAT_BITS-1:0] alu3_res_data,

  // SFU pipe
  output logic sfu_req_valid,
  input  logic sfu_req_ready,
  output logic [REQ_CTRL_BITS-1:0] sfu_req_ctrl,
  output logic [BEAT_BITS-1:0] sfu_req_data,
  input  logic sfu_rsp_valid,
  output logic sfu_rsp_ready,
  input  logic [TAG_BITS-1:0] sfu_rsp_tag,
  input  logic [BEAT_BITS-1:0] sfu_rsp_data,

  // memory pipe
  input  logic mem_ld_valid,
  output logic mem_ld_ready,
  input  logic [TAG_BITS-1:0] mem_ld_tag,
  input  logic [BEAT_BITS-1:0] mem_ld_data,

  // register ring
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [RING_BITS-1:0] ring_out_data
);

  // resets
  logic core_reset_n;
  logic [3:0] quad_rst_n;
  logic sfu_rst_n;
  logic top_rst_n;
  logic ring_reset_n;
  logic ring_node_rst_n;

  top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .quad_rst_n(quad_rst_n),
    .sfu_rst_n(sfu_rst_n),
    .top_rst_n(top_rst_n),
    .ring_reset_n(ring_reset_n),
    .ring_node_rst_n(ring_node_rst_n)
  );

  // scheduler ports as arrays
  logic [3:0] sched_op_valid;
  logic [3:0] sched_op_unit;
  logic [3:0] sched_op_ready;

  assign sched_op_valid = {sched3_op_valid, sched2_op_valid, sched1_op_valid, sched0_op_valid};
  assign sched_op_unit = {sched3_op_unit, sched2_op_unit, sched1_op_unit, sched0_op_unit};

  // partition links
  logic [3:0] quad_clk;
  logic sfu_clk;
  logic [4:0] root_open;
  logic [3:0] quad_op_ready;
  logic [3:0] quad_active;
  logic sfu_active;
  logic [3:0] quad_enable;
  logic gating_enable;

  logic [3:0] sfu_opd_valid;
  logic [3:0][CTRL_BITS-1:0] sfu_opd_ctrl;
  logic [3:0][BEAT_BITS-1:0] sfu_opd_data;
  logic [3:0] sfu_opd_credit;
  logic [3:0] sfu_res_valid;
  logic [3:0][WARP_BITS-1:0] sfu_res_warp;
  logic [3:0][REG_BITS-1:0] sfu_res_dst;
  logic [3:0][1:0] sfu_res_group;
  logic [3:0][7:0] sfu_res_mask;
  logic [3:0][BEAT_BITS-1:0] sfu_res_data;
  logic [3:0] sfu_res_credit;
  logic [3:0] sfu_res_wake;
  logic sfu_rsp_ready_partition;

  logic [3:0] ld_valid;
  logic [3:0][WARP_BITS-1:0] ld_warp;
  logic [3:0][REG_BITS-1:0] ld_dst;
  logic [3:0][1:0] ld_group;
  logic [3:0][7:0] ld_mask;
  logic [3:0][BEAT_BITS-1:0] ld_data;
  logic [3:0] ld_credit;
  logic [3:0] load_wake;

  // port readies: a registered ready and the root-open register
  assign sched_op_ready = quad_op_ready & root_open[3:0];
  assign sfu_rsp_ready = sfu_rsp_ready_partition && root_open[4];

  assign sched0_op_ready = sched_op_ready[0];
  assign sched1_op_ready = sched_op_ready[1];
  assign sched2_op_ready = sched_op_ready[2];
  assign sched3_op_ready = sched_op_ready[3];

  // clock roots
  logic sfu_op_accepted;

  assign sfu_op_accepted = |(sched_op_valid & sched_op_ready & sched_op_unit);

  top_clock_control u_clock_control (
    .clk(clk),
    .rst_n(top_rst_n),
    .gating_enable(gating_enable),
    .quad_enable(quad_enable),
    .sched_op_valid(sched_op_valid),
    .load_wake(load_wake),
    .sfu_result_wake(sfu_res_wake),
    .quad_active(quad_active),
    .quad_sfu_opd_valid(sfu_opd_valid),
    .sfu_op_accepted(sfu_op_accepted),
    .sfu_rsp_valid(sfu_rsp_valid),
    .sfu_active(sfu_active),
    .root_open(root_open)
  );

  clock_gate u_clock_root_quad0 (
    .clk(clk),
    .enable(root_open[0]),
    .test_enable(scan_en),
    .gated_clk(quad_clk[0])
  );

  clock_gate u_clock_root_quad1 (
    .clk(clk),
    .enable(root_open[1]),
    .test_enable(scan_en),
    .gated_clk(quad_clk[1])
  );

  clock_gate u_clock_root_quad2 (
    .clk(clk),
    .enable(root_open[2]),
    .test_enable(scan_en),
    .gated_clk(quad_clk[2])
  );

  clock_gate u_clock_root_quad3 (
    .clk(clk),
    .enable(root_open[3]),
    .test_enable(scan_en),
    .gated_clk(quad_clk[3])
  );

  clock_gate u_clock_root_sfu (
    .clk(clk),
    .enable(root_open[4]),
    .test_enable(scan_en),
    .gated_clk(sfu_clk)
  );

  // quadrant 0
  smrf_quad u_quad0 (
    .clk(quad_clk[0]),
    .rst_n(quad_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .op_enable(quad_enable[0]),
    .op_valid(sched0_op_valid),
    .op_unit(sched0_op_unit),
    .op_opcode(sched0_op_opcode),
    .op_warp(sched0_op_warp),
    .op_dst(sched0_op_dst),
    .op_src0(sched0_op_src0),
    .op_src1(sched0_op_src1),
    .op_src2(sched0_op_src2),
    .op_src_en(sched0_op_src_en),
    .op_reuse(sched0_op_reuse),
    .op_mask(sched0_op_mask),
    .op_ready(quad_op_ready[0]),
    .alu_opd_valid(alu0_opd_valid),
    .alu_opd_ctrl(alu0_opd_ctrl),
    .alu_opd_a(alu0_opd_a),
    .alu_opd_b(alu0_opd_b),
    .alu_opd_c(alu0_opd_c),
    .alu_res_valid(alu0_res_valid),
    .alu_res_warp(alu0_res_warp),
    .alu_res_dst(alu0_res_dst),
    .alu_res_group(alu0_res_group),
    .alu_res_mask(alu0_res_mask),
    .alu_res_data(alu0_res_data),
    .sfu_opd_valid(sfu_opd_valid[0]),
    .sfu_opd_ctrl(sfu_opd_ctrl[0]),
    .sfu_opd_data(sfu_opd_data[0]),
    .sfu_opd_credit(sfu_opd_credit[0]),
    .sfu_res_valid(sfu_res_valid[0]),
    .sfu_res_warp(sfu_res_warp[0]),
    .sfu_res_dst(sfu_res_dst[0]),
    .sfu_res_group(sfu_res_group[0]),
    .sfu_res_mask(sfu_res_mask[0]),
    .sfu_res_data(sfu_res_data[0]),
    .sfu_res_credit(sfu_res_credit[0]),
    .ld_valid(ld_valid[0]),
    .ld_warp(ld_warp[0]),
    .ld_dst(ld_dst[0]),
    .ld_group(ld_group[0]),
    .ld_mask(ld_mask[0]),
    .ld_data(ld_data[0]),
    .ld_credit(ld_credit[0]),
    .active(quad_active[0])
  );

  // quadrant 1
  smrf_quad u_quad1 (
    .clk(quad_clk[1]),
    .rst_n(quad_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .op_enable(quad_enable[1]),
    .op_valid(sched1_op_valid),
    .op_unit(sched1_op_unit),
    .op_opcode(sched1_op_opcode),
    .op_warp(sched1_op_warp),
    .op_dst(sched1_op_dst),
    .op_src0(sched1_op_src0),
    .op_src1(sched1_op_src1),
    .op_src2(sched1_op_src2),
    .op_src_en(sched1_op_src_en),
    .op_reuse(sched1_op_reuse),
    .op_mask(sched1_op_mask),
    .op_ready(quad_op_ready[1]),
    .alu_opd_valid(alu1_opd_valid),
    .alu_opd_ctrl(alu1_opd_ctrl),
    .alu_opd_a(alu1_opd_a),
    .alu_opd_b(alu1_opd_b),
    .alu_opd_c(alu1_opd_c),
    .alu_res_valid(alu1_res_valid),
    .alu_res_warp(alu1_res_warp),
    .alu_res_dst(alu1_res_dst),
    .alu_res_group(alu1_res_group),
    .alu_res_mask(alu1_res_mask),
    .alu_res_data(alu1_res_data),
    .sfu_opd_valid(sfu_opd_valid[1]),
    .sfu_opd_ctrl(sfu_opd_ctrl[1]),
    .sfu_opd_data(sfu_opd_data[1]),
    .sfu_opd_credit(sfu_opd_credit[1]),
    .sfu_res_valid(sfu_res_valid[1]),
    .sfu_res_warp(sfu_res_warp[1]),
    .sfu_res_dst(sfu_res_dst[1]),
    .sfu_res_group(sfu_res_group[1]),
    .sfu_res_mask(sfu_res_mask[1]),
    .sfu_res_data(sfu_res_data[1]),
    .sfu_res_credit(sfu_res_credit[1]),
    .ld_valid(ld_valid[1]),
    .ld_warp(ld_warp[1]),
    .ld_dst(ld_dst[1]),
    .ld_group(ld_group[1]),
    .ld_mask(ld_mask[1]),
    .ld_data(ld_data[1]),
    .ld_credit(ld_credit[1]),
    .active(quad_active[1])
  );

  // quadrant 2
  smrf_quad u_quad2 (
    .clk(quad_clk[2]),
    .rst_n(quad_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .op_enable(quad_enable[2]),
    .op_valid(sched2_op_valid),
    .op_unit(sched2_op_unit),
    .op_opcode(sched2_op_opcode),
    .op_warp(sched2_op_warp),
    .op_dst(sched2_op_dst),
    .op_src0(sched2_op_src0),
    .op_src1(sched2_op_src1),
    .op_src2(sched2_op_src2),
    .op_src_en(sched2_op_src_en),
    .op_reuse(sched2_op_reuse),
    .op_mask(sched2_op_mask),
    .op_ready(quad_op_ready[2]),
    .alu_opd_valid(alu2_opd_valid),
    .alu_opd_ctrl(alu2_opd_ctrl),
    .alu_opd_a(alu2_opd_a),
    .alu_opd_b(alu2_opd_b),
    .alu_opd_c(alu2_opd_c),
    .alu_res_valid(alu2_res_valid),
    .alu_res_warp(alu2_res_warp),
    .alu_res_dst(alu2_res_dst),
    .alu_res_group(alu2_res_group),
    .alu_res_mask(alu2_res_mask),
    .alu_res_data(alu2_res_data),
    .sfu_opd_valid(sfu_opd_valid[2]),
    .sfu_opd_ctrl(sfu_opd_ctrl[2]),
    .sfu_opd_data(sfu_opd_data[2]),
    .sfu_opd_credit(sfu_opd_credit[2]),
    .sfu_res_valid(sfu_res_valid[2]),
    .sfu_res_warp(sfu_res_warp[2]),
    .sfu_res_dst(sfu_res_dst[2]),
    .sfu_res_group(sfu_res_group[2]),
    .sfu_res_mask(sfu_res_mask[2]),
    .sfu_res_data(sfu_res_data[2]),
    .sfu_res_credit(sfu_res_credit[2]),
    .ld_valid(ld_valid[2]),
    .ld_warp(ld_warp[2]),
    .ld_dst(ld_dst[2]),
    .ld_group(ld_group[2]),
    .ld_mask(ld_mask[2]),
    .ld_data(ld_data[2]),
    .ld_credit(ld_credit[2]),
    .active(quad_active[2])
  );

  // quadrant 3
  smrf_quad u_quad3 (
    .clk(quad_clk[3]),
    .rst_n(quad_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .op_enable(quad_enable[3]),
    .op_valid(sched3_op_valid),
    .op_unit(sched3_op_unit),
    .op_opcode(sched3_op_opcode),
    .op_warp(sched3_op_warp),
    .op_dst(sched3_op_dst),
    .op_src0(sched3_op_src0),
    .op_src1(sched3_op_src1),
    .op_src2(sched3_op_src2),
    .op_src_en(sched3_op_src_en),
    .op_reuse(sched3_op_reuse),
    .op_mask(sched3_op_mask),
    .op_ready(quad_op_ready[3]),
    .alu_opd_valid(alu3_opd_valid),
    .alu_opd_ctrl(alu3_opd_ctrl),
    .alu_opd_a(alu3_opd_a),
    .alu_opd_b(alu3_opd_b),
    .alu_opd_c(alu3_opd_c),
    .alu_res_valid(alu3_res_valid),
    .alu_res_warp(alu3_res_warp),
    .alu_res_dst(alu3_res_dst),
    .alu_res_group(alu3_res_group),
    .alu_res_mask(alu3_res_mask),
    .alu_res_data(alu3_res_data),
    .sfu_opd_valid(sfu_opd_valid[3]),
    .sfu_opd_ctrl(sfu_opd_ctrl[3]),
    .sfu_opd_data(sfu_opd_data[3]),
    .sfu_opd_credit(sfu_opd_credit[3]),
    .sfu_res_valid(sfu_res_valid[3]),
    .sfu_res_warp(sfu_res_warp[3]),
    .sfu_res_dst(sfu_res_dst[3]),
    .sfu_res_group(sfu_res_group[3]),
    .sfu_res_mask(sfu_res_mask[3]),
    .sfu_res_data(sfu_res_data[3]),
    .sfu_res_credit(sfu_res_credit[3]),
    .ld_valid(ld_valid[3]),
    .ld_warp(ld_warp[3]),
    .ld_dst(ld_dst[3]),
    .ld_group(ld_group[3]),
    .ld_mask(ld_mask[3]),
    .ld_data(ld_data[3]),
    .ld_credit(ld_credit[3]),
    .active(quad_active[3])
  );

  // SFU partition
  smrf_sfu u_sfu (
    .clk(sfu_clk),
    .rst_n(sfu_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[35:32]),
    .scan_out(scan_out[35:32]),
    .q0_opd_valid(sfu_opd_valid[0]),
    .q0_opd_ctrl(sfu_opd_ctrl[0]),
    .q0_opd_data(sfu_opd_data[0]),
    .q0_opd_credit(sfu_opd_credit[0]),
    .q0_res_valid(sfu_res_valid[0]),
    .q0_res_warp(sfu_res_warp[0]),
    .q0_res_dst(sfu_res_dst[0]),
    .q0_res_group(sfu_res_group[0]),
    .q0_res_mask(sfu_res_mask[0]),
    .q0_res_data(sfu_res_data[0]),
    .q0_res_credit(sfu_res_credit[0]),
    .q0_res_wake(sfu_res_wake[0]),
    .q1_opd_valid(sfu_opd_valid[1]),
    .q1_opd_ctrl(sfu_opd_ctrl[1]),
    .q1_opd_data(sfu_opd_data[1]),
    .q1_opd_credit(sfu_opd_credit[1]),
    .q1_res_valid(sfu_res_valid[1]),
    .q1_res_warp(sfu_res_warp[1]),
    .q1_res_dst(sfu_res_dst[1]),
    .q1_res_group(sfu_res_group[1]),
    .q1_res_mask(sfu_res_mask[1]),
    .q1_res_data(sfu_res_data[1]),
    .q1_res_credit(sfu_res_credit[1]),
    .q1_res_wake(sfu_res_wake[1]),
    .q2_opd_valid(sfu_opd_valid[2]),
    .q2_opd_ctrl(sfu_opd_ctrl[2]),
    .q2_opd_data(sfu_opd_data[2]),
    .q2_opd_credit(sfu_opd_credit[2]),
    .q2_res_valid(sfu_res_valid[2]),
    .q2_res_warp(sfu_res_warp[2]),
    .q2_res_dst(sfu_res_dst[2]),
    .q2_res_group(sfu_res_group[2]),
    .q2_res_mask(sfu_res_mask[2]),
    .q2_res_data(sfu_res_data[2]),
    .q2_res_credit(sfu_res_credit[2]),
    .q2_res_wake(sfu_res_wake[2]),
    .q3_opd_valid(sfu_opd_valid[3]),
    .q3_opd_ctrl(sfu_opd_ctrl[3]),
    .q3_opd_data(sfu_opd_data[3]),
    .q3_opd_credit(sfu_opd_credit[3]),
    .q3_res_valid(sfu_res_valid[3]),
    .q3_res_warp(sfu_res_warp[3]),
    .q3_res_dst(sfu_res_dst[3]),
    .q3_res_group(sfu_res_group[3]),
    .q3_res_mask(sfu_res_mask[3]),
    .q3_res_data(sfu_res_data[3]),
    .q3_res_credit(sfu_res_credit[3]),
    .q3_res_wake(sfu_res_wake[3]),
    .sfu_req_valid(sfu_req_valid),
    .sfu_req_ctrl(sfu_req_ctrl),
    .sfu_req_data(sfu_req_data),
    .sfu_req_ready(sfu_req_ready),
    .sfu_rsp_valid(sfu_rsp_valid),
    .sfu_rsp_tag(sfu_rsp_tag),
    .sfu_rsp_data(sfu_rsp_data),
    .sfu_rsp_ready(sfu_rsp_ready_partition),
    .active(sfu_active)
  );

  // load return
  top_load_return u_load_return (
    .clk(clk),
    .rst_n(top_rst_n),
    .mem_ld_valid(mem_ld_valid),
    .mem_ld_ready(mem_ld_ready),
    .mem_ld_tag(mem_ld_tag),
    .mem_ld_data(mem_ld_data),
    .ld_valid(ld_valid),
    .ld_warp(ld_warp),
    .ld_dst(ld_dst),
    .ld_group(ld_group),
    .ld_mask(ld_mask),
    .ld_data(ld_data),
    .ld_credit(ld_credit),
    .load_wake(load_wake)
  );

  // register ring
  logic ring_request;
  logic ring_request_write;
  logic [5:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic core_acknowledge;
  logic [31:0] core_read_data;
  logic ring_node_in_ready;
  logic ring_node_out_valid;

  top_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_node_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_node_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_node_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .core_reset_n(core_reset_n),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_address(ring_request_address),
    .request_data(ring_request_data),
    .acknowledge(core_acknowledge),
    .read_data(core_read_data)
  );

  // The node's registers clear only at the next ring_clk edge, so its handshake outputs are held low
  // by the synchronizer's output from the moment it asserts. The test-mode bypass is kept off these
  // outputs because test_mode is timed as a core-clock input and would meet the ring ports' budget.
  assign ring_in_ready = ring_node_in_ready && ring_reset_n;
  assign ring_out_valid = ring_node_out_valid && ring_reset_n;

  logic sfu_op_sent;

  assign sfu_op_sent = sfu_req_valid && sfu_req_ready && (sfu_req_ctrl[9:8] == 2'd3);

  top_registers u_registers (
    .clk(clk),
    .rst_n(top_rst_n),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_address(ring_request_address),
    .request_data(ring_request_data),
    .acknowledge(core_acknowledge),
    .read_data(core_read_data),
    .op_issued(sched_op_valid & sched_op_ready),
    .sfu_op_sent(sfu_op_sent),
    .root_open(root_open),
    .quad_enable(quad_enable),
    .gating_enable(gating_enable)
  );

  // top chains are stitched by the flow
  assign scan_out[39:36] = '0;

  // checks: no partition takes a beat or a credit while its root is closed
  logic [3:0] alu_res_valid;

  assign alu_res_valid = {alu3_res_valid, alu2_res_valid, alu1_res_valid, alu0_res_valid};

  logic checks_on;

  assign checks_on = rst_n && top_rst_n && !scan_en && !test_mode;

  for (genvar q = 0; q < 4; q++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_on)
      !ld_valid[q] || root_open[q]);

    assert property (@(posedge clk) disable iff (!checks_on)
      !sfu_res_valid[q] || root_open[q]);

    assert property (@(posedge clk) disable iff (!checks_on)
      !sfu_opd_credit[q] || root_open[q]);

    assert property (@(posedge clk) disable iff (!checks_on)
      !alu_res_valid[q] || root_open[q]);

    assert property (@(posedge clk) disable iff (!checks_on)
      !(sched_op_valid[q] && sched_op_ready[q]) || root_open[q]);

    assert property (@(posedge clk) disable iff (!checks_on)
      !sfu_opd_valid[q] || root_open[4]);

    assert property (@(posedge clk) disable iff (!checks_on)
      !sfu_res_credit[q] || root_open[4]);
  end

  assert property (@(posedge clk) disable iff (!checks_on)
    !(sfu_rsp_valid && sfu_rsp_ready) || root_open[4]);

  assert property (@(posedge clk) disable iff (!checks_on)
    !(sfu_req_valid && sfu_req_ready) || root_open[4]);

endmodule
