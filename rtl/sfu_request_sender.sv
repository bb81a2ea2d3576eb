// Round-robin sender of SFU ops onto the sfu_req link.
// The arbiter grants a quadrant with a whole op waiting and reads its four beats from the FIFO macros,
// one a cycle, into a three-entry buffer at the south end whose head drives the port. A read is issued
// only while the buffer and the read in flight leave a free entry, which needs no look at sfu_req_ready
// and still sustains one beat a cycle, so once group 0 has left the next beats are always waiting.

module sfu_request_sender
  import smrf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // operand FIFOs
  input  logic [3:0] op_waiting,
  output logic [3:0] op_taken,
  output logic [3:0] read_request,
  input  logic [3:0][OPCODE_BITS-1:0] head_opcode,
  input  logic [3:0][WARP_BITS-1:0] head_warp,
  input  logic [3:0][REG_BITS-1:0] head_dst,
  input  logic [3:0][7:0] head_mask,
  input  logic [3:0][BEAT_BITS-1:0] read_data,

  // SFU request link
  output logic sfu_req_valid,
  output logic [REQ_CTRL_BITS-1:0] sfu_req_ctrl,
  input  logic sfu_req_ready,
  output logic [BEAT_BITS-1:0] sfu_req_data,

  output logic holding
);

  localparam int SLOTS = 3;

  // op being read
  logic sending;
  logic [1:0] send_quadrant;
  logic [1:0] send_group;

  // read in flight
  logic flight_valid;
  logic [REQ_CTRL_BITS-1:0] flight_ctrl;

  // south buffer
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][REQ_CTRL_BITS-1:0] slot_ctrl;
  logic [SLOTS-1:0][BEAT_BITS-1:0] slot_data;

  logic [1:0] slot_count;
  logic [2:0] occupancy;
  logic issue;

  assign slot_count = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
  assign occupancy = 3'(slot_count) + 3'(flight_valid);
  assign issue = sending && (occupancy < 3'(SLOTS));

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_request[q] = issue && (send_quadrant == 2'(q));
    end
  end

  // round-robin grant, starting after the last quadrant served
  logic pick;
  logic grant_valid;
  logic [1:0] grant_quadrant;

  assign pick = !sending || (issue && (send_group == 2'd3));
  assign grant_valid = |op_waiting;

  always_comb begin
    grant_quadrant = send_quadrant;
    for (int step = 4; step >= 1; step--) begin
      if (op_waiting[2'(send_quadrant + 2'(step))]) begin
        grant_quadrant = 2'(send_quadrant + 2'(step));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      op_taken[q] = pick && grant_valid && (grant_quadrant == 2'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_quadrant <= 2'd3;
      send_group <= 2'd0;
    end else if (pick) begin
      sending <= grant_valid;
      send_group <= 2'd0;
      if (grant_valid) begin
        send_quadrant <= grant_quadrant;
      end
    end else if (issue) begin
      send_group <= send_group + 2'd1;
    end
  end

  // header of the beat being read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_ctrl <= {send_quadrant, head_opcode[send_quadrant], head_warp[send_quadrant], head_dst[send_quadrant], send_group, head_mask[send_quadrant]};
    end
  end

  // buffer fill and drain
  logic leave;
  logic [1:0] arrive_slot;
  logic [BEAT_BITS-1:0] arrive_data;

  assign leave = slot_valid[0] && sfu_req_ready;
  assign arrive_slot = slot_count - 2'(leave);
  assign arrive_data = read_data[flight_ctrl[28:27]];

  // Every entry's control is reset, since a leaving head takes the next entry's whether it is valid or not,
  // and sfu_req_ctrl must never be unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ctrl <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (flight_valid && (arrive_slot == 2'(i))) begin
          slot_ctrl[i] <= flight_ctrl;
        end else if (leave && (i < SLOTS - 1)) begin
          slot_ctrl[i] <= slot_ctrl[(i + 1) % SLOTS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (flight_valid && (arrive_slot == 2'(i))) begin
        slot_data[i] <= arrive_data;
      end else if (leave && (i < SLOTS - 1)) begin
        slot_data[i] <= slot_data[(i + 1) % SLOTS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (flight_valid && (arrive_slot == 2'(i))) begin
          slot_valid[i] <= 1'b1;
        end else if (leave) begin
          slot_valid[i] <= (i < SLOTS - 1) ? slot_valid[(i + 1) % SLOTS] : 1'b0;
        end
      end
    end
  end

  assign sfu_req_valid = slot_valid[0];
  assign sfu_req_ctrl = slot_ctrl[0];
  assign sfu_req_data = slot_data[0];

  assign holding = sending || flight_valid || (|slot_valid);

  // checks: the buffer fills in order, and an op once started leaves without a gap
  logic in_op;
  logic [1:0] next_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_op <= 1'b0;
      next_group <= 2'd0;
    end else if (leave) begin
      in_op <= (sfu_req_ctrl[9:8] != 2'd3);
      next_group <= sfu_req_ctrl[9:8] + 2'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !in_op || sfu_req_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    !sfu_req_valid || (sfu_req_ctrl[9:8] == next_group));

  assert property (@(posedge clk) disable iff (!rst_n)
    (slot_valid == 3'b000) || (slot_valid == 3'b001) || (slot_valid == 3'b011) || (slot_valid == 3'b111));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(flight_valid && (arrive_slot == 2'd3)));

endmodule
