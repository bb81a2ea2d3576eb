// Two-flop synchronizer for level signals

module synchronizer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit USE_RESET = 1'b1
) (
  input  logic clk,
  // Left unread when USE_RESET is 0, where the stages start from whatever the source drives.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  if (USE_RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        data_out <= RESET_VALUE;
      end else begin
        first_stage <= data_in;
        data_out <= first_stage;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge clk) begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
