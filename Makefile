SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/flow.mk
include flow/floorplan.mk

OPENROAD ?= openroad
PYTHON ?= python3

PARTITION := search_partition
TOP := motion_search
LEVELS := $(PARTITION) $(TOP)

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WINDOW := RM_IHPSG13_1P_256x64_c2_bm_bist
STORE := RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(SRAM_DIR)/lef/$(WINDOW).lef $(SRAM_DIR)/lef/$(STORE).lef
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/$(WINDOW)_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/$(STORE)_slow_1p08V_125C.lib

# design inputs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_FILES_$(PARTITION) ?= $(RTL_FILES)
RTL_FILES_$(TOP) ?= $(RTL_FILES)
SDC_$(PARTITION) ?= constraints/$(PARTITION)/flow.sdc
SDC_$(TOP) ?= constraints/$(TOP)/flow.sdc
SDC_SOURCES_$(PARTITION) = $(SDC_$(PARTITION)) constraints/$(PARTITION)/functional.sdc
SDC_SOURCES_$(TOP) = $(SDC_$(TOP)) constraints/$(TOP)/functional.sdc
BLACKBOXES_$(PARTITION) :=
BLACKBOXES_$(TOP) := $(PARTITION)

# flops stay plain for scan replacement after the floorplan, and only flops with Q alone are
# taken, so that every flop has the scan twin that the outline counts
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* \
                  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# the partition's views for the top, written from its placed layout
ABSTRACT := build/$(PARTITION)/abstract
VIEW_CORNERS := fast typ slow
TOP_VIEWS := $(ABSTRACT)/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT)/$(PARTITION)_$(corner).lib)

# one level's run of the flow, all its output under build/LEVEL
ORFS_LEVEL = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
             RESULTS_DIR=$(CURDIR)/build/$(1)/results LOG_DIR=$(CURDIR)/build/$(1)/logs \
             REPORTS_DIR=$(CURDIR)/build/$(1)/reports OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
             OUTLINE=$(CURDIR)/build/$(1)/outline.mk SDC_FILE=$(CURDIR)/$(SDC_$(1)) \
             SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/netlist.v PARTITION_VIEWS=$(CURDIR)/$(ABSTRACT)

# a stamp is rewritten only when the content of its inputs or settings changes, so that a stage
# reruns on a real change and never on a date alone
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) ; echo '$(2)' ; } > $@.new
@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "changed: $@" ; fi
endef

FORCE:
.PHONY: FORCE all synth floorplan place-global place picture report
all: place
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place-global: $(addprefix place-global-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
picture: $(addprefix picture-,$(LEVELS))
report: $(addprefix report-,$(LEVELS))

# synthesis, the top with the partition as a black box

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth/netlist.v

build/%/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES_$*) $(SDC_SOURCES_$*) tools/synth.tcl,$* $(BLACKBOXES_$*) $(SYNTH_DONT_USE) $(SLOW_LIBS))

build/%/synth/netlist.v: build/%/synth.stamp
	rm -rf $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SOURCES="$(RTL_FILES_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	SYNTH_SDC=$(SDC_$*) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEF) $(MACRO_LEFS)" \
	$(SYNTHESIZE) > build/$*/synth.log 2>&1 || { tail -20 build/$*/synth.log ; exit 1 ; }
	head -4 $(@D)/results.txt

# outlines, the partition's from its synthesized cells and the top's from the partition

build/$(PARTITION)/outline.stamp: build/$(PARTITION)/synth/netlist.v FORCE
	$(call stamp,$< flow/floorplan.mk scripts/outline.py,)

build/$(PARTITION)/outline.mk: build/$(PARTITION)/outline.stamp
	$(PYTHON) scripts/outline.py partition --netlist build/$(PARTITION)/synth/netlist.v \
	  --liberty $(SLOW_LIBS) --macro $(WINDOW) $(STORE) --output $@

build/$(TOP)/outline.stamp: build/$(PARTITION)/outline.mk FORCE
	$(call stamp,$< flow/floorplan.mk scripts/outline.py,)

build/$(TOP)/outline.mk: build/$(TOP)/outline.stamp
	$(PYTHON) scripts/outline.py top --partition build/$(PARTITION)/outline.mk --output $@

# floorplan: pins, macros, keep-outs, scan flops and the power grid

FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,tracks.tcl routing_layers.tcl post_floorplan.tcl \
                    scan_replace.tcl check_constraints.tcl check_macros.tcl rows.tcl pin_registers.tcl check_supplies.tcl \
                    $(1)_pins.tcl $(1)_macros.tcl $(1)_pdn.tcl)

.PHONY: $(addprefix floorplan-,$(LEVELS))
$(addprefix floorplan-,$(LEVELS)): floorplan-%: build/%/results/2_floorplan.odb

