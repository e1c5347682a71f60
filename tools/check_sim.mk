# simulator of the project's own checks, in four states, compiling and running in one call:
# $(1) file list, $(2) top. Netlists run with the cells' timing paths and checks off
CHECK_SIM = poppy sim
CHECK_SIM_RTL = $(CHECK_SIM) -F $(1) --top $(2) --seed 1 --threads 4 +define+FUNCTIONAL --timescale 1ns/1ps
CHECK_SIM_NETLIST = $(CHECK_SIM_RTL) -nospecify
