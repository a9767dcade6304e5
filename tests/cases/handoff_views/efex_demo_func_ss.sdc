create_clock -name clk -period 941.000 [get_ports clk]
set_input_delay 100.000 -clock clk [get_ports a]
