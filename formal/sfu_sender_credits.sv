// Quadrant's SFU-FIFO op credits, with the SFU partition's FIFO as the credit source

module sfu_sender_credits
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic allocate,
  input  logic [OPCODE_BITS-1:0] op_opcode,
  input  logic [WARP_BITS-1:0] op_warp,
  input  logic [REG_BITS-1:0] op_dst,
  input  logic [REG_BITS-1:0] op_src,
  input  logic op_src_en,
  input  logic [THREADS-1:0] op_mask,
  input  logic [1:0] grant,
  input  logic [1:0] capture,
  input  logic [1:0][LANES-1:0][WORD_BITS-1:0] capture_data,
  input  logic fifo_frees
);

  localparam logic [4:0] FULL_CREDITS = 5'(SFU_FIFO_OPS);

  logic sfu_opd_valid;
  logic [CTRL_BITS-1:0] sfu_opd_ctrl;
  logic [BEAT_BITS-1:0] sfu_opd_data;
  logic sfu_opd_credit;

  quad_sfu_sender #(
    .ENTRIES (2)
  ) u_sender (
    .clk            (clk),
    .rst_n          (rst_n),
    .allocate       (allocate),
    .op_opcode      (op_opcode),
    .op_warp        (op_warp),
    .op_dst         (op_dst),
    .op_src         (op_src),
    .op_src_en      (op_src_en),
    .op_mask        (op_mask),
    .grant          (grant),
    .capture        (capture),
    .capture_data   (capture_data),
    .sfu_opd_valid  (sfu_opd_valid),
    .sfu_opd_ctrl   (sfu_opd_ctrl),
    .sfu_opd_data   (sfu_opd_data),
    .sfu_opd_credit (sfu_opd_credit),
    .busy           (busy)
  );

  // SFU FIFO of this quadrant: a group 0 beat brings an op in, and a held op may leave and return its
  // credit at any edge. The SFU partition is reset with the quadrant.
  logic [4:0] fifo_ops;

  assign sfu_opd_credit = fifo_frees && fifo_ops != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_ops <= '0;
    end else begin
      fifo_ops <= fifo_ops + 5'(sfu_opd_valid && sfu_opd_ctrl[9:8] == 2'd0) - 5'(sfu_opd_credit);
    end
  end

  // start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  logic op_on_link;

  assign op_on_link = sfu_opd_valid && sfu_opd_ctrl[9:8] == 2'd0;

  always_comb begin
    if (!first_cycle) begin
      // bounds
      op_credit_bound: assert (u_sender.credits_q <= FULL_CREDITS);
      op_credit_taken: assert (!(u_sender.start_op && u_sender.credits_q == 5'd0));
      fifo_bound: assert (fifo_ops <= FULL_CREDITS);

      // every credit is at the quadrant, in its credit input register, on the link, or held by an op in the FIFO
      op_credit_sum: assert (6'(u_sender.credits_q) + 6'(u_sender.credit_in_q) + 6'(op_on_link) + 6'(fifo_ops)
                             == 6'(FULL_CREDITS));
    end
  end

endmodule
