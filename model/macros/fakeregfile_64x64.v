// Simulation model of the kit macro fakeregfile_64x64 (one read port, one write port)

module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input rclk;
  input wclk;
  input ren_in;
  input [5:0] raddr_in;
  output reg [63:0] rdata_out;
  input wen_in;
  input [5:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] mem [0:63];

  // write, bit by bit under the mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read that meets a write to its address in the same cycle returns unknown data.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (raddr_in == waddr_in)) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
