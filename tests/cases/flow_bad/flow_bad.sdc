# A 1 ps clock with a wide hold margin, no clock on other_clk, and a port and a clock that do not exist
create_clock -name clk -period 1 [get_ports clk]
set_clock_uncertainty -hold 1000 [all_clocks]
set_input_delay 100 -clock [get_clocks core_clk] [get_ports {d scan_enable}]
set_output_delay 0 -clock clk [get_ports q]
