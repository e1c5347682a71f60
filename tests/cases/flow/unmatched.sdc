create_clock -name core_clk -period 7.14 [get_ports core_clk]
set_input_delay 1.0 -clock core_clk [get_ports no_such_port]
