// A valid from a flop that no reset reaches: it toggles from X and stays unknown
module xcheck_bad (clk, rst_n, in_valid, in_data, out_valid, out_data);
  input clk;
  input rst_n;
  input in_valid;
  input in_data;
  output out_valid;
  output out_data;
  wire state;
  wire next;

  DFFHQNx1_ASAP7_75t_L toggle (.CLK(clk), .D(next), .QN(state));
  INVx1_ASAP7_75t_L flip (.A(state), .Y(next));
  BUFx2_ASAP7_75t_L valid_buffer (.A(state), .Y(out_valid));
  AND2x2_ASAP7_75t_L data_gate (.A(in_data), .B(in_valid), .Y(out_data));
endmodule
