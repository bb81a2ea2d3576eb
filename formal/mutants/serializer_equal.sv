// The serializer against a copy with one mutation. The operand buses are compared while
// alu_opd_valid is high, since the interface gives them no value otherwise; every other
// output is compared in every cycle.

module serializer_equal
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] ready,
  input  logic [1:0][OPCODE_BITS-1:0] opcode,
  input  logic [1:0][WARP_BITS-1:0] warp,
  input  logic [1:0][REG_BITS-1:0] dst,
  input  logic [1:0][THREADS-1:0] mask,
  input  logic [1:0][2:0] src_en,
  input  logic [1:0][2:0][LANES-1:0][WORD_BITS-1:0] operand
);

  logic [1:0] release_unit [2];
  logic releasing [2];
  logic op_sent [2];
  logic [0:0] head [2];
  logic alu_opd_valid [2];
  logic [CTRL_BITS-1:0] alu_opd_ctrl [2];
  logic [BEAT_BITS-1:0] alu_opd_a [2];
  logic [BEAT_BITS-1:0] alu_opd_b [2];
  logic [BEAT_BITS-1:0] alu_opd_c [2];

  quad_serializer #(
    .NUM_COLLECTORS (2)
  ) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (ready),
    .opcode        (opcode),
    .warp          (warp),
    .dst           (dst),
    .mask          (mask),
    .src_en        (src_en),
    .operand       (operand),
    .release_unit  (release_unit[0]),
    .releasing     (releasing[0]),
    .op_sent       (op_sent[0]),
    .head          (head[0]),
    .alu_opd_valid (alu_opd_valid[0]),
    .alu_opd_ctrl  (alu_opd_ctrl[0]),
    .alu_opd_a     (alu_opd_a[0]),
    .alu_opd_b     (alu_opd_b[0]),
    .alu_opd_c     (alu_opd_c[0])
  );

  quad_serializer_mutant #(
    .NUM_COLLECTORS (2)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (ready),
    .opcode        (opcode),
    .warp          (warp),
    .dst           (dst),
    .mask          (mask),
    .src_en        (src_en),
    .operand       (operand),
    .release_unit  (release_unit[1]),
    .releasing     (releasing[1]),
    .op_sent       (op_sent[1]),
    .head          (head[1]),
    .alu_opd_valid (alu_opd_valid[1]),
    .alu_opd_ctrl  (alu_opd_ctrl[1]),
    .alu_opd_a     (alu_opd_a[1]),
    .alu_opd_b     (alu_opd_b[1]),
    .alu_opd_c     (alu_opd_c[1])
  );

  // start in reset, from registers at zero in both copies
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (!first_cycle) begin
      same_control: assert (release_unit[0] == release_unit[1] && releasing[0] == releasing[1]
                            && op_sent[0] == op_sent[1] && head[0] == head[1]
                            && alu_opd_valid[0] == alu_opd_valid[1] && alu_opd_ctrl[0] == alu_opd_ctrl[1]);
      same_operands: assert (!alu_opd_valid[0] || alu_opd_a[0] == alu_opd_a[1] && alu_opd_b[0] == alu_opd_b[1]
                             && alu_opd_c[0] == alu_opd_c[1]);
    end
  end

endmodule
