`timescale 1ns/1ps

// Self-checking testbench of the SM register file
//
// The bench drives every input and samples every output at the falling edge
// of its clock, so nothing races the rising edge or the gated clocks behind it.
// The engine at the falling edge before rising edge E decides what is offered
// at E, and a transfer happens at E when valid and ready are both high then.
module smrf_tb;
  import smrf_model_pkg::*;

  // clocks, resets and test
  real period_ns;
  real ring_phase_ns;
  logic clk;
  logic ring_clk;
  // Both resets start high and fall at time zero. The falling edge clears the reset synchronizers at
  // power-on, as their asynchronous clear does in silicon, where the RTL would wait for a clock edge.
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en;
  logic test_mode;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  // schedulers
  logic [3:0] op_valid;
  wire [3:0] op_ready;
  logic [3:0] op_unit;
  logic [7:0] op_opcode [4];
  logic [3:0] op_warp [4];
  logic [4:0] op_dst [4];
  logic [4:0] op_src0 [4];
  logic [4:0] op_src1 [4];
  logic [4:0] op_src2 [4];
  logic [2:0] op_src_en [4];
  logic [2:0] op_reuse [4];
  logic [31:0] op_mask [4];

  // ALU pipes
  wire opd_valid [4];
  wire [26:0] opd_ctrl [4];
  wire [255:0] opd_a [4];
  wire [255:0] opd_b [4];
  wire [255:0] opd_c [4];
  logic res_valid [4];
  logic [3:0] res_warp [4];
  logic [4:0] res_dst [4];
  logic [1:0] res_group [4];
  logic [7:0] res_mask [4];
  logic [255:0] res_data [4];

  // SFU pipe
  wire sfu_req_valid;
  logic sfu_req_ready;
  wire [28:0] sfu_req_ctrl;
  wire [255:0] sfu_req_data;
  logic sfu_rsp_valid;
  wire sfu_rsp_ready;
  logic [20:0] sfu_rsp_tag;
  logic [255:0] sfu_rsp_data;

  // memory pipe
  logic mem_ld_valid;
  wire mem_ld_ready;
  logic [20:0] mem_ld_tag;
  logic [255:0] mem_ld_data;

  // register ring
  logic ring_in_valid;
  wire ring_in_ready;
  logic [47:0] ring_in_data;
  wire ring_out_valid;
  logic ring_out_ready;
  wire [47:0] ring_out_data;

  smrf dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sched0_op_valid(op_valid[0]),
    .sched0_op_ready(op_ready[0]),
    .sched0_op_unit(op_unit[0]),
    .sched0_op_opcode(op_opcode[0]),
    .sched0_op_warp(op_warp[0]),
    .sched0_op_dst(op_dst[0]),
    .sched0_op_src0(op_src0[0]),
    .sched0_op_src1(op_src1[0]),
    .sched0_op_src2(op_src2[0]),
    .sched0_op_src_en(op_src_en[0]),
    .sched0_op_reuse(op_reuse[0]),
    .sched0_op_mask(op_mask[0]),
    .sched1_op_valid(op_valid[1]),
    .sched1_op_ready(op_ready[1]),
    .sched1_op_unit(op_unit[1]),
    .sched1_op_opcode(op_opcode[1]),
    .sched1_op_warp(op_warp[1]),
    .sched1_op_dst(op_dst[1]),
    .sched1_op_src0(op_src0[1]),
    .sched1_op_src1(op_src1[1]),
    .sched1_op_src2(op_src2[1]),
    .sched1_op_src_en(op_src_en[1]),
    .sched1_op_reuse(op_reuse[1]),
    .sched1_op_mask(op_mask[1]),
    .sched2_op_valid(op_valid[2]),
    .sched2_op_ready(op_ready[2]),
    .sched2_op_unit(op_unit[2]),
    .sched2_op_opcode(op_opcode[2]),
    .sched2_op_warp(op_warp[2]),
    .sched2_op_dst(op_dst[2]),
    .sched2_op_src0(op_src0[2]),
    .sched2_op_src1(op_src1[2]),
    .sched2_op_src2(op_src2[2]),
    .sched2_op_src_en(op_src_en[2]),
    .sched2_op_reuse(op_reuse[2]),
    .sched2_op_mask(op_mask[2]),
    .sched3_op_valid(op_valid[3]),
    .sched3_op_ready(op_ready[3]),
    .sched3_op_unit(op_unit[3]),
    .sched3_op_opcode(op_opcode[3]),
    .sched3_op_warp(op_warp[3]),
    .sched3_op_dst(op_dst[3]),
    .sched3_op_src0(op_src0[3]),
    .sched3_op_src1(op_src1[3]),
    .sched3_op_src2(op_src2[3]),
    .sched3_op_src_en(op_src_en[3]),
    .sched3_op_reuse(op_reuse[3]),
    .sched3_op_mask(op_mask[3]),
    .alu0_opd_valid(opd_valid[0]),
    .alu0_opd_ctrl(opd_ctrl[0]),
    .alu0_opd_a(opd_a[0]),
    .alu0_opd_b(opd_b[0]),
    .alu0_opd_c(opd_c[0]),
    .alu0_res_valid(res_valid[0]),
    .alu0_res_warp(res_warp[0]),
    .alu0_res_dst(res_dst[0]),
    .alu0_res_group(res_group[0]),
    .alu0_res_mask(res_mask[0]),
    .alu0_res_data(res_data[0]),
    .alu1_opd_valid(opd_valid[1]),
    .alu1_opd_ctrl(opd_ctrl[1]),
    .alu1_opd_a(opd_a[1]),
    .alu1_opd_b(opd_b[1]),
    .alu1_opd_c(opd_c[1]),
    .alu1_res_valid(res_valid[1]),
    .alu1_res_warp(res_warp[1]),
    .alu1_res_dst(res_dst[1]),
    .alu1_res_group(res_group[1]),
    .alu1_res_mask(res_mask[1]),
    .alu1_res_data(res_data[1]),
    .alu2_opd_valid(opd_valid[2]),
    .alu2_opd_ctrl(opd_ctrl[2]),
    .alu2_opd_a(opd_a[2]),
    .alu2_opd_b(opd_b[2]),
    .alu2_opd_c(opd_c[2]),
    .alu2_res_valid(res_valid[2]),
    .alu2_res_warp(res_warp[2]),
    .alu2_res_dst(res_dst[2]),
    .alu2_res_group(res_group[2]),
    .alu2_res_mask(res_mask[2]),
    .alu2_res_data(res_data[2]),
    .alu3_opd_valid(opd_valid[3]),
    .alu3_opd_ctrl(opd_ctrl[3]),
    .alu3_opd_a(opd_a[3]),
    .alu3_opd_b(opd_b[3]),
    .alu3_opd_c(opd_c[3]),
    .alu3_res_valid(res_valid[3]),
    .alu3_res_warp(res_warp[3]),
    .alu3_res_dst(res_dst[3]),
    .alu3_res_group(res_group[3]),
    .alu3_res_mask(res_mask[3]),
    .alu3_res_data(res_data[3]),
    .sfu_req_valid(sfu_req_valid),
    .sfu_req_ready(sfu_req_ready),
    .sfu_req_ctrl(sfu_req_ctrl),
    .sfu_req_data(sfu_req_data),
    .sfu_rsp_valid(sfu_rsp_valid),
    .sfu_rsp_ready(sfu_rsp_ready),
    .sfu_rsp_tag(sfu_rsp_tag),
    .sfu_rsp_data(sfu_rsp_data),
    .mem_ld_valid(mem_ld_valid),
    .mem_ld_ready(mem_ld_ready),
    .mem_ld_tag(mem_ld_tag),
    .mem_ld_data(mem_ld_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  `include "smrf_tb_types.svh"
  `include "smrf_tb_core.svh"
  `include "smrf_tb_ring.svh"
  `include "smrf_tb_tests.svh"
  `include "smrf_tb_scan.svh"

  // start-up

  smrf_runs runs;
  int seed;
  bit backpressure;

  initial begin : clock_core
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts on an odd picosecond, so at the 714 ps core period
  // none of its edges meets a falling core edge, where the two engines would
  // run in an order of the simulator's choosing.
  initial begin : clock_ring
    ring_clk = 1'b0;
    #(1.301);
    forever #(5.0) ring_clk = ~ring_clk;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("backpressure=%d", backpressure))
      backpressure = 0;
    trace_on = $test$plusargs("trace");
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    ring_rng_state = 64'h6A09_E667_F3BC_C909 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    history = new();
    errors = 0;
    next_op_id = 1;
    ring_next_id = 1;
    core_edge = 0;
    ring_edge = 0;
    now_edge = 0;
    ring_now_edge = 0;
    max_edges = 24000;

    // inputs from time zero
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    op_valid = '0;
    sfu_req_ready = 1'b0;
    sfu_rsp_valid = 1'b0;
    sfu_rsp_tag = '0;
    sfu_rsp_data = '0;
    mem_ld_valid = 1'b0;
    mem_ld_tag = '0;
    mem_ld_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    for (int q = 0; q < 4; q++) begin
      op_unit[q] = 1'b0;
      op_opcode[q] = '0;
      op_warp[q] = '0;
      op_dst[q] = '0;
      op_src0[q] = '0;
      op_src1[q] = '0;
      op_src2[q] = '0;
      op_src_en[q] = '0;
      op_reuse[q] = '0;
      op_mask[q] = '0;
      res_valid[q] = 1'b0;
      res_warp[q] = '0;
      res_dst[q] = '0;
      res_group[q] = '0;
      res_mask[q] = '0;
      res_data[q] = '0;
      offering[q] = 0;
      offer_taken[q] = 0;
      last_alu_accept[q] = -100;
      load_current_group[q] = -1;
      sfu_current_group[q] = -1;
      issue_count[q] = 0;
      gen_op_percent[q] = 0;
    end
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      last_landing[i] = -100;
      last_landing_source[i] = 0;
      last_landing_mask[i] = '0;
      for (int s = 0; s < 3; s++)
        pending_writes[s][i] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      issue_uncertain[i] = 0;
      issue_alternative[i] = '0;
    end

    // pipe and generator settings, changed by the runs
    alu_latency = 4;
    sfu_ready_percent = 100;
    sfu_req_hold = 0;
    sfu_rsp_hold = 0;
    sfu_latency_min = 4;
    sfu_latency_max = 20;
    sfu_gap_percent = 0;
    load_gap_percent = 0;
    ring_out_ready_percent = 100;
    sfu_req_busy = 0;
    sfu_req_offered_last = 0;
    sfu_sending = 0;
    sfu_taken_last = 0;
    sfu_offered_last = 0;
    slot_late_reported = '0;
    load_sending = 0;
    load_taken_last = 0;
    sfu_started = 0;
    sfu_finished = 0;
    ctrl_value = CTRL_RESET;
    ctrl_written_edge = -100;
    ctrl_uncertain = 0;
    ctrl_write_pending = 0;
    ctrl_alternative = '0;
    status_known = 0;
    status_expected = '0;
    reset_epoch = 0;
    fold_limit = -100;
    gen_enable = 0;
    gen_sfu_percent = 0;
    gen_load_percent = 0;
    gen_full_mask_percent = 100;
    gen_warps = 1;
    gen_three_even_percent = 0;
    gen_three_source_percent = 75;
    gen_odd_group = 0;
    gen_reuse = 0;
    sched_in_order = 0;
    ring_offering = 0;
    ring_taken_last = 0;
    ring_out_offered_last = 0;
    ring_backpressure_since_take = 0;
    alu_accepts = 0;
    sfu_accepts = 0;
    last_write_edge = 0;

    // both resets from time zero
    reset_assert_edge = -1;
    reset_release_edge = 80;
    reset_started_edge = 0;
    reset_ended_edge = -100;
    reset_acted = 0;
    ready_seen = '0;
    core_reset_low_since = 0.0;
    core_reset_released_at = -1.0e9;
    last_local_response_time = -1.0e9;
    ring_reset_assert_edge = -1;
    ring_reset_release_edge = 6;
    ring_reset_started_edge = 0;
    ring_reset_acted = 0;

    runs = new();
    runs.run(test_name, seed, backpressure);

    $display("FIGURE cycles %0d", now_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