build/$(PARTITION)/floorplan.stamp: $(call FLOORPLAN_SCRIPTS,partition)
build/$(TOP)/floorplan.stamp: $(call FLOORPLAN_SCRIPTS,top) $(TOP_VIEWS)
build/%/floorplan.stamp: build/%/synth/netlist.v build/%/outline.mk FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SDC_SOURCES_$*) flow/floorplan.mk flow/$*/config.mk,)

# the flow reads its constraints from a copy in the results folder, where the files that they
# source can't be found, so the copy sources the committed file in its place
build/%/results/2_floorplan.odb: build/%/floorplan.stamp
	mkdir -p $(@D)
	cp -p build/$*/synth/netlist.v $(@D)/1_2_yosys.v
	echo "source $(CURDIR)/$(SDC_$*)" > $(@D)/1_2_yosys.sdc
	$(call ORFS_LEVEL,$*) do-1_synth do-floorplan

# placement: global, then electrical repair, detailed placement and timing repair

PLACE_SCRIPTS := flow/scripts/check_supplies.tcl flow/scripts/check_legal.tcl flow/scripts/post_global_place.tcl \
                 flow/scripts/scan_stitch.tcl flow/scripts/fanout_tree.tcl

.PHONY: $(addprefix place-global-,$(LEVELS)) $(addprefix place-,$(LEVELS))
$(addprefix place-global-,$(LEVELS)): place-global-%: build/%/results/3_3_place_gp.odb
$(addprefix place-,$(LEVELS)): place-%: build/%/results/3_place.odb

build/%/place-global.stamp: build/%/results/2_floorplan.odb FORCE
	$(call stamp,$< flow/$*/config.mk $(PLACE_SCRIPTS),)

