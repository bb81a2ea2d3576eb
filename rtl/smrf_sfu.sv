// SFU partition: operand FIFOs per quadrant, round-robin sender onto the SFU pipe, result return

module smrf_sfu
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // The flow connects the scan ports and scan_en when it stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  // quadrant 0
  input  logic q0_opd_valid,
  input  logic [CTRL_BITS-1:0] q0_opd_ctrl,
  input  logic [BEAT_BITS-1:0] q0_opd_data,
  output logic q0_opd_credit,
  output logic q0_res_valid,
  output logic [WARP_BITS-1:0] q0_res_warp,
  output logic [REG_BITS-1:0] q0_res_dst,
  output logic [1:0] q0_res_group,
  output logic [7:0] q0_res_mask,
  output logic [BEAT_BITS-1:0] q0_res_data,
  input  logic q0_res_credit,
  output logic q0_res_wake,

  // quadrant 1
  input  logic q1_opd_valid,
  input  logic [CTRL_BITS-1:0] q1_opd_ctrl,
  input  logic [BEAT_BITS-1:0] q1_opd_data,
  output logic q1_opd_credit,
  output logic q1_res_valid,
  output logic [WARP_BITS-1:0] q1_res_warp,
  output logic [REG_BITS-1:0] q1_res_dst,
  output logic [1:0] q1_res_group,
  output logic [7:0] q1_res_mask,
  output logic [BEAT_BITS-1:0] q1_res_data,
  input  logic q1_res_credit,
  output logic q1_res_wake,

  // quadrant 2
  input  logic q2_opd_valid,
  input  logic [CTRL_BITS-1:0] q2_opd_ctrl,
  input  logic [BEAT_BITS-1:0] q2_opd_data,
  output logic q2_opd_credit,
  output logic q2_res_valid,
  output logic [WARP_BITS-1:0] q2_res_warp,
  output logic [REG_BITS-1:0] q2_res_dst,
  output logic [1:0] q2_res_group,
  output logic [7:0] q2_res_mask,
  output logic [BEAT_BITS-1:0] q2_res_data,
  input  logic q2_res_credit,
  output logic q2_res_wake,

  // quadrant 3
  input  logic q3_opd_valid,
  input  logic [CTRL_BITS-1:0] q3_opd_ctrl,
  input  logic [BEAT_BITS-1:0] q3_opd_data,
  output logic q3_opd_credit,
  output logic q3_res_valid,
  output logic [WARP_BITS-1:0] q3_res_warp,
  output logic [REG_BITS-1:0] q3_res_dst,
  output logic [1:0] q3_res_group,
  output logic [7:0] q3_res_mask,
  output logic [BEAT_BITS-1:0] q3_res_data,
  input  logic q3_res_credit,
  output logic q3_res_wake,

  // SFU pipe
  output logic sfu_req_valid,
  output logic [REQ_CTRL_BITS-1:0] sfu_req_ctrl,
  output logic [BEAT_BITS-1:0] sfu_req_data,
  input  logic sfu_req_ready,
  input  logic sfu_rsp_valid,
  input  logic [TAG_BITS-1:0] sfu_rsp_tag,
  input  logic [BEAT_BITS-1:0] sfu_rsp_data,
  output logic sfu_rsp_ready,

  output logic active
);

  assign scan_out = '0;

  // quadrant links as arrays
  logic [3:0] opd_valid;
  logic [3:0][CTRL_BITS-1:0] opd_ctrl;
  logic [3:0][BEAT_BITS-1:0] opd_data;
  logic [3:0] opd_credit;
  logic [3:0] res_valid;
  logic [3:0][WARP_BITS-1:0] res_warp;
  logic [3:0][REG_BITS-1:0] res_dst;
  logic [3:0][1:0] res_group;
  logic [3:0][7:0] res_mask;
  logic [3:0][BEAT_BITS-1:0] res_data;
  logic [3:0] res_credit;
  logic [3:0] res_wake;

  assign opd_valid = {q3_opd_valid, q2_opd_valid, q1_opd_valid, q0_opd_valid};
  assign opd_ctrl = {q3_opd_ctrl, q2_opd_ctrl, q1_opd_ctrl, q0_opd_ctrl};
  assign opd_data = {q3_opd_data, q2_opd_data, q1_opd_data, q0_opd_data};
  assign res_credit = {q3_res_credit, q2_res_credit, q1_res_credit, q0_res_credit};

  assign q0_opd_credit = opd_credit[0];
  assign q0_res_valid = res_valid[0];
  assign q0_res_warp = res_warp[0];
  assign q0_res_dst = res_dst[0];
  assign q0_res_group = res_group[0];
  assign q0_res_mask = res_mask[0];
  assign q0_res_data = res_data[0];
  assign q0_res_wake = res_wake[0];

  assign q1_opd_credit = opd_credit[1];
  assign q1_res_valid = res_valid[1];
  assign q1_res_warp = res_warp[1];
  assign q1_res_dst = res_dst[1];
  assign q1_res_group = res_group[1];
  assign q1_res_mask = res_mask[1];
  assign q1_res_data = res_data[1];
  assign q1_res_wake = res_wake[1];

  assign q2_opd_credit = opd_credit[2];
  assign q2_res_valid = res_valid[2];
  assign q2_res_warp = res_warp[2];
  assign q2_res_dst = res_dst[2];
  assign q2_res_group = res_group[2];
  assign q2_res_mask = res_mask[2];
  assign q2_res_data = res_data[2];
  assign q2_res_wake = res_wake[2];

  assign q3_opd_credit = opd_credit[3];
  assign q3_res_valid = res_valid[3];
  assign q3_res_warp = res_warp[3];
  assign q3_res_dst = res_dst[3];
  assign q3_res_group = res_group[3];
  assign q3_res_mask = res_mask[3];
  assign q3_res_data = res_data[3];
  assign q3_res_wake = res_wake[3];

  // operand FIFOs
  logic [3:0] op_waiting;
  logic [3:0] op_taken;
  logic [3:0] read_request;
  logic [3:0][OPCODE_BITS-1:0] head_opcode;
  logic [3:0][WARP_BITS-1:0] head_warp;
  logic [3:0][REG_BITS-1:0] head_dst;
  logic [3:0][7:0] head_mask;
  logic [3:0][BEAT_BITS-1:0] read_data;
  logic [3:0] fifo_holding;

  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic write_enable;
    logic [5:0] write_address;
    logic [BEAT_BITS-1:0] write_data;
    logic [5:0] read_address;

    sfu_fifo_control u_control (
      .clk(clk),
      .rst_n(rst_n),
      .opd_valid(opd_valid[q]),
      .opd_ctrl(opd_ctrl[q]),
      .opd_data(opd_data[q]),
      .opd_credit(opd_credit[q]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .read_address(read_address),
      .read_request(read_request[q]),
      .op_taken(op_taken[q]),
      .op_waiting(op_waiting[q]),
      .head_opcode(head_opcode[q]),
      .head_warp(head_warp[q]),
      .head_dst(head_dst[q]),
      .head_mask(head_mask[q]),
      .holding(fifo_holding[q])
    );

    for (genvar s = 0; s < 4; s++) begin : g_slice
      sfu_fifo_ram u_ram (
        .clk(clk),
        .rst_n(rst_n),
        .read_enable(read_request[q]),
        .read_address(read_address),
        .read_data(read_data[q][64*s +: 64]),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data[64*s +: 64])
      );
    end
  end

  // sender onto sfu_req
  logic sender_holding;

  sfu_request_sender u_sender (
    .clk(clk),
    .rst_n(rst_n),
    .op_waiting(op_waiting),
    .op_taken(op_taken),
    .read_request(read_request),
    .head_opcode(head_opcode),
    .head_warp(head_warp),
    .head_dst(head_dst),
    .head_mask(head_mask),
    .read_data(read_data),
    .sfu_req_valid(sfu_req_valid),
    .sfu_req_ctrl(sfu_req_ctrl),
    .sfu_req_ready(sfu_req_ready),
    .sfu_req_data(sfu_req_data),
    .holding(sender_holding)
  );

  // result return
  logic return_holding;

  sfu_result_return u_return (
    .clk(clk),
    .rst_n(rst_n),
    .sfu_rsp_valid(sfu_rsp_valid),
    .sfu_rsp_ready(sfu_rsp_ready),
    .sfu_rsp_tag(sfu_rsp_tag),
    .sfu_rsp_data(sfu_rsp_data),
    .res_valid(res_valid),
    .res_warp(res_warp),
    .res_dst(res_dst),
    .res_group(res_group),
    .res_mask(res_mask),
    .res_data(res_data),
    .res_credit(res_credit),
    .res_wake(res_wake),
    .holding(return_holding)
  );

  // activity for the clock root
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= (|fifo_holding) || sender_holding || return_holding;
    end
  end

endmodule
