create_clock -name core_clk -period 7.14 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
