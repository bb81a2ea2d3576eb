// SFU op credits from end to end: a quadrant's operand sender, its FIFO in the SFU partition and the
// partition's request sender, with the other quadrants' FIFOs free to compete for sfu_req

module fifo_credits
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // quadrant
  input  logic allocate,
  input  logic [OPCODE_BITS-1:0] op_opcode,
  input  logic [WARP_BITS-1:0] op_warp,
  input  logic [REG_BITS-1:0] op_dst,
  input  logic [REG_BITS-1:0] op_src,
  input  logic op_src_en,
  input  logic [THREADS-1:0] op_mask,
  input  logic [1:0] grant,
  input  logic [1:0] capture,

  // SFU partition
  input  logic [3:1] other_waiting,
  input  logic sfu_req_ready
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
    .capture_data   ('0),
    .sfu_opd_valid  (sfu_opd_valid),
    .sfu_opd_ctrl   (sfu_opd_ctrl),
    .sfu_opd_data   (sfu_opd_data),
    .sfu_opd_credit (sfu_opd_credit),
    .busy           (busy)
  );

  logic write_enable;
  logic [5:0] write_address;
  logic [BEAT_BITS-1:0] write_data;
  logic [5:0] read_address;
  logic [3:0] op_waiting;
  logic [3:0] op_taken;
  logic [3:0] read_request;
  logic [OPCODE_BITS-1:0] head_opcode;
  logic [WARP_BITS-1:0] head_warp;
  logic [REG_BITS-1:0] head_dst;
  logic [7:0] head_mask;
  logic fifo_holding;

  sfu_fifo_control u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .opd_valid     (sfu_opd_valid),
    .opd_ctrl      (sfu_opd_ctrl),
    .opd_data      (sfu_opd_data),
    .opd_credit    (sfu_opd_credit),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_request  (read_request[0]),
    .op_taken      (op_taken[0]),
    .op_waiting    (op_waiting[0]),
    .head_opcode   (head_opcode),
    .head_warp     (head_warp),
    .head_dst      (head_dst),
    .head_mask     (head_mask),
    .holding       (fifo_holding)
  );

  assign op_waiting[3:1] = other_waiting;

  logic sfu_req_valid;
  logic [REQ_CTRL_BITS-1:0] sfu_req_ctrl;
  logic [BEAT_BITS-1:0] sfu_req_data;
  logic sender_holding;

  sfu_request_sender u_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_waiting    (op_waiting),
    .op_taken      (op_taken),
    .read_request  (read_request),
    .head_opcode   ({4{head_opcode}}),
    .head_warp     ({4{head_warp}}),
    .head_dst      ({4{head_dst}}),
    .head_mask     ({4{head_mask}}),
    .read_data     ('0),
    .sfu_req_valid (sfu_req_valid),
    .sfu_req_ctrl  (sfu_req_ctrl),
    .sfu_req_ready (sfu_req_ready),
    .sfu_req_data  (sfu_req_data),
    .holding       (sender_holding)
  );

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

  // credits on their way to the FIFO and back
  logic op_on_link;
  logic op_entering;

  assign op_on_link = sfu_opd_valid && sfu_opd_ctrl[9:8] == 2'd0;
  assign op_entering = u_fifo.slot_opened;

  // the FIFO's pointers against the op being read and the beats on their way in
  logic sending_here;
  logic [1:0] next_write_group;

  assign sending_here = u_request.sending && u_request.send_quadrant == 2'd0;
  assign next_write_group = u_fifo.write_pointer[1:0] + 2'(u_fifo.in_valid);

  always_comb begin
    if (!first_cycle && rst_n) begin
      read_group_of_sender: assert (u_fifo.read_pointer[1:0] == (sending_here ? u_request.send_group : 2'd0));
      waiting_count: assert (4'(u_fifo.waiting_ops) == u_fifo.write_pointer[5:2] - u_fifo.read_pointer[5:2]
                                                       - 4'(sending_here));
      used_count: assert (4'(u_fifo.used_slots) == u_fifo.write_pointer[5:2] + 4'(u_fifo.write_pointer[1:0] != 2'd0)
                                                   - u_fifo.read_pointer[5:2]);
      taken_op_held: assert (!sending_here || u_fifo.used_slots != 5'd0);
      link_group_order: assert (sfu_opd_valid ? sfu_opd_ctrl[9:8] == next_write_group : next_write_group == 2'd0);
      link_group_register: assert (!sfu_opd_valid || u_sender.out_group_q == sfu_opd_ctrl[9:8]);
    end
  end

  always_comb begin
    if (!first_cycle && rst_n) begin
      // bounds
      op_credit_bound: assert (u_sender.credits_q <= FULL_CREDITS);
      op_credit_taken: assert (!(u_sender.start_op && u_sender.credits_q == 5'd0));
      fifo_slot_bound: assert (u_fifo.used_slots <= FULL_CREDITS);
      fifo_open_with_room: assert (!(op_entering && u_fifo.used_slots == FULL_CREDITS));
      fifo_waiting_bound: assert (u_fifo.waiting_ops <= u_fifo.used_slots);
      fifo_read_of_held_op: assert (!(read_request[0] && u_fifo.used_slots == 5'd0));
      fifo_take_of_whole_op: assert (!(op_taken[0] && !op_waiting[0]));
      fifo_beat_in_order: assert (!u_fifo.in_valid || u_fifo.in_group == u_fifo.write_group);

      // every credit is at the quadrant, on the link, held by a FIFO slot, or on its way back in two registers
      op_credit_sum: assert (6'(u_sender.credits_q) + 6'(op_on_link) + 6'(op_entering) + 6'(u_fifo.used_slots)
                             + 6'(sfu_opd_credit) + 6'(u_sender.credit_in_q) == 6'(FULL_CREDITS));
    end
  end

endmodule
