# No clock on clk, and a budget on a port and a clock that do not exist
set_input_delay 100 -clock [get_clocks core_clk] [get_ports {d scan_enable}]
set_output_delay 100 [get_ports q]
