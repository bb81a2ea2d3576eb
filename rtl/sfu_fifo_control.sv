// Operand FIFO control of one quadrant in the SFU partition.
// Beats from the quadrant are registered at the partition edge and written one a cycle into the four
// FIFO macros at the write pointer, while opcode, warp, destination and the four group masks of each op
// go into a 16-entry header FIFO in flops. An op counts as waiting once its group 3 beat is written, and
// the sender reads its beats at the read pointer; the quadrant gets its op credit back when the last
// beat has been read, so a slot is never written before its old op has left.

module sfu_fifo_control
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // operand beats from the quadrant
  input  logic opd_valid,
  input  logic [CTRL_BITS-1:0] opd_ctrl,
  input  logic [BEAT_BITS-1:0] opd_data,
  output logic opd_credit,

  // FIFO macros
  output logic write_enable,
  output logic [5:0] write_address,
  output logic [BEAT_BITS-1:0] write_data,
  output logic [5:0] read_address,

  // sender
  input  logic read_request,
  input  logic op_taken,
  output logic op_waiting,
  output logic [OPCODE_BITS-1:0] head_opcode,
  output logic [WARP_BITS-1:0] head_warp,
  output logic [REG_BITS-1:0] head_dst,
  output logic [7:0] head_mask,

  output logic holding
);

  localparam int ENTRIES = SFU_FIFO_OPS;

  // input register
  logic in_valid;
  logic [CTRL_BITS-1:0] in_ctrl;
  logic [BEAT_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= opd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (opd_valid) begin
      in_ctrl <= opd_ctrl;
      in_data <= opd_data;
    end
  end

  logic [OPCODE_BITS-1:0] in_opcode;
  logic [WARP_BITS-1:0] in_warp;
  logic [REG_BITS-1:0] in_dst;
  logic [1:0] in_group;
  logic [7:0] in_mask;

  assign in_opcode = in_ctrl[26:19];
  assign in_warp = in_ctrl[18:15];
  assign in_dst = in_ctrl[14:10];
  assign in_group = in_ctrl[9:8];
  assign in_mask = in_ctrl[7:0];

  // write side
  logic [5:0] write_pointer;
  logic [3:0] write_entry;
  logic [1:0] write_group;

  assign write_entry = write_pointer[5:2];
  assign write_group = write_pointer[1:0];
  assign write_enable = in_valid;
  assign write_address = write_pointer;
  assign write_data = in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // header FIFO
  logic [ENTRIES-1:0][OPCODE_BITS-1:0] header_opcode;
  logic [ENTRIES-1:0][WARP_BITS-1:0] header_warp;
  logic [ENTRIES-1:0][REG_BITS-1:0] header_dst;
  logic [ENTRIES-1:0][3:0][7:0] header_mask;

  always_ff @(posedge clk) begin
    if (in_valid && (write_group == 2'd0)) begin
      header_opcode[write_entry] <= in_opcode;
      header_warp[write_entry] <= in_warp;
      header_dst[write_entry] <= in_dst;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      header_mask[write_entry][write_group] <= in_mask;
    end
  end

  // read side
  logic [5:0] read_pointer;
  logic [3:0] read_entry;
  logic last_beat_read;

  assign read_entry = read_pointer[5:2];
  assign read_address = read_pointer;
  assign last_beat_read = read_request && (read_pointer[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_request) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  // The head entry is kept in registers, loaded from the following entry when the last beat of an op is
  // read, so that the sender's select of the quadrant starts from flops at the far end of the column. A
  // header field written into the head entry goes into these registers at the same edge.
  logic [3:0] following_entry;
  logic [3:0] next_entry;
  logic [OPCODE_BITS-1:0] head_opcode_q;
  logic [WARP_BITS-1:0] head_warp_q;
  logic [REG_BITS-1:0] head_dst_q;
  logic [3:0][7:0] head_mask_q;
  logic [OPCODE_BITS-1:0] head_opcode_next;
  logic [WARP_BITS-1:0] head_warp_next;
  logic [REG_BITS-1:0] head_dst_next;
  logic [3:0][7:0] head_mask_next;

  assign following_entry = read_entry + 4'd1;
  assign next_entry = last_beat_read ? following_entry : read_entry;

  always_comb begin
    if (last_beat_read) begin
      head_opcode_next = header_opcode[following_entry];
      head_warp_next = header_warp[following_entry];
      head_dst_next = header_dst[following_entry];
      head_mask_next = header_mask[following_entry];
    end else begin
      head_opcode_next = head_opcode_q;
      head_warp_next = head_warp_q;
      head_dst_next = head_dst_q;
      head_mask_next = head_mask_q;
    end
    if (in_valid && (write_entry == next_entry)) begin
      if (write_group == 2'd0) begin
        head_opcode_next = in_opcode;
        head_warp_next = in_warp;
        head_dst_next = in_dst;
      end
      head_mask_next[write_group] = in_mask;
    end
  end

  always_ff @(posedge clk) begin
    head_opcode_q <= head_opcode_next;
    head_warp_q <= head_warp_next;
    head_dst_q <= head_dst_next;
    head_mask_q <= head_mask_next;
  end

  assign head_opcode = head_opcode_q;
  assign head_warp = head_warp_q;
  assign head_dst = head_dst_q;
  assign head_mask = head_mask_q[read_pointer[1:0]];

  // whole ops waiting for the sender
  logic [4:0] waiting_ops;
  logic op_written;

  assign op_written = in_valid && (write_group == 2'd3);
  assign op_waiting = (waiting_ops != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_ops <= '0;
    end else if (op_written && !op_taken) begin
      waiting_ops <= waiting_ops + 5'd1;
    end else if (op_taken && !op_written) begin
      waiting_ops <= waiting_ops - 5'd1;
    end
  end

  // slots held from the first beat until the credit leaves
  logic [4:0] used_slots;
  logic slot_opened;

  assign slot_opened = in_valid && (write_group == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_slots <= '0;
    end else if (slot_opened && !last_beat_read) begin
      used_slots <= used_slots + 5'd1;
    end else if (last_beat_read && !slot_opened) begin
      used_slots <= used_slots - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opd_credit <= 1'b0;
    end else begin
      opd_credit <= last_beat_read;
    end
  end

  assign holding = in_valid || (used_slots != 5'd0) || opd_credit;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid || (in_group == write_group));

  assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid || (write_group == 2'd0) || ((in_opcode == header_opcode[write_entry]) && (in_warp == header_warp[write_entry]) && (in_dst == header_dst[write_entry])));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_opened && (used_slots == 5'(ENTRIES))));

  assert property (@(posedge clk) disable iff (!rst_n)
    used_slots <= 5'(ENTRIES));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(op_taken && !op_waiting));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_request && (used_slots == 5'd0)));

  sfu_head_matches: assert property (@(posedge clk) disable iff (!rst_n)
    !op_waiting || (head_opcode_q == header_opcode[read_entry]) && (head_warp_q == header_warp[read_entry])
    && (head_dst_q == header_dst[read_entry]) && (head_mask_q == header_mask[read_entry]));

endmodule
