GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# fixed shares of the machine
SYNTH_THREADS := 4
NUM_CORES := 8
EQUIVALENCE_THREADS := 4
EQUIVALENCE_SECONDS := 900

SYNTHESIZE = $(GATESYN) tools/synth.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES)

# reference of a level's RTL for the equivalence check, as gatesyn's word-level netlist: $(1) top,
# $(2) file, $(3) sources. The scan outputs, which the RTL ties low until the chains are stitched,
# are left out here and in the netlist's copy
WRITE_REFERENCE = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
                  --findings $(2).findings -o $(2) $(3)

# eqcheck in folder $(1) on top $(2) and the netlist in/$(3), with the reference in/reference.v and
# synthesis's stages in/stages as hints. It refuses paths through links and inputs in its own
# folder, hence the real folder and in/. scan_en is held at 0, since the RTL has no scan, and with
# two clocks control_rule is off, so glitches and crossings are left to other checks. Only exit 0
# is a pass: 1 is a difference, 2 no answer within the budget
define PROVE_EQUAL
( cd "$$(realpath $(1))" && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/$(3)', 'in/reference.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files:" \
    $(foreach lib,$(SLOW_LIBS),"  - '$(lib)'") \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['core_clk', 'ring_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "budget_wall_s: $(EQUIVALENCE_SECONDS)" \
    "threads: $(EQUIVALENCE_THREADS)" \
    "report_json: $(basename $(3)).json" \
    "log_file: $(basename $(3)).log" > $(basename $(3)).yaml && \
  $(EQCHECK) --config $(basename $(3)).yaml > $(basename $(3)).txt 2>&1 ; \
  status=$$? ; grep -o 'Verdict: .*' $(basename $(3)).txt | cut -c1-200 ; exit $$status )
endef
