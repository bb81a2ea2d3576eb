// SFU operand sender: reads source 0 of each SFU op into an entry and sends it as four beats.
// Entries are taken and sent in acceptance order. A read still waiting three edges after allocation is
// aged and goes ahead of every access but an urgent ALU read, so it is granted at one of the three edges
// after that unless an ALU op's urgent reads fill all three, which takes an ALU op accepted exactly three
// edges after the SFU op; op_ready keeps that one out. Two waiting reads hold op_ready low until one is
// granted. Each read is then sampled by the eighth edge after acceptance. Beats go out only while a FIFO
// op credit is held, taken at group 0.

module quad_sfu_sender
  import smrf_pkg::*;
#(
  parameter int ENTRIES = 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic allocate,
  input  logic [OPCODE_BITS-1:0] op_opcode,
  input  logic [WARP_BITS-1:0] op_warp,
  input  logic [REG_BITS-1:0] op_dst,
  input  logic [REG_BITS-1:0] op_src,
  input  logic op_src_en,
  input  logic [THREADS-1:0] op_mask,

  // bank reads
  output logic [ENTRIES-1:0] request,
  output logic [ENTRIES-1:0] request_aged,
  output logic [ENTRIES-1:0][8:0] request_tag,
  input  logic [ENTRIES-1:0] grant,
  input  logic [ENTRIES-1:0] capture,
  input  logic [1:0][LANES-1:0][WORD_BITS-1:0] capture_data,

  // operand link
  output logic sfu_opd_valid,
  output logic [CTRL_BITS-1:0] sfu_opd_ctrl,
  output logic [BEAT_BITS-1:0] sfu_opd_data,
  input  logic sfu_opd_credit,

  output logic [$clog2(ENTRIES)-1:0] head,
  output logic [1:0] available,
  output logic read_pending,
  output logic read_slot_needed,
  output logic reads_pending_two,
  output logic busy
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] pending_q;
  logic [ENTRIES-1:0] arrived_q;
  logic [ENTRIES-1:0][2:0] age_q;
  logic [ENTRIES-1:0][OPCODE_BITS-1:0] opcode_q;
  logic [ENTRIES-1:0][WARP_BITS-1:0] warp_q;
  logic [ENTRIES-1:0][REG_BITS-1:0] dst_q;
  logic [ENTRIES-1:0][REG_BITS-1:0] src_q;
  logic [ENTRIES-1:0] capture_group_q;
  logic [ENTRIES-1:0] src_en_q;
  logic [ENTRIES-1:0][THREADS-1:0] mask_q;
  logic [ENTRIES-1:0][LANES-1:0][WORD_BITS-1:0] data_q;
  logic [INDEX_BITS-1:0] tail_q;
  logic [INDEX_BITS-1:0] head_q;

  // beat sequencing
  logic out_valid_q;
  logic [1:0] out_group_q;
  logic [4:0] credits_q;
  logic continue_op;
  logic start_op;
  logic send;
  logic [1:0] send_group;
  logic last_beat;

  assign continue_op = out_valid_q && out_group_q != 2'd3;
  assign start_op = !continue_op && valid_q[head_q] && arrived_q[head_q] && credits_q != 5'd0;
  assign send = continue_op || start_op;
  assign send_group = continue_op ? out_group_q + 2'd1 : 2'd0;
  assign last_beat = continue_op && out_group_q == 2'd2;

  // header and data
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && tail_q == INDEX_BITS'(entry)) begin
        opcode_q[entry] <= op_opcode;
        warp_q[entry] <= op_warp;
        dst_q[entry] <= op_dst;
        src_q[entry] <= op_src;
        capture_group_q[entry] <= op_src[0];
        src_en_q[entry] <= op_src_en;
        mask_q[entry] <= op_mask;
      end
      if (capture[entry]) begin
        data_q[entry] <= capture_data[capture_group_q[entry]];
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      pending_q <= '0;
      arrived_q <= '0;
      age_q <= '0;
      tail_q <= '0;
      head_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && tail_q == INDEX_BITS'(entry)) begin
          valid_q[entry] <= 1'b1;
          pending_q[entry] <= op_src_en;
          arrived_q[entry] <= !op_src_en;
          age_q[entry] <= '0;
        end else begin
          if (last_beat && head_q == INDEX_BITS'(entry)) begin
            valid_q[entry] <= 1'b0;
          end
          if (grant[entry]) begin
            pending_q[entry] <= 1'b0;
          end
          if (capture[entry]) begin
            arrived_q[entry] <= 1'b1;
          end
          if (pending_q[entry] && age_q[entry] != 3'd7) begin
            age_q[entry] <= age_q[entry] + 3'd1;
          end
        end
      end
      if (allocate) begin
        tail_q <= INDEX_BITS'((32'(tail_q) + 1) % ENTRIES);
      end
      if (last_beat) begin
        head_q <= INDEX_BITS'((32'(head_q) + 1) % ENTRIES);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      request[entry] = pending_q[entry];
      request_aged[entry] = pending_q[entry] && age_q[entry] >= 3'd3;
      request_tag[entry] = {warp_q[entry], src_q[entry]};
    end
  end

  // Operand link register. A credit from the link is registered at the edge before it is counted, since
  // the counter stands far from the credit pin; the sender may then wait one more cycle for a FIFO slot.
  logic credit_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_group_q <= '0;
      credit_in_q <= 1'b0;
      credits_q <= 5'(SFU_FIFO_OPS);
    end else begin
      out_valid_q <= send;
      if (send) begin
        out_group_q <= send_group;
      end
      credit_in_q <= sfu_opd_credit;
      credits_q <= credits_q + 5'(credit_in_q) - 5'(start_op);
    end
  end

  // The control fields are zero whenever no group is sent, so they are known from the second edge of reset
  // without a reset of their own.
  always_ff @(posedge clk) begin
    sfu_opd_ctrl <= send ? {opcode_q[head_q], warp_q[head_q], dst_q[head_q], send_group,
                            mask_q[head_q][8*send_group +: 8]} : '0;
  end

  // Each lane's 32 bits are selected and enabled from copies of the sequencing registers of its own, so that
  // no one flop drives the selects of all 256 bits.
  logic [LANES-1:0] lane_valid_q;
  logic [LANES-1:0][1:0] lane_group_q;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_head_q;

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
          lane_head_q[lane] <= INDEX_BITS'((32'(head_q) + 1) % ENTRIES);
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_continue;
    logic lane_send;
    logic [1:0] lane_send_group;
    logic [31:0] lane_word;

    assign lane_continue = lane_valid_q[lane] && lane_group_q[lane] != 2'd3;
    assign lane_send = lane_continue
                    || valid_q[lane_head_q[lane]] && arrived_q[lane_head_q[lane]] && credits_q != 5'd0;
    assign lane_send_group = lane_continue ? lane_group_q[lane] + 2'd1 : 2'd0;
    assign lane_word = src_en_q[lane_head_q[lane]] ? data_q[lane_head_q[lane]][lane][32*lane_send_group +: 32] : 32'd0;

    always_ff @(posedge clk) begin
      if (lane_send) begin
        sfu_opd_data[32*lane +: 32] <= lane_word;
      end
    end

    lane_copies_agree: assert property (@(posedge clk) disable iff (!rst_n)
      lane_valid_q[lane] == out_valid_q && lane_group_q[lane] == out_group_q && lane_head_q[lane] == head_q
      && lane_send == send);
  end

  assign sfu_opd_valid = out_valid_q;
  assign head = head_q;

  // Status for op_ready and activity; an entry whose beats have started is free within three edges. A read
  // in its first cycle of waiting sets op_ready for the edge three after its op was taken, and that edge's
  // ALU op is kept out because its reads could fill the read's three aged edges.
  always_comb begin
    available = '0;
    read_slot_needed = 1'b0;
    busy = out_valid_q || credits_q != 5'(SFU_FIFO_OPS);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!valid_q[entry] || continue_op && head_q == INDEX_BITS'(entry)) begin
        available = available + 2'd1;
      end
      read_slot_needed = read_slot_needed || pending_q[entry] && age_q[entry] == 3'd0;
      busy = busy || valid_q[entry];
    end
  end

  assign read_pending = pending_q != '0;
  assign reads_pending_two = pending_q == '1;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_deadline
    sfu_read_deadline: assert property (@(posedge clk) disable iff (!rst_n) !pending_q[entry] || age_q[entry] <= 3'd5);
  end
  sfu_credit_range: assert property (@(posedge clk) disable iff (!rst_n) credits_q <= 5'(SFU_FIFO_OPS));
  sfu_entry_free: assert property (@(posedge clk) disable iff (!rst_n)
    !allocate || !valid_q[tail_q] || last_beat && head_q == tail_q);

endmodule
