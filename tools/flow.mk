GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# fixed shares of the machine
SYNTH_THREADS := 4
NUM_CORES := 8

SYNTHESIZE = $(GATESYN) tools/synth.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES)
