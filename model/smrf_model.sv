// Behavioural model of smrf at its ports, for running the testbench without the RTL
//
// Ops read their sources when they are accepted and leave three edges later.
// Results write the register array when their last beat arrives. Clock
// gating is modelled only as far as STATUS and op_ready show it.
module smrf (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  input  logic sched0_op_valid, output logic sched0_op_ready, input logic sched0_op_unit,
  input  logic [7:0] sched0_op_opcode, input logic [3:0] sched0_op_warp, input logic [4:0] sched0_op_dst,
  input  logic [4:0] sched0_op_src0, input logic [4:0] sched0_op_src1, input logic [4:0] sched0_op_src2,
  input  logic [2:0] sched0_op_src_en, input logic [2:0] sched0_op_reuse, input logic [31:0] sched0_op_mask,
  input  logic sched1_op_valid, output logic sched1_op_ready, input logic sched1_op_unit,
  input  logic [7:0] sched1_op_opcode, input logic [3:0] sched1_op_warp, input logic [4:0] sched1_op_dst,
  input  logic [4:0] sched1_op_src0, input logic [4:0] sched1_op_src1, input logic [4:0] sched1_op_src2,
  input  logic [2:0] sched1_op_src_en, input logic [2:0] sched1_op_reuse, input logic [31:0] sched1_op_mask,
  input  logic sched2_op_valid, output logic sched2_op_ready, input logic sched2_op_unit,
  input  logic [7:0] sched2_op_opcode, input logic [3:0] sched2_op_warp, input logic [4:0] sched2_op_dst,
  input  logic [4:0] sched2_op_src0, input logic [4:0] sched2_op_src1, input logic [4:0] sched2_op_src2,
  input  logic [2:0] sched2_op_src_en, input logic [2:0] sched2_op_reuse, input logic [31:0] sched2_op_mask,
  input  logic sched3_op_valid, output logic sched3_op_ready, input logic sched3_op_unit,
  input  logic [7:0] sched3_op_opcode, input logic [3:0] sched3_op_warp, input logic [4:0] sched3_op_dst,
  input  logic [4:0] sched3_op_src0, input logic [4:0] sched3_op_src1, input logic [4:0] sched3_op_src2,
  input  logic [2:0] sched3_op_src_en, input logic [2:0] sched3_op_reuse, input logic [31:0] sched3_op_mask,
  output logic alu0_opd_valid, output logic [26:0] alu0_opd_ctrl,
  output logic [255:0] alu0_opd_a, output logic [255:0] alu0_opd_b, output logic [255:0] alu0_opd_c,
  input  logic alu0_res_valid, input logic [3:0] alu0_res_warp, input logic [4:0] alu0_res_dst,
  input  logic [1:0] alu0_res_group, input logic [7:0] alu0_res_mask, input logic [255:0] alu0_res_data,
  output logic alu1_opd_valid, output logic [26:0] alu1_opd_ctrl,
  output logic [255:0] alu1_opd_a, output logic [255:0] alu1_opd_b, output logic [255:0] alu1_opd_c,
  input  logic alu1_res_valid, input logic [3:0] alu1_res_warp, input logic [4:0] alu1_res_dst,
  input  logic [1:0] alu1_res_group, input logic [7:0] alu1_res_mask, input logic [255:0] alu1_res_data,
  output logic alu2_opd_valid, output logic [26:0] alu2_opd_ctrl,
  output logic [255:0] alu2_opd_a, output logic [255:0] alu2_opd_b, output logic [255:0] alu2_opd_c,
  input  logic alu2_res_valid, input logic [3:0] alu2_res_warp, input logic [4:0] alu2_res_dst,
  input  logic [1:0] alu2_res_group, input logic [7:0] alu2_res_mask, input logic [255:0] alu2_res_data,
  output logic alu3_opd_valid, output logic [26:0] alu3_opd_ctrl,
  output logic [255:0] alu3_opd_a, output logic [255:0] alu3_opd_b, output logic [255:0] alu3_opd_c,
  input  logic alu3_res_valid, input logic [3:0] alu3_res_warp, input logic [4:0] alu3_res_dst,
  input  logic [1:0] alu3_res_group, input logic [7:0] alu3_res_mask, input logic [255:0] alu3_res_data,
  output logic sfu_req_valid, input logic sfu_req_ready,
  output logic [28:0] sfu_req_ctrl, output logic [255:0] sfu_req_data,
  input  logic sfu_rsp_valid, output logic sfu_rsp_ready,
  input  logic [20:0] sfu_rsp_tag, input logic [255:0] sfu_rsp_data,
  input  logic mem_ld_valid, output logic mem_ld_ready,
  input  logic [20:0] mem_ld_tag, input logic [255:0] mem_ld_data,
  input  logic ring_in_valid, output logic ring_in_ready, input logic [47:0] ring_in_data,
  output logic ring_out_valid, input logic ring_out_ready, output logic [47:0] ring_out_data
);

  typedef struct {
    bit unit;
    logic [7:0] opcode;
    logic [3:0] warp;
    logic [4:0] dst;
    logic [31:0] mask;
    logic [1023:0] a;
    logic [1023:0] b;
    logic [1023:0] c;
    longint start;
  } model_op_t;

  assign scan_out = '0;

  // port gathering
  logic [3:0] op_valid;
  logic [3:0] op_unit;
  logic [7:0] op_opcode [4];
  logic [3:0] op_warp [4];
  logic [4:0] op_dst [4];
  logic [4:0] op_src [4][3];
  logic [2:0] op_src_en [4];
  logic [31:0] op_mask [4];
  logic [3:0] op_ready;
  logic res_valid [4];
  logic [3:0] res_warp [4];
  logic [4:0] res_dst [4];
  logic [1:0] res_group [4];
  logic [7:0] res_mask [4];
  logic [255:0] res_data [4];
  logic opd_valid [4];
  logic [26:0] opd_ctrl [4];
  logic [255:0] opd_a [4];
  logic [255:0] opd_b [4];
  logic [255:0] opd_c [4];

  assign op_valid = {sched3_op_valid, sched2_op_valid, sched1_op_valid, sched0_op_valid};
  assign op_unit = {sched3_op_unit, sched2_op_unit, sched1_op_unit, sched0_op_unit};
  assign op_opcode = '{sched0_op_opcode, sched1_op_opcode, sched2_op_opcode, sched3_op_opcode};
  assign op_warp = '{sched0_op_warp, sched1_op_warp, sched2_op_warp, sched3_op_warp};
  assign op_dst = '{sched0_op_dst, sched1_op_dst, sched2_op_dst, sched3_op_dst};
  assign op_src = '{'{sched0_op_src0, sched0_op_src1, sched0_op_src2}, '{sched1_op_src0, sched1_op_src1, sched1_op_src2},
                    '{sched2_op_src0, sched2_op_src1, sched2_op_src2}, '{sched3_op_src0, sched3_op_src1, sched3_op_src2}};
  assign op_src_en = '{sched0_op_src_en, sched1_op_src_en, sched2_op_src_en, sched3_op_src_en};
  assign op_mask = '{sched0_op_mask, sched1_op_mask, sched2_op_mask, sched3_op_mask};
  assign {sched3_op_ready, sched2_op_ready, sched1_op_ready, sched0_op_ready} = op_ready;
  assign res_valid = '{alu0_res_valid, alu1_res_valid, alu2_res_valid, alu3_res_valid};
  assign res_warp = '{alu0_res_warp, alu1_res_warp, alu2_res_warp, alu3_res_warp};
  assign res_dst = '{alu0_res_dst, alu1_res_dst, alu2_res_dst, alu3_res_dst};
  assign res_group = '{alu0_res_group, alu1_res_group, alu2_res_group, alu3_res_group};
  assign res_mask = '{alu0_res_mask, alu1_res_mask, alu2_res_mask, alu3_res_mask};
  assign res_data = '{alu0_res_data, alu1_res_data, alu2_res_data, alu3_res_data};
  assign alu0_opd_valid = opd_valid[0];
  assign alu1_opd_valid = opd_valid[1];
  assign alu2_opd_valid = opd_valid[2];
  assign alu3_opd_valid = opd_valid[3];
  assign alu0_opd_ctrl = opd_ctrl[0];
  assign alu1_opd_ctrl = opd_ctrl[1];
  assign alu2_opd_ctrl = opd_ctrl[2];
  assign alu3_opd_ctrl = opd_ctrl[3];
  assign alu0_opd_a = opd_a[0];
  assign alu1_opd_a = opd_a[1];
  assign alu2_opd_a = opd_a[2];
  assign alu3_opd_a = opd_a[3];
  assign alu0_opd_b = opd_b[0];
  assign alu1_opd_b = opd_b[1];
  assign alu2_opd_b = opd_b[2];
  assign alu3_opd_b = opd_b[3];
  assign alu0_opd_c = opd_c[0];
  assign alu1_opd_c = opd_c[1];
  assign alu2_opd_c = opd_c[2];
  assign alu3_opd_c = opd_c[3];

  // resets
  logic [1:0] core_sync;
  logic core_reset;
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_sync <= '0;
    else
      core_sync <= {core_sync[0], 1'b1};
  always @(posedge clk)
    core_reset <= !core_sync[1];

  logic [1:0] ring_sync;
  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_sync <= '0;
    else
      ring_sync <= {ring_sync[0], 1'b1};
  wire ring_reset = !ring_sync[1];

  // ring node state
  logic [47:0] ring_hold;
  logic ring_hold_valid;
  logic [47:0] local_request;
  logic request_toggle;
  logic [2:0] ack_sync;
  logic [2:0] request_sync;
  logic ack_toggle;
  logic [33:0] local_answer;
  logic [1:0] core_reset_seen;
  bit busy;
  bit hold_full;

  // core state
  logic [1023:0] registers [4096];
  model_op_t alu_queue [4][$];
  model_op_t sfu_queue [4][$];
  int alu_group [4];
  int alu_outstanding [4];
  logic [1023:0] stage_data [3][4];
  logic [31:0] stage_mask [3][4];
  longint cycle;
  logic [31:0] ctrl;
  logic [31:0] issue [4];
  logic [31:0] sfu_issue;
  logic [4:0] root_open;
  int idle_count [5];
  int reset_hold;
  int sfu_turn;
  bit sfu_busy;
  int sfu_quad;
  int sfu_group;
  logic [3:0] op_valid_seen;
  logic [3:0] sfu_accept_seen;

  function automatic int index_of(int quad, logic [3:0] warp, logic [4:0] register);
    return quad * 512 + warp * 32 + register;
  endfunction

  function automatic void write_register(int quad, logic [3:0] warp, logic [4:0] register, logic [31:0] mask,
                                         logic [1023:0] data);
    int index;
    index = index_of(quad, warp, register);
    for (int t = 0; t < 32; t++)
      if (mask[t])
        registers[index][32*t +: 32] = data[32*t +: 32];
  endfunction

  // beat of a result into staging; the write happens on the last beat
  function automatic void stage_beat(int source, int quad, logic [3:0] warp, logic [4:0] register,
                                     logic [1:0] group, logic [7:0] mask, logic [255:0] data);
    stage_data[source][quad][256*group +: 256] = data;
    stage_mask[source][quad][8*group +: 8] = mask;
    if (group == 2'd3)
      write_register(quad, warp, register, stage_mask[source][quad], stage_data[source][quad]);
  endfunction

  always @(posedge clk) begin : core
    cycle <= cycle + 1;
    if (core_reset) begin
      for (int q = 0; q < 4; q++) begin
        alu_queue[q].delete();
        sfu_queue[q].delete();
        alu_group[q] = 0;
        alu_outstanding[q] = 0;
        opd_valid[q] <= 1'b0;
        issue[q] <= '0;
      end
      op_ready <= '0;
      sfu_req_valid <= 1'b0;
      sfu_busy = 0;
      sfu_rsp_ready <= 1'b0;
      mem_ld_ready <= 1'b0;
      ctrl <= 32'h1F;
      sfu_issue <= '0;
      root_open <= 5'h1F;
      reset_hold = 4;
      op_valid_seen <= '0;
      sfu_accept_seen <= '0;
    end else begin
      // accept ops
      for (int q = 0; q < 4; q++)
        if (op_valid[q] && op_ready[q]) begin
          model_op_t op;
          op.unit = op_unit[q];
          op.opcode = op_opcode[q];
          op.warp = op_warp[q];
          op.dst = op_dst[q];
          op.mask = op_mask[q];
          op.a = op_src_en[q][0] ? registers[index_of(q, op_warp[q], op_src[q][0])] : '0;
          op.b = op_src_en[q][1] ? registers[index_of(q, op_warp[q], op_src[q][1])] : '0;
          op.c = op_src_en[q][2] ? registers[index_of(q, op_warp[q], op_src[q][2])] : '0;
          op.start = cycle + 3;
          issue[q] <= issue[q] + 1;
          if (op.unit)
            sfu_queue[q].push_back(op);
          else begin
            alu_queue[q].push_back(op);
            alu_outstanding[q]++;
          end
        end

      // ALU operand beats
      for (int q = 0; q < 4; q++) begin
        opd_valid[q] <= 1'b0;
        if (alu_queue[q].size() > 0 && alu_queue[q][0].start <= cycle) begin
          int g;
          g = alu_group[q];
          opd_valid[q] <= 1'b1;
          opd_ctrl[q] <= {alu_queue[q][0].opcode, alu_queue[q][0].warp, alu_queue[q][0].dst, 2'(g),
                          alu_queue[q][0].mask[8*g +: 8]};
          opd_a[q] <= alu_queue[q][0].a[256*g +: 256];
          opd_b[q] <= alu_queue[q][0].b[256*g +: 256];
          opd_c[q] <= alu_queue[q][0].c[256*g +: 256];
          alu_group[q] = g + 1;
          if (alu_group[q] == 4) begin
            alu_group[q] = 0;
            void'(alu_queue[q].pop_front());
          end
        end
      end

      // ALU results; a beat with no op outstanding is dropped
      for (int q = 0; q < 4; q++)
        if (res_valid[q] && alu_outstanding[q] > 0) begin
          stage_beat(0, q, res_warp[q], res_dst[q], res_group[q], res_mask[q], res_data[q]);
          if (res_group[q] == 2'd3)
            alu_outstanding[q]--;
        end

      // SFU operand link, round robin over quadrants with a whole op
      if (sfu_req_valid && sfu_req_ready) begin
        sfu_group++;
        if (sfu_group == 4) begin
          void'(sfu_queue[sfu_quad].pop_front());
          sfu_busy = 0;
          sfu_issue <= sfu_issue + 1;
        end
      end
      if (!sfu_busy)
        for (int i = 0; i < 4; i++) begin
          int q;
          q = (sfu_turn + i) % 4;
          if (!sfu_busy && sfu_queue[q].size() > 0 && sfu_queue[q][0].start <= cycle) begin
            sfu_busy = 1;
            sfu_quad = q;
            sfu_group = 0;
            sfu_turn = (q + 1) % 4;
          end
        end
      sfu_req_valid <= sfu_busy;
      if (sfu_busy) begin
        sfu_req_ctrl <= {2'(sfu_quad), sfu_queue[sfu_quad][0].opcode, sfu_queue[sfu_quad][0].warp,
                         sfu_queue[sfu_quad][0].dst, 2'(sfu_group), sfu_queue[sfu_quad][0].mask[8*sfu_group +: 8]};
        sfu_req_data <= sfu_queue[sfu_quad][0].a[256*sfu_group +: 256];
      end

      // SFU results and loads
      if (sfu_rsp_valid && sfu_rsp_ready)
        stage_beat(1, sfu_rsp_tag[20:19], sfu_rsp_tag[18:15], sfu_rsp_tag[14:10], sfu_rsp_tag[9:8],
                   sfu_rsp_tag[7:0], sfu_rsp_data);
      if (mem_ld_valid && mem_ld_ready)
        stage_beat(2, mem_ld_tag[20:19], mem_ld_tag[18:15], mem_ld_tag[14:10], mem_ld_tag[9:8],
                   mem_ld_tag[7:0], mem_ld_data);

      // roots close after four idle cycles
      // The SFU root wakes on an accepted SFU op, not on one that is only offered.
      op_valid_seen <= op_valid;
      sfu_accept_seen <= op_valid & op_ready & op_unit;
      for (int p = 0; p < 5; p++) begin
        bit busy;
        if (p < 4) begin
          busy = op_valid_seen[p] || alu_queue[p].size() > 0 || alu_outstanding[p] > 0 || sfu_queue[p].size() > 0;
        end else begin
          busy = sfu_busy || sfu_rsp_valid || sfu_accept_seen != 0;
          for (int q = 0; q < 4; q++)
            busy = busy || alu_queue[q].size() > 0 || alu_outstanding[q] > 0 || sfu_queue[q].size() > 0;
        end
        if (busy || !ctrl[4] || reset_hold > 0)
          idle_count[p] = 0;
        else if (idle_count[p] < 8)
          idle_count[p]++;
        root_open[p] <= idle_count[p] < 4;
      end
      if (reset_hold > 0)
        reset_hold--;

      for (int q = 0; q < 4; q++)
        op_ready[q] <= ctrl[q] && root_open[q] && sfu_queue[q].size() < 16 && alu_queue[q].size() < 2;
      sfu_rsp_ready <= 1'b1;
      mem_ld_ready <= 1'b1;
    end

    // register access from the ring
    request_sync <= {request_sync[1:0], request_toggle};
    if (request_sync[2] != request_sync[1]) begin
      logic [5:0] address;
      logic write;
      logic [31:0] data;
      address = local_request[37:32];
      write = local_request[40];
      data = local_request[31:0];
      if (core_reset)
        local_answer <= {2'd1, data};
      else if (address == 6'h00)
        local_answer <= write ? {2'd2, data} : {2'd0, 32'h534D_0001};
      else if (address == 6'h01) begin
        local_answer <= {2'd0, write ? data : ctrl};
        if (write)
          ctrl <= data & 32'h1F;
      end else if (address == 6'h02)
        local_answer <= write ? {2'd2, data} : {2'd0, 27'd0, root_open};
      else if (address >= 6'h04 && address <= 6'h07) begin
        local_answer <= {2'd0, write ? data : issue[address - 6'h04]};
        if (write)
          issue[address - 6'h04] <= data;
      end else if (address == 6'h08) begin
        local_answer <= {2'd0, write ? data : sfu_issue};
        if (write)
          sfu_issue <= data;
      end else
        local_answer <= {2'd2, 32'd0};
      ack_toggle <= request_sync[1];
    end
  end

  // ring node
  assign ring_out_valid = ring_hold_valid;
  assign ring_out_data = ring_hold;

  function automatic logic [47:0] answer(logic [47:0] request, logic [1:0] status, logic [31:0] data);
    return {request[47:42], 1'b1, request[40], status, request[37:32], data};
  endfunction

  always @(posedge ring_clk) begin : ring
    core_reset_seen <= {core_reset_seen[0], core_reset};
    ack_sync <= {ack_sync[1:0], ack_toggle};
    if (ring_reset) begin
      ring_hold_valid <= 1'b0;
      ring_in_ready <= 1'b0;
      busy = 0;
      request_toggle <= ack_sync[1];
    end else begin
      hold_full = ring_hold_valid && !ring_out_ready;
      if (busy && ack_sync[2] != ack_sync[1] && !hold_full) begin
        busy = 0;
        ring_hold <= answer(local_request, local_answer[33:32], local_answer[31:0]);
        hold_full = 1;
      end else if (ring_in_valid && ring_in_ready) begin
        if (ring_in_data[41]) begin
          ring_hold <= ring_in_data;
          hold_full = 1;
        end else if (ring_in_data[47:42] != 0) begin
          ring_hold <= {ring_in_data[47:42] - 6'd1, ring_in_data[41:0]};
          hold_full = 1;
        end else if (core_reset_seen[1]) begin
          ring_hold <= answer(ring_in_data, 2'd1, ring_in_data[31:0]);
          hold_full = 1;
        end else begin
          local_request <= ring_in_data;
          request_toggle <= !request_toggle;
          busy = 1;
        end
      end
      ring_hold_valid <= hold_full;
      ring_in_ready <= !busy && !hold_full;
    end
  end

  initial begin
    cycle = 0;
    sfu_turn = 0;
    request_toggle = 0;
    ack_toggle = 0;
    request_sync = '0;
    ack_sync = '0;
    busy = 0;
    for (int p = 0; p < 5; p++)
      idle_count[p] = 0;
    for (int q = 0; q < 4; q++) begin
      alu_group[q] = 0;
      alu_outstanding[q] = 0;
    end
  end

endmodule
