// Register ring node in ring_clk. Packets not addressed here are forwarded through a one-cycle output
// register with a skid entry behind it, so ring_in_ready can come from a register and still take a
// packet every cycle. A local request to a valid register starts a four-phase handshake into the core
// clock and holds ring_in_ready low until it is answered; while the core is in reset or the previous
// handshake is still returning to idle, a local request is answered at once as not available.

module top_ring_node
  import smrf_pkg::*;
(
  input  logic ring_clk,
  input  logic rst_n,

  // ring
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [RING_BITS-1:0] ring_out_data,

  // handshake with the core
  input  logic core_reset_n,
  output logic request,
  output logic request_write,
  output logic [5:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NOT_AVAILABLE = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  // core state seen in the ring clock
  logic core_running;
  logic acknowledge_seen;

  // The core reset is tracked through a ring reset too, so that a local request right after the ring
  // reset ends is not refused while the synchronizer refills.
  synchronizer #(
    .WIDTH(1),
    .RESET_VALUE(1'b0),
    .USE_RESET(1'b0)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .data_in(core_reset_n),
    .data_out(core_running)
  );

  synchronizer #(
    .WIDTH(1),
    .RESET_VALUE(1'b0),
    .USE_RESET(1'b1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // incoming packet
  logic [5:0] in_hops;
  logic in_response;
  logic in_write;
  logic [5:0] in_address;
  logic [31:0] in_payload;

  assign in_hops = ring_in_data[47:42];
  assign in_response = ring_in_data[41];
  assign in_write = ring_in_data[40];
  assign in_address = ring_in_data[37:32];
  assign in_payload = ring_in_data[31:0];

  logic accept;
  logic local_request;
  logic known_register;
  logic writable_register;

  assign accept = ring_in_valid && ring_in_ready;
  assign local_request = !in_response && (in_hops == 6'd0);

  always_comb begin
    case (in_address)
      6'h00, 6'h02: begin
        known_register = 1'b1;
        writable_register = 1'b0;
      end
      6'h01, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08: begin
        known_register = 1'b1;
        writable_register = 1'b1;
      end
      default: begin
        known_register = 1'b0;
        writable_register = 1'b0;
      end
    endcase
  end

  logic not_available;
  logic refused;
  logic start;

  assign not_available = !core_running || acknowledge_seen;
  assign refused = !known_register || (in_write && !writable_register);
  assign start = accept && local_request && !not_available && !refused;

  // output register and skid entry
  logic skid_valid;
  logic [RING_BITS-1:0] skid_packet;
  logic output_free;
  logic skid_valid_next;

  // packet that enters the output stage this cycle
  logic enter_valid;
  logic [RING_BITS-1:0] enter_packet;
  logic finish;
  logic abort;

  assign abort = request && !core_running && !skid_valid;
  assign finish = request && core_running && acknowledge_seen && !skid_valid;

  always_comb begin
    enter_valid = 1'b0;
    enter_packet = ring_in_data;
    if (abort) begin
      enter_valid = 1'b1;
      enter_packet = {6'd0, 1'b1, request_write, STATUS_NOT_AVAILABLE, request_address, 32'd0};
    end else if (finish) begin
      enter_valid = 1'b1;
      enter_packet = {6'd0, 1'b1, request_write, STATUS_DONE, request_address, request_write ? request_data : read_data};
    end else if (accept && !local_request) begin
      enter_valid = 1'b1;
      enter_packet = in_response ? ring_in_data : {in_hops - 6'd1, ring_in_data[41:0]};
    end else if (accept && !start) begin
      enter_valid = 1'b1;
      enter_packet = {6'd0, 1'b1, in_write, not_available ? STATUS_NOT_AVAILABLE : STATUS_NO_REGISTER, in_address, 32'd0};
    end
  end

  // output stage update
  assign output_free = !ring_out_valid || ring_out_ready;

  always_comb begin
    if (output_free) begin
      skid_valid_next = skid_valid && enter_valid;
    end else begin
      skid_valid_next = skid_valid || enter_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        ring_out_valid <= skid_valid || enter_valid;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else if (output_free && skid_valid) begin
      ring_out_data <= skid_packet;
    end else if (output_free && enter_valid) begin
      ring_out_data <= enter_packet;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (enter_valid && (skid_valid || !output_free)) begin
      skid_packet <= enter_packet;
    end
  end

  // handshake registers, held from the start until the answer leaves
  logic request_next;

  assign request_next = start || (request && !abort && !finish);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      request <= request_next;
      ring_in_ready <= !skid_valid_next && !request_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      request_write <= in_write;
      request_address <= in_address;
      request_data <= in_payload;
    end
  end

  // checks
  assert property (@(posedge ring_clk) disable iff (!rst_n)
    !(enter_valid && skid_valid && !output_free));

  assert property (@(posedge ring_clk) disable iff (!rst_n)
    !(accept && request));

endmodule