build/%/results/3_3_place_gp.odb: build/%/place-global.stamp
	$(call ORFS_LEVEL,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

build/%/place.stamp: build/%/results/3_3_place_gp.odb FORCE
	$(call stamp,$< flow/$*/config.mk $(PLACE_SCRIPTS),)

build/%/results/3_place.odb: build/%/place.stamp
	$(call ORFS_LEVEL,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp build/$*/results/3_6_place_repair_timing.odb $@

# the partition's views, one corner a session and without the port drivers, which name the slow
# library and would be counted into every arc

$(TOP_VIEWS) &: build/$(PARTITION)/results/3_place.odb
	mkdir -p $(ABSTRACT)
	cp $< $(ABSTRACT)/3_place.odb
	grep -v '^set_driving_cell' build/$(PARTITION)/results/3_place.sdc > $(ABSTRACT)/3_place.sdc
	for corner in $(VIEW_CORNERS) ; do \
	  $(call ORFS_LEVEL,$(PARTITION)) RESULTS_DIR=$(CURDIR)/$(ABSTRACT) ABSTRACT_SOURCE=3_place \
	    CORNERS=$$corner do-generate_abstract ; \
	done

# placed layouts as DEF, pictures and placement reports

.PHONY: $(addprefix picture-,$(LEVELS)) $(addprefix report-,$(LEVELS))
$(addprefix picture-,$(LEVELS)): picture-%: build/%/picture/placed.png
$(addprefix report-,$(LEVELS)): report-%: build/%/reports/placement.txt build/%/reports/timing_func.txt

build/%/placed.def: build/%/results/3_place.odb flow/scripts/write_def.tcl
	ODB_FILE=$(CURDIR)/$< DEF_FILE=$(CURDIR)/$@ $(call ORFS_LEVEL,$*) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def

build/%/picture/placed.png: build/%/placed.def flow/scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) DEF_FILE=$< IMAGE=$@ \
	LEFS="$(CELL_LEF) $(MACRO_LEFS) $(if $(filter $(TOP),$*),$(ABSTRACT)/$(PARTITION).lef)" \
	$(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(@D)/picture.log 2>&1

build/%/reports/placement.txt: build/%/results/3_place.odb flow/scripts/report_placement.tcl
	mkdir -p $(@D)
	REPORT=$(CURDIR)/$@ $(call ORFS_LEVEL,$*) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placement.tcl RUN_LOG_NAME_STEM=report_placement

build/%/reports/timing_func.txt: build/%/results/3_place.odb flow/scripts/report_mode.tcl constraints/%/func.sdc
	mkdir -p $(@D)
	REPORT=$(CURDIR)/$@ ODB_FILE=$(CURDIR)/$< MODE_SDC=$(CURDIR)/constraints/$*/func.sdc $(call ORFS_LEVEL,$*) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_mode.tcl RUN_LOG_NAME_STEM=report_func

# floorplan and scan targets, held on the placed layouts

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --liberty $(SLOW_LIBS) --lef $(CELL_LEF) $(MACRO_LEFS)

.PHONY: check-floorplan test-check-floorplan test-flow-checks
check-floorplan: build/$(PARTITION)/placed.def build/$(TOP)/placed.def
	$(FLOORPLAN_CHECK) $(ABSTRACT)/$(PARTITION).lef \
	  --partition build/$(PARTITION)/placed.def --partition-netlist build/$(PARTITION)/synth/netlist.v \
	  --partition-settings flow/floorplan.mk flow/$(PARTITION)/config.mk \
	  --top build/$(TOP)/placed.def --top-settings flow/floorplan.mk flow/$(TOP)/config.mk

# the check must fail every rule that the faulty floorplan breaks
test-check-floorplan:
	mkdir -p build/tests
	status=0 ; $(FLOORPLAN_CHECK) --partition tests/cases/floorplan/bad_partition.def \
	  --partition-netlist tests/cases/floorplan/bad_partition.v \
	  --partition-settings flow/floorplan.mk flow/$(PARTITION)/config.mk > build/tests/check_floorplan.log || status=$$? ; \
	cat build/tests/check_floorplan.log ; \
	test $$status -eq 1 || { echo "the check passed a faulty floorplan" ; exit 1 ; }
	while read rule ; do \
	  grep -q "^FAIL $(PARTITION) $$rule:" build/tests/check_floorplan.log || { echo "not caught: $$rule" ; exit 1 ; } ; \
	done < tests/cases/floorplan/expected_failures.txt

# each of the flow's own checks must stop on its fault, on the partition's floorplan
test-flow-checks: build/$(PARTITION)/results/2_floorplan.odb
	$(call ORFS_LEVEL,$(PARTITION)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_hooks.tcl RUN_LOG_NAME_STEM=check_hooks \
	  UNMATCHED_SDC=$(CURDIR)/tests/cases/flow/unmatched.sdc CLOCKS_SDC=$(CURDIR)/tests/cases/flow/clocks_only.sdc

# equivalence of the partition's netlist after global placement, scan stitched, with its RTL

EQUIVALENCE := build/ci/equivalence

$(EQUIVALENCE)/in/netlist.v: build/$(PARTITION)/results/3_3_place_gp.odb flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r build/$(PARTITION)/synth/stages $(@D)/stages
	ODB_FILE=$(CURDIR)/$< NETLIST=$(CURDIR)/$(EQUIVALENCE)/netlist.v NETLIST_COPY=$(CURDIR)/$@ REMOVED_PORTS='scan_out*' \
	$(call ORFS_LEVEL,$(PARTITION)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist

$(EQUIVALENCE)/in/reference.v: $(RTL_FILES_$(PARTITION))
	mkdir -p $(@D)
	$(call WRITE_REFERENCE,$(PARTITION),$@,$(RTL_FILES_$(PARTITION))) > $(EQUIVALENCE)/reference.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE)/reference.log ; exit 1 ; }

.PHONY: equivalence test-equivalence
equivalence: $(EQUIVALENCE)/in/netlist.v $(EQUIVALENCE)/in/reference.v
	$(call PROVE_EQUAL,$(EQUIVALENCE),$(PARTITION),netlist.v)

# the check must find one gate of the netlist changed
test-equivalence: $(EQUIVALENCE)/in/netlist.v $(EQUIVALENCE)/in/reference.v
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(EQUIVALENCE)/in/netlist.v > $(EQUIVALENCE)/in/changed.v
	cmp -s $(EQUIVALENCE)/in/netlist.v $(EQUIVALENCE)/in/changed.v && { echo "no gate to change" ; exit 1 ; } ; \
	status=0 ; $(call PROVE_EQUAL,$(EQUIVALENCE),$(PARTITION),changed.v) || status=$$? ; \
	test $$status -eq 1 || { echo "the check did not find the changed gate" ; exit 1 ; }

# continuous integration: the bench, the partition through global placement and the equivalence of
# its netlist, the constraints of both levels on their placed layouts and the floorplan targets.
# Every step runs, and the run fails if any step failed

SIGNOFF ?= signoff
SIGNOFF_CORES := 4
CI_STEPS := $(addprefix ci-signoff-,$(LEVELS)) ci-layout equivalence $(addprefix ci-early-,$(LEVELS)) check-floorplan

.PHONY: ci ci-layout $(addprefix ci-signoff-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))
ci:
	@start=$$(date +%s) ; status=0 ; \
	$(MAKE) --no-print-directory -k $(CI_STEPS) || status=$$? ; \
	echo "ci: $$(( $$(date +%s) - start )) s, $$(test $$status -eq 0 && echo passed || echo failed)" ; \
	exit $$status

$(addprefix ci-signoff-,$(LEVELS)): ci-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/signoff_$*

ci-layout: place-global-$(PARTITION)

$(addprefix ci-early-,$(LEVELS)): ci-early-%: build/%/placed.def
	$(SIGNOFF) run signoff/$*.toml --early $< -j $(SIGNOFF_CORES) --out build/ci/early_$*
