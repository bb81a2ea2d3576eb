// Serializer: sends the collectors' ops to the ALU pipe in allocation order, one thread group a cycle.
// Per lane it picks 96 bits out of the collectors' operand slots (collector and group, a 12:1 select at
// three collectors) into the ALU output register. A collector is released at the edge that loads its group 0,
// when the serializer takes a copy of the op's header. The operand slots stay as they are until group 3
// has left, since a new op's first read lands three edges after its allocation at the earliest.

module quad_serializer
  import smrf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 3
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_COLLECTORS-1:0] ready,
  input  logic [NUM_COLLECTORS-1:0][OPCODE_BITS-1:0] opcode,
  input  logic [NUM_COLLECTORS-1:0][WARP_BITS-1:0] warp,
  input  logic [NUM_COLLECTORS-1:0][REG_BITS-1:0] dst,
  input  logic [NUM_COLLECTORS-1:0][THREADS-1:0] mask,
  input  logic [NUM_COLLECTORS-1:0][2:0] src_en,
  input  logic [NUM_COLLECTORS-1:0][2:0][LANES-1:0][WORD_BITS-1:0] operand,

  output logic [NUM_COLLECTORS-1:0] release_unit,
  output logic releasing,
  output logic op_sent,
  output logic [$clog2(NUM_COLLECTORS)-1:0] head,

  output logic alu_opd_valid,
  output logic [CTRL_BITS-1:0] alu_opd_ctrl,
  output logic [BEAT_BITS-1:0] alu_opd_a,
  output logic [BEAT_BITS-1:0] alu_opd_b,
  output logic [BEAT_BITS-1:0] alu_opd_c
);

  localparam int INDEX_BITS = $clog2(NUM_COLLECTORS);

  logic [INDEX_BITS-1:0] head_q;
  logic out_valid_q;
  logic [1:0] out_group_q;
  logic continue_op;
  logic start_op;
  logic send;
  logic [1:0] send_group;
  logic last_beat;

  // head collector's fields
  logic head_ready;
  logic [OPCODE_BITS-1:0] head_opcode;
  logic [WARP_BITS-1:0] head_warp;
  logic [REG_BITS-1:0] head_dst;
  logic [THREADS-1:0] head_mask;
  logic [2:0] head_src_en;

  always_comb begin
    head_ready = 1'b0;
    head_opcode = '0;
    head_warp = '0;
    head_dst = '0;
    head_mask = '0;
    head_src_en = '0;
    for (int unit = 0; unit < NUM_COLLECTORS; unit++) begin
      if (head_q == INDEX_BITS'(unit)) begin
        head_ready = ready[unit];
        head_opcode = opcode[unit];
        head_warp = warp[unit];
        head_dst = dst[unit];
        head_mask = mask[unit];
        head_src_en = src_en[unit];
      end
    end
  end

  // header of the op being sent, taken at its group 0
  logic [OPCODE_BITS-1:0] sent_opcode_q;
  logic [WARP_BITS-1:0] sent_warp_q;
  logic [REG_BITS-1:0] sent_dst_q;
  logic [THREADS-1:0] sent_mask_q;

  assign continue_op = out_valid_q && out_group_q != 2'd3;
  assign start_op = !continue_op && head_ready;
  assign send = continue_op || start_op;
  assign send_group = continue_op ? out_group_q + 2'd1 : 2'd0;
  assign last_beat = continue_op && out_group_q == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      out_valid_q <= 1'b0;
      out_group_q <= '0;
    end else begin
      out_valid_q <= send;
      if (send) begin
        out_group_q <= send_group;
      end
      if (last_beat) begin
        head_q <= INDEX_BITS'((32'(head_q) + 1) % NUM_COLLECTORS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_op) begin
      sent_opcode_q <= head_opcode;
      sent_warp_q <= head_warp;
      sent_dst_q <= head_dst;
      sent_mask_q <= head_mask;
    end
  end

  // ALU output register, control fields
  logic [OPCODE_BITS-1:0] send_opcode;
  logic [WARP_BITS-1:0] send_warp;
  logic [REG_BITS-1:0] send_dst;
  logic [THREADS-1:0] send_mask;

  assign send_opcode = continue_op ? sent_opcode_q : head_opcode;
  assign send_warp = continue_op ? sent_warp_q : head_warp;
  assign send_dst = continue_op ? sent_dst_q : head_dst;
  assign send_mask = continue_op ? sent_mask_q : head_mask;

  // The control fields are zero whenever no group is sent, so they are known from the second edge of reset
  // without a reset of their own.
  always_ff @(posedge clk) begin
    alu_opd_ctrl <= send ? {send_opcode, send_warp, send_dst, send_group, send_mask[8*send_group +: 8]} : '0;
  end

  // Each lane's 96 bits are selected and enabled from copies of the sequencing registers of its own, so
  // that no one flop drives the selects of all 768 bits along the outer edge.
  logic [LANES-1:0] lane_valid_q;
  logic [LANES-1:0][1:0] lane_group_q;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_head_q;
  logic [LANES-1:0][2:0] lane_src_en_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        lane_valid_q[lane] <= 1'b0;
        lane_group_q[lane] <= '0;
        lane_head_q[lane] <= '0;
      end else begin
        lane_valid_q[lane] <= send;
        if (send) begin
          lane_group_q[lane] <= send_group;
        end
        if (last_beat) begin
          lane_head_q[lane] <= INDEX_BITS'((32'(head_q) + 1) % NUM_COLLECTORS);
        end
      end
      if (start_op) begin
        lane_src_en_q[lane] <= head_src_en;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_continue;
    logic lane_send;
    logic [1:0] lane_send_group;
    logic [2:0] lane_src_en;
    logic [2:0][WORD_BITS-1:0] lane_operand;
    logic [2:0][31:0] lane_beat;

    always_comb begin
      lane_operand = '0;
      lane_src_en = '0;
      lane_send = 1'b0;
      lane_continue = lane_valid_q[lane] && lane_group_q[lane] != 2'd3;
      for (int unit = 0; unit < NUM_COLLECTORS; unit++) begin
        if (lane_head_q[lane] == INDEX_BITS'(unit)) begin
          lane_send = lane_continue || ready[unit];
          lane_src_en = lane_continue ? lane_src_en_q[lane] : src_en[unit];
          for (int source = 0; source < 3; source++) begin
            lane_operand[source] = operand[unit][source][lane];
          end
        end
      end
      lane_send_group = lane_continue ? lane_group_q[lane] + 2'd1 : 2'd0;
      for (int source = 0; source < 3; source++) begin
        lane_beat[source] = lane_src_en[source] ? lane_operand[source][32*lane_send_group +: 32] : 32'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_send) begin
        alu_opd_a[32*lane +: 32] <= lane_beat[0];
        alu_opd_b[32*lane +: 32] <= lane_beat[1];
        alu_opd_c[32*lane +: 32] <= lane_beat[2];
      end
    end

    lane_copies_agree: assert property (@(posedge clk) disable iff (!rst_n)
      lane_valid_q[lane] == out_valid_q && lane_group_q[lane] == out_group_q && lane_head_q[lane] == head_q
      && lane_send == send);
  end

  assign alu_opd_valid = out_valid_q;

  always_comb begin
    for (int unit = 0; unit < NUM_COLLECTORS; unit++) begin
      release_unit[unit] = start_op && head_q == INDEX_BITS'(unit);
    end
  end

  // the head collector is released at the next edge
  assign releasing = start_op;
  assign op_sent = start_op;

  // oldest collector still reading: once the head's group 0 has left, the head may already hold a new op
  assign head = continue_op ? INDEX_BITS'((32'(head_q) + 1) % NUM_COLLECTORS) : head_q;

endmodule
