--timescale 1ns/1ps
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
../../rtl/synchronizer.sv
../../rtl/reset_sync.sv
../../rtl/clock_gate.sv
cells_tb.sv
