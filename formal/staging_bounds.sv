// Write-back staging of the whole quadrant under legal scheduler, ALU, SFU and load traffic

module staging_bounds
  import smrf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 2,
  parameter bit CHECK_LOSS = 1'b1,
  parameter bit CHECK_BOUND = 1'b1,
  parameter bit SHARED_REGISTERS = 1'b0,
  parameter bit LAST_BEATS_APART = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic op_valid,
  input  logic op_unit,
  input  logic [OPCODE_BITS-1:0] op_opcode,
  input  logic [WARP_BITS-1:0] op_warp,
  input  logic [REG_BITS-1:0] op_dst,
  input  logic [REG_BITS-1:0] op_src0,
  input  logic [REG_BITS-1:0] op_src1,
  input  logic [REG_BITS-1:0] op_src2,
  input  logic [2:0] op_src_en,
  input  logic [2:0] op_reuse,
  input  logic [THREADS-1:0] op_mask,
  input  logic alu_res_valid,
  input  logic [WARP_BITS-1:0] alu_res_warp,
  input  logic [REG_BITS-1:0] alu_res_dst,
  input  logic [1:0] alu_res_group,
  input  logic [LANES-1:0] alu_res_mask,
  input  logic sfu_opd_credit,
  input  logic sfu_res_valid,
  input  logic [WARP_BITS-1:0] sfu_res_warp,
  input  logic [REG_BITS-1:0] sfu_res_dst,
  input  logic [1:0] sfu_res_group,
  input  logic [LANES-1:0] sfu_res_mask,
  input  logic ld_valid,
  input  logic [WARP_BITS-1:0] ld_warp,
  input  logic [REG_BITS-1:0] ld_dst,
  input  logic [1:0] ld_group,
  input  logic [LANES-1:0] ld_mask
);

  localparam int ALU_SLOTS = 3;
  localparam int WB_SLOTS = 7;

  // Data inputs are tied off and the outputs left open, so only the control logic is kept.
  logic op_ready;
  logic [7:0] scan_out;
  logic alu_opd_valid;
  logic [CTRL_BITS-1:0] alu_opd_ctrl;
  logic [BEAT_BITS-1:0] alu_opd_a;
  logic [BEAT_BITS-1:0] alu_opd_b;
  logic [BEAT_BITS-1:0] alu_opd_c;
  logic sfu_opd_valid;
  logic [CTRL_BITS-1:0] sfu_opd_ctrl;
  logic [BEAT_BITS-1:0] sfu_opd_data;
  logic sfu_res_credit;
  logic ld_credit;
  logic active;

  smrf_quad #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) u_quad (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .op_enable      (1'b1),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_unit        (op_unit),
    .op_opcode      (op_opcode),
    .op_warp        (op_warp),
    .op_dst         (op_dst),
    .op_src0        (op_src0),
    .op_src1        (op_src1),
    .op_src2        (op_src2),
    .op_src_en      (op_src_en),
    .op_reuse       (op_reuse),
    .op_mask        (op_mask),
    .alu_opd_valid  (alu_opd_valid),
    .alu_opd_ctrl   (alu_opd_ctrl),
    .alu_opd_a      (alu_opd_a),
    .alu_opd_b      (alu_opd_b),
    .alu_opd_c      (alu_opd_c),
    .alu_res_valid  (alu_res_valid),
    .alu_res_warp   (alu_res_warp),
    .alu_res_dst    (alu_res_dst),
    .alu_res_group  (alu_res_group),
    .alu_res_mask   (alu_res_mask),
    .alu_res_data   ('0),
    .sfu_opd_valid  (sfu_opd_valid),
    .sfu_opd_ctrl   (sfu_opd_ctrl),
    .sfu_opd_data   (sfu_opd_data),
    .sfu_opd_credit (sfu_opd_credit),
    .sfu_res_valid  (sfu_res_valid),
    .sfu_res_warp   (sfu_res_warp),
    .sfu_res_dst    (sfu_res_dst),
    .sfu_res_group  (sfu_res_group),
    .sfu_res_mask   (sfu_res_mask),
    .sfu_res_data   ('0),
    .sfu_res_credit (sfu_res_credit),
    .ld_valid       (ld_valid),
    .ld_warp        (ld_warp),
    .ld_dst         (ld_dst),
    .ld_group       (ld_group),
    .ld_mask        (ld_mask),
    .ld_data        ('0),
    .ld_credit      (ld_credit),
    .active         (active)
  );

  // start in reset, then run without one
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    assume (rst_n == !first_cycle);
  end

  // scheduler: ALU ops at least four edges apart
  logic [1:0] since_alu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_alu <= 2'd3;
    end else if (op_valid && op_ready && !op_unit) begin
      since_alu <= 2'd0;
    end else if (since_alu != 2'd3) begin
      since_alu <= since_alu + 2'd1;
    end
  end

  always_comb begin
    assume (!(op_valid && !op_unit) || since_alu == 2'd3);
  end

  // ALU pipe: one result per op sent, at least one cycle after its operands, four beats back to back in
  // group order
  logic alu_sent_q;
  logic [3:0] alu_owed;
  logic alu_open;
  logic [1:0] alu_next_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_sent_q <= 1'b0;
      alu_owed <= '0;
      alu_open <= 1'b0;
      alu_next_group <= '0;
    end else begin
      alu_sent_q <= u_quad.alu_op_sent;
      alu_owed <= alu_owed + 4'(alu_sent_q) - 4'(alu_res_valid && alu_res_group == 2'd0);
      if (alu_res_valid) begin
        alu_open <= alu_res_group != 2'd3;
        alu_next_group <= alu_res_group + 2'd1;
      end
    end
  end

  always_comb begin
    if (alu_open) begin
      assume (alu_res_valid && alu_res_group == alu_next_group);
    end else begin
      assume (!alu_res_valid || alu_res_group == 2'd0 && alu_owed != '0);
    end
  end

  // SFU link: an op credit returns only for an op in the FIFO, and a result comes only for an op that has
  // left the FIFO. Result beats come in group order, gaps allowed, a new register only with a credit.
  logic [3:0] fifo_ops;
  logic [3:0] pipe_ops;
  logic [1:0] sfu_credits;
  logic sfu_open;
  logic [1:0] sfu_next_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_ops <= '0;
      pipe_ops <= '0;
      sfu_credits <= 2'(STAGING_WORDS);
      sfu_open <= 1'b0;
      sfu_next_group <= '0;
    end else begin
      fifo_ops <= fifo_ops + 4'(sfu_opd_valid && sfu_opd_ctrl[9:8] == 2'd3) - 4'(sfu_opd_credit);
      pipe_ops <= pipe_ops + 4'(sfu_opd_credit) - 4'(sfu_res_valid && !sfu_open);
      sfu_credits <= sfu_credits - 2'(sfu_res_valid && !sfu_open) + 2'(sfu_res_credit);
      if (sfu_res_valid) begin
        sfu_open <= sfu_res_group != 2'd3;
        sfu_next_group <= sfu_res_group + 2'd1;
      end
    end
  end

  always_comb begin
    assume (!sfu_opd_credit || fifo_ops != '0);
    if (sfu_open) begin
      assume (!sfu_res_valid || sfu_res_group == sfu_next_group);
    end else begin
      assume (!sfu_res_valid || sfu_res_group == 2'd0 && pipe_ops != '0 && sfu_credits != '0);
    end
  end

  // load link: the same rules as SFU results
  logic [1:0] ld_credits;
  logic ld_open;
  logic [1:0] ld_next_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_credits <= 2'(STAGING_WORDS);
      ld_open <= 1'b0;
      ld_next_group <= '0;
    end else begin
      ld_credits <= ld_credits - 2'(ld_valid && !ld_open) + 2'(ld_credit);
      if (ld_valid) begin
        ld_open <= ld_group != 2'd3;
        ld_next_group <= ld_group + 2'd1;
      end
    end
  end

  always_comb begin
    if (ld_open) begin
      assume (!ld_valid || ld_group == ld_next_group);
    end else begin
      assume (!ld_valid || ld_group == 2'd0 && ld_credits != '0);
    end
  end

  // Without SHARED_REGISTERS no register is written from two sources: loads write r24 to r31, SFU results
  // r16 to r23 and ALU results r0 to r15, in any warp.
  if (!SHARED_REGISTERS) begin : g_own_registers
    always_comb begin
      assume (!ld_valid || ld_dst[4:3] == 2'b11);
      assume (!sfu_res_valid || sfu_res_dst[4:3] == 2'b10);
      assume (!alu_res_valid || !alu_res_dst[4]);
    end
  end else if (LAST_BEATS_APART) begin : g_last_beats_apart
    // Any register from any source, but the last beats of two results for one register from different
    // sources reach the block's ports at least four cycles apart, as the scheduler keeps them. Loads and SFU
    // results pass two registers in the top and u_sfu before the quadrant, so here a load or SFU last beat
    // must follow an ALU last beat of its register by six cycles or more, or lead it by two or more.
    localparam int HISTORY = 5;

    logic [2:0][8:0] word_tag_q;
    logic [2:0] last_beat;
    logic [2:0][HISTORY-1:0] recent_q;
    logic [2:0][HISTORY-1:0][8:0] recent_tag_q;

    assign last_beat = {ld_valid && ld_group == 2'd3, sfu_res_valid && sfu_res_group == 2'd3,
                        alu_res_valid && alu_res_group == 2'd3};

    always_ff @(posedge clk) begin
      if (alu_res_valid && alu_res_group == 2'd0) word_tag_q[0] <= {alu_res_warp, alu_res_dst};
      if (sfu_res_valid && sfu_res_group == 2'd0) word_tag_q[1] <= {sfu_res_warp, sfu_res_dst};
      if (ld_valid && ld_group == 2'd0) word_tag_q[2] <= {ld_warp, ld_dst};
      if (!rst_n) begin
        recent_q <= '0;
      end else begin
        for (int source = 0; source < 3; source++) begin
          recent_q[source] <= {recent_q[source][HISTORY-2:0], last_beat[source]};
          recent_tag_q[source] <= {recent_tag_q[source][HISTORY-2:0], word_tag_q[source]};
        end
      end
    end

    // cycles back, 1 to 5, in which the other source's last beat of the same register is not allowed
    function automatic int window(input int source, input int other);
      if (source == 0) return 1;
      if (other == 0) return 5;
      return 3;
    endfunction

    always_comb begin
      for (int source = 0; source < 3; source++) begin
        for (int other = 0; other < 3; other++) begin
          if (other != source) begin
            assume (!(last_beat[source] && last_beat[other] && word_tag_q[source] == word_tag_q[other]));
            for (int back = 0; back < HISTORY; back++) begin
              if (back < window(source, other)) begin
                assume (!(last_beat[source] && recent_q[other][back]
                          && recent_tag_q[other][back] == word_tag_q[source]));
              end
            end
          end
        end
      end
    end
  end

  // every ALU beat is taken, and a new ALU word finds a free slot
  if (CHECK_LOSS) begin : g_loss
    always_comb begin
      if (!first_cycle) begin
        alu_beat_taken: assert (!u_quad.alu_in_valid || u_quad.alu_take);
        alu_slot_on_start: assert (!(u_quad.alu_take && u_quad.alu_in_group == 2'd0)
                                   || u_quad.u_stage_alu.free_slot != '0);
      end
    end
  end

  // each access that a staged word asks for is granted before it has waited eight cycles
  if (CHECK_BOUND) begin : g_bound
    logic [WB_SLOTS-1:0][3:0] age;

    assign age = {u_quad.u_stage_load.age_q, u_quad.u_stage_sfu.age_q, u_quad.u_stage_alu.age_q};

    for (genvar slot = 0; slot < WB_SLOTS; slot++) begin : g_slot
      always_comb begin
        if (!first_cycle) begin
          staged_access_bound: assert (!(u_quad.slot_request_merge[slot] || u_quad.slot_request_write[slot])
                                       || age[slot] < 4'd8);
        end
      end
    end
  end

endmodule
