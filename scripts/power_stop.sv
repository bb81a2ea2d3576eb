// Ends the workload at +power_stop_ns, the end of a power window
module power_stop;

  real stop_ns;

  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
