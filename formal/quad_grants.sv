// One access per bank group and cycle in the whole quadrant, for any scheduler and result traffic

module quad_grants
  import smrf_pkg::*;
#(
  parameter int NUM_COLLECTORS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic op_enable,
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

  localparam int SFU_ENTRIES = 2;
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
    .op_enable      (op_enable),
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

  // grants, read returns and writes of each group
  for (genvar group = 0; group < 2; group++) begin : g_group
    logic [NUM_COLLECTORS+SFU_ENTRIES+WB_SLOTS-1:0] grants;
    logic [3*NUM_COLLECTORS+SFU_ENTRIES+WB_SLOTS-1:0] takers;

    assign grants = {u_quad.collector_grant[group], u_quad.sfu_grant[group], u_quad.wb_grant[group]};
    assign takers = {u_quad.return_collector_q[group], u_quad.return_sfu_q[group], u_quad.return_merge_q[group]};

    always_comb begin
      if (!first_cycle) begin
        one_bank_access: assert ((grants & (grants - 1'b1)) == '0);
        access_when_granted: assert (u_quad.access[group] == (grants != '0));
        one_taker_per_read: assert (!u_quad.return_valid_q[group] || (takers != '0 && (takers & (takers - 1'b1)) == '0));
        write_in_own_group: assert ((u_quad.access_write_slot[group] & u_quad.access_write_slot[1 - group]) == '0);
      end
    end
  end

  // a collector operand, SFU entry or staged word takes data from one group at a time, and staging
  // writes only complete words and merges only for a word that asked
  always_comb begin
    if (!first_cycle) begin
      write_of_complete_word: assert ((u_quad.slot_write_start & ~u_quad.slot_complete) == '0);
      merge_of_requesting_word: assert ((u_quad.slot_grant_merge & ~u_quad.slot_request_merge) == '0);
      one_group_per_collector: assert (!(u_quad.return_valid_q == 2'b11)
                                       || (u_quad.return_collector_q[0] & u_quad.return_collector_q[1]) == '0);
      one_group_per_sfu_entry: assert (!(u_quad.return_valid_q == 2'b11)
                                       || (u_quad.return_sfu_q[0] & u_quad.return_sfu_q[1]) == '0);
      one_group_per_merge: assert (!(u_quad.return_valid_q == 2'b11)
                                   || (u_quad.return_merge_q[0] & u_quad.return_merge_q[1]) == '0);
    end
  end

  // reached traffic, so that the assertions above are not met by a quadrant that never moves
  always_comb begin
    if (!first_cycle && rst_n) begin
      both_groups_read: cover (u_quad.return_valid_q == 2'b11);
      merge_read_returned: cover (u_quad.return_valid_q[0] && u_quad.return_merge_q[0] != '0);
      staged_word_written: cover (u_quad.access_write[1]);
      collector_read_returned: cover (u_quad.return_valid_q[1] && u_quad.return_collector_q[1] != '0);
    end
  end

  // all lanes of a group access the same row in the same cycle
  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane
    always_comb begin
      if (!first_cycle) begin
        lanes_enabled_together: assert (u_quad.g_lane[lane].bank_ce_q == u_quad.g_lane[0].bank_ce_q
                                        && u_quad.g_lane[lane].bank_we_q == u_quad.g_lane[0].bank_we_q);
        lanes_same_even_row: assert (!u_quad.g_lane[0].bank_ce_q[0]
                                     || u_quad.g_lane[lane].bank_addr_q[0] == u_quad.g_lane[0].bank_addr_q[0]);
        lanes_same_odd_row: assert (!u_quad.g_lane[0].bank_ce_q[1]
                                    || u_quad.g_lane[lane].bank_addr_q[1] == u_quad.g_lane[0].bank_addr_q[1]);
      end
    end
  end

endmodule
