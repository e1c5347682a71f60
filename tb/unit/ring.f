--timescale 1ns/1ps
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
../../rtl/ms_pkg.sv
../../rtl/synchronizer.sv
../../rtl/reset_sync.sv
../../rtl/clock_gate.sv
../../rtl/ring_node.sv
../../rtl/ring_core_port.sv
../../rtl/config_loader.sv
ring_tb.sv
