// SFU operand FIFO slice: one fakeregfile_64x64 with both ports on the core clock

module sfu_fifo_ram (
  input  logic clk,
  input  logic rst_n,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  // The macro returns unknown data when a read meets a write to the same word.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable && (read_address == write_address)));

endmodule
