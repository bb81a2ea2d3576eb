// Two chains; the clock gate of chain 1 has its test enable tied low, so that chain never shifts
module shift_bad (clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire q0;
  wire q1;
  wire q2;
  wire gated_clk;
  wire chain_end;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_L out_buffer (.A(q1), .Y(scan_out[0]));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L held (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  INVx1_ASAP7_75t_L out_inverter (.A(q2), .Y(chain_end));
  assign scan_out[1] = chain_end;
  assign data_out = q1;
endmodule
