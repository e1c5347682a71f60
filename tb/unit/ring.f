--timescale 1ns/1ps
../../rtl/ms_pkg.sv
../../rtl/synchronizer.sv
../../rtl/reset_sync.sv
../../rtl/ring_node.sv
../../rtl/ring_core_port.sv
../../rtl/config_loader.sv
ring_tb.sv
