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

  // Every reset asserts at once with rst_n, through the core synchronizer's output, and releases
  // with its fan-out register, which starts at random. The raw port may reach only the
  // synchronizers in func. In test mode the resets follow the port instead, so that shifting
  // through the fan-out registers never resets a partition. Written as a mux of the two, synthesis
  // adds a term that keeps the port on the func path, so the test leg is an AND with the port or
  // !test_mode.
  logic test_leg;

  assign test_leg = rst_n | !test_mode;
  assign quad_rst_n = (quad_reset_q | {4{test_mode}}) & {4{core_reset_n & test_leg}};
  assign sfu_rst_n = (sfu_reset_q | test_mode) & core_reset_n & test_leg;
  assign top_rst_n = (top_reset_q | test_mode) & core_reset_n & test_leg;

  // The ring node takes the synchronizer's output, and in test mode the port as well. Written as a
  // mux, synthesis added a term of ring_rst_n and the synchronizer alone, which no case analysis of
  // test_mode removes, so the raw port reached the node's registers in func. In test mode the node
  // now leaves reset two ring_clk edges after the port, as in func.
  assign ring_node_rst_n = ring_reset_n & (ring_rst_n | !test_mode);

endmodule
