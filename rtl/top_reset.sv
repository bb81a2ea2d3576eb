// Reset synchronizers and the registered reset fan-out to the partitions

module top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,

  output logic core_reset_n,
  output logic [3:0] quad_rst_n,
  output logic sfu_rst_n,
  output logic top_rst_n,
  output logic ring_reset_n,
  output logic ring_node_rst_n
);

  // synchronizers
  reset_synchronizer u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_reset_n)
  );

  reset_synchronizer u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_reset_n)
  );

  // fan-out registers, all released on the same edge
  logic [3:0] quad_reset_q;
  logic sfu_reset_q;
  logic top_reset_q;

  always_ff @(posedge clk) begin
    quad_reset_q <= {4{core_reset_n}};
    sfu_reset_q <= core_reset_n;
    top_reset_q <= core_reset_n;
  end

  // Every reset asserts at once with rst_n and releases with its fan-out register, which starts at
  // random. The partition pins take the port itself, whose path is bounded by the port's maximum
  // delay, because a clocked path from the synchronizer would reach them with almost no slack. The
  // top's registers take the synchronizer's output, since the raw port may reach only synchronizers.
  // In test mode the resets come straight from the ports, so that shifting through the fan-out
  // registers never resets a partition.
  assign quad_rst_n = test_mode ? {4{rst_n}} : quad_reset_q & {4{rst_n}};
  assign sfu_rst_n = test_mode ? rst_n : sfu_reset_q & rst_n;
  assign top_rst_n = test_mode ? rst_n : top_reset_q & core_reset_n;
  assign ring_node_rst_n = test_mode ? ring_rst_n : ring_reset_n;

endmodule
