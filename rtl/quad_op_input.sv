// Op input register and the registered op_ready of the quadrant.
// op_ready for the next edge is high only if an op taken there, of either kind, keeps its bounds: a
// collector or SFU entry is free when it allocates, the issue slot is not the one that a waiting SFU read
// needs kept free of ALU reads, no second SFU read joins a waiting one, and the staged words do not need
// the banks for a while. The port's op_valid enters this logic only in its last gates.

module quad_op_input
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic op_enable,

  input  logic op_valid,
  output logic op_ready,
  input  logic op_unit,
  input  logic [OPCODE_BITS-1:0] op_opcode,
  input  logic [WARP_BITS-1:0] op_warp,
  input  logic [REG_BITS-1:0] op_dst,
  input  logic [REG_BITS-1:0] op_src0,
  input  logic [REG_BITS-1:0] op_src1,
  input  logic [REG_BITS-1:0] op_src2,
  input  logic [2:0] op_src_en,
  input  logic [THREADS-1:0] op_mask,

  input  logic [1:0] collectors_available,
  input  logic [1:0] sfu_available,
  input  logic sfu_read_pending,
  input  logic sfu_read_slot_needed,
  input  logic sfu_reads_pending_two,
  input  logic write_back_busy,

  output logic held_valid,
  output logic held_unit,
  output logic [OPCODE_BITS-1:0] held_opcode,
  output logic [WARP_BITS-1:0] held_warp,
  output logic [REG_BITS-1:0] held_dst,
  output logic [2:0][REG_BITS-1:0] held_src,
  output logic [2:0] held_src_en,
  output logic [THREADS-1:0] held_mask
);

  // The port has a register copy of its own, so its output delay does not carry the internal fan-out.
  logic ready_q;
  logic port_ready_q;
  logic accept;

  assign accept = op_valid && ready_q;
  assign op_ready = port_ready_q;

  // op input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept;
    end
  end

  // The op fields are read only in the cycle after acceptance, so they load at every edge. With no enable
  // from op_valid they need no clock gate, whose enable could not meet its setup behind the port budget.
  always_ff @(posedge clk) begin
    held_unit <= op_unit;
    held_opcode <= op_opcode;
    held_warp <= op_warp;
    held_dst <= op_dst;
    held_src <= {op_src2, op_src1, op_src0};
    held_src_en <= op_src_en;
    held_mask <= op_mask;
  end

  // admission, first without and then with an op taken at this edge
  logic held_alu;
  logic held_sfu;
  logic held_sfu_read;
  logic ready_idle;
  logic ready_after_alu;
  logic ready_after_sfu;
  logic ready_d;

  assign held_alu = held_valid && !held_unit;
  assign held_sfu = held_valid && held_unit;
  assign held_sfu_read = held_sfu && held_src_en[0];

  assign ready_idle = op_enable && !write_back_busy && !sfu_read_slot_needed && !sfu_reads_pending_two
                   && !(held_sfu_read && sfu_read_pending)
                   && collectors_available > 2'(held_alu) && sfu_available > 2'(held_sfu);
  assign ready_after_alu = ready_idle && collectors_available > 2'(held_alu) + 2'd1;
  assign ready_after_sfu = ready_idle && sfu_available > 2'(held_sfu) + 2'd1;

  // Every SFU op taken here is counted as one with a read, so that only op_valid and op_unit come from the
  // port into ready_d.
  logic ready_after_sfu_read;

  assign ready_after_sfu_read = ready_after_sfu && !held_sfu_read && !sfu_read_pending;

  always_comb begin
    if (!accept) begin
      ready_d = ready_idle;
    end else if (!op_unit) begin
      ready_d = ready_after_alu;
    end else begin
      ready_d = ready_after_sfu_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      port_ready_q <= ready_d;
    end
  end

  // scheduler rule: ALU ops at least four edges apart
  logic [1:0] since_alu_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_alu_q <= 2'd3;
    end else if (accept && !op_unit) begin
      since_alu_q <= 2'd0;
    end else if (since_alu_q != 2'd3) begin
      since_alu_q <= since_alu_q + 2'd1;
    end
  end

  alu_op_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(accept && !op_unit) || since_alu_q == 2'd3);

endmodule
