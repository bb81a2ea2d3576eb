// Round-robin sender of SFU ops onto the sfu_req link.
// The arbiter grants a quadrant with a whole op waiting and reads its four beats from the FIFO macros,
// one a cycle, into a three-entry buffer at the south end: a head register that drives the port and two
// spare entries behind it. A read is issued only while the buffer and the read in flight leave a free
// entry, which needs no look at sfu_req_ready and still sustains one beat a cycle, so once group 0 has
// left the next beats are always waiting. sfu_req_ready reaches only the head and the spares' pointers.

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
  logic head_valid;
  logic [REQ_CTRL_BITS-1:0] head_ctrl;
  logic [BEAT_BITS-1:0] head_data;
  logic [SLOTS-2:0] spare_valid;
  logic [SLOTS-2:0][REQ_CTRL_BITS-1:0] spare_ctrl;
  logic [SLOTS-2:0][BEAT_BITS-1:0] spare_data;
  logic spare_write;
  logic spare_read;

  logic [1:0] slot_count;
  logic [2:0] occupancy;
  logic issue;

  assign slot_count = 2'(head_valid) + 2'(spare_valid[0]) + 2'(spare_valid[1]);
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
  logic head_open;
  logic spare_any;
  logic flight_to_head;
  logic [BEAT_BITS-1:0] arrive_data;

  assign leave = head_valid && sfu_req_ready;
  assign head_open = leave || !head_valid;
  assign spare_any = spare_valid != '0;
  assign flight_to_head = head_open && !spare_any && flight_valid;
  assign arrive_data = read_data[flight_ctrl[28:27]];

  // An arriving beat is written into a spare entry even when it goes on to the head at once, so the spares'
  // enables never wait for sfu_req_ready.
  always_ff @(posedge clk) begin
    if (flight_valid) begin
      spare_ctrl[spare_write] <= flight_ctrl;
      spare_data[spare_write] <= arrive_data;
    end
  end

  // The head loads whenever it is open, from a spare entry or else from the arriving read, which leaves
  // sfu_req_ready one gate from its enable. Its control field is zero without a beat, so sfu_req_ctrl is known
  // from the second edge of reset without a reset of its own; the data loaded without a beat is never sent.
  always_ff @(posedge clk) begin
    if (head_open) begin
      head_ctrl <= spare_any ? spare_ctrl[spare_read] : flight_valid ? flight_ctrl : '0;
      head_data <= spare_any ? spare_data[spare_read] : arrive_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= '0;
      spare_write <= 1'b0;
      spare_read <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid <= spare_any || flight_valid;
      end
      if (head_open && spare_any) begin
        spare_valid[spare_read] <= 1'b0;
        spare_read <= !spare_read;
      end
      if (flight_valid && !flight_to_head) begin
        spare_valid[spare_write] <= 1'b1;
        spare_write <= !spare_write;
      end
    end
  end

  assign sfu_req_valid = head_valid;
  assign sfu_req_ctrl = head_ctrl;
  assign sfu_req_data = head_data;

  assign holding = sending || flight_valid || head_valid || spare_any;

  // checks: the spares fill in ring order and never overflow, and an op once started leaves without a gap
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
    !spare_any || head_valid);

  assert property (@(posedge clk) disable iff (!rst_n)
    (spare_valid != 2'b11) || (spare_write == spare_read));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(flight_valid && !flight_to_head && spare_valid[spare_write] && !(head_open && spare_read == spare_write)));

endmodule
