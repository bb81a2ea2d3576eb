// Simulation model of the kit macro fakeram_256x128 (single port, 256 x 128)

module fakeram_256x128 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [127:0] wd_in;
  output reg [127:0] rd_out;

  reg [127:0] mem [0:255];

  // A write replaces the whole word and leaves the read port unknown for that cycle.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
