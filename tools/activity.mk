# the simulator in four states on netlists, with the switching activity of scope $(4) written to
# $(3) as SAIF from time $(5) on: $(1) file list, $(2) top. The start counts in the 1 ps precision
ACTIVITY_SIM = poppy sim -F $(1) --top $(2) --seed 1 +define+FUNCTIONAL --timescale 1ns/1ps -nospecify \
               --activity $(3) --activity-scope $(4) --activity-from $(5)

# the same simulator on RTL, without activity
WINDOW_SIM = poppy sim -F $(1) --top $(2) --seed 1 +define+FUNCTIONAL --timescale 1ns/1ps
