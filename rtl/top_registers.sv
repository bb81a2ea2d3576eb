// Core side of the register ring: the four-phase handshake responder and the ring-accessible registers.
// A request from the ring node is seen through a two-flop synchronizer; its address and data stay stable
// in ring-clock registers until the acknowledge has been seen, and the read value waits in read_data
// for the ring to sample, also through a core reset. After a core reset a request is served only once
// it has been seen low.

module top_registers (
  input  logic clk,
  input  logic rst_n,

  // handshake with the ring node
  input  logic request,
  input  logic request_write,
  input  logic [5:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [31:0] read_data,

  // block state
  input  logic [3:0] op_issued,
  input  logic sfu_op_sent,
  input  logic [4:0] root_open,
  output logic [3:0] quad_enable,
  output logic gating_enable
);

  localparam logic [15:0] BLOCK_CODE = 16'h534D;
  localparam logic [15:0] REVISION = 16'd1;

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_ISSUE0 = 6'h04;
  localparam logic [5:0] ADDRESS_SFU_ISSUE = 6'h08;

  // request synchronizer
  logic request_seen;

  synchronizer #(
    .WIDTH(1),
    .RESET_VALUE(1'b0),
    .USE_RESET(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_seen)
  );

  // handshake
  logic armed;
  logic access;
  logic write_access;

  assign access = armed && request_seen && !acknowledge;
  assign write_access = access && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CTRL
  logic [4:0] control;

  assign quad_enable = control[3:0];
  assign gating_enable = control[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 5'h1F;
    end else if (write_access && (request_address == ADDRESS_CTRL)) begin
      control <= request_data[4:0];
    end
  end

  // ISSUE0 to ISSUE3 and SFU_ISSUE
  logic [4:0][31:0] counters;
  logic [4:0][31:0] count_value;
  logic [4:0][31:0] counters_next;
  logic [4:0] count_event;
  logic [4:0] count_event_q;
  logic [4:0] count_event_next;
  logic [4:0] count_write;

  assign count_event = {sfu_op_sent, op_issued};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      count_write[c] = write_access && (request_address == ADDRESS_ISSUE0 + 6'(c));
    end
    count_write[4] = write_access && (request_address == ADDRESS_SFU_ISSUE);
  end

  // The events arrive late in the cycle from the ports, so they are registered once and added a
  // cycle later. A counter's value is counters + count_event_q, and a write drops the event of its
  // own cycle, so the ring reads exactly what it read with the events added at once.
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      count_value[c] = counters[c] + 32'(count_event_q[c]);
      counters_next[c] = count_write[c] ? request_data : count_value[c];
    end
    count_event_next = count_event & ~count_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
      count_event_q <= '0;
    end else begin
      counters <= counters_next;
      count_event_q <= count_event_next;
    end
  end

  // read
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_ID: read_value = {BLOCK_CODE, REVISION};
      ADDRESS_CTRL: read_value = {27'd0, control};
      ADDRESS_STATUS: read_value = {27'd0, root_open};
      6'h04: read_value = count_value[0];
      6'h05: read_value = count_value[1];
      6'h06: read_value = count_value[2];
      6'h07: read_value = count_value[3];
      ADDRESS_SFU_ISSUE: read_value = count_value[4];
      default: read_value = 32'd0;
    endcase
  end

  // read_data has no reset. The ring may see the acknowledge before it sees a core reset, and then
  // answers with read_data, so a reset must neither clear it nor change it while the ring samples it.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

  // counts step as if each event were added at once, and a write wins
  for (genvar c = 0; c < 5; c++) begin : g_count_check
    count_step: assert property (@(posedge clk) disable iff (!rst_n)
      counters_next[c] + 32'(count_event_next[c])
        == (count_write[c] ? request_data : count_value[c] + 32'(count_event[c])));
  end

endmodule
