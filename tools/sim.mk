# simulator of the unit benches, passed to tb/unit/run.sh as SIM_CMD
SIM = poppy sim
SIM_UNIT = $(SIM) -F {files} --top {top} --seed {seed}
