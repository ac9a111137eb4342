create_clock -name clk -period 8.5 [get_ports clk]
set_input_delay 3.0 -clock [get_clocks clk] [get_ports pix_valid]
