SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/flow.mk
include flow/floorplan.mk
include flow/corners.mk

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
             OUTLINE=$(CURDIR)/flow/$(1)/outline.mk SDC_FILE=$(CURDIR)/$(SDC_$(1)) \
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

# outlines, frozen at RTL freeze as fixed numbers in flow/LEVEL/outline.mk, which the flow reads.
# The derivation, the partition's from its synthesized cells and the top's from the partition, can be
# repeated and compared with the frozen numbers, and never changes them

.PHONY: outline-derivation
outline-derivation: build/$(PARTITION)/synth/netlist.v
	mkdir -p build/outline
	$(PYTHON) scripts/outline.py partition --netlist $< --liberty $(SLOW_LIBS) --macro $(WINDOW) $(STORE) \
	  --output build/outline/$(PARTITION).mk
	$(PYTHON) scripts/outline.py top --partition build/outline/$(PARTITION).mk --output build/outline/$(TOP).mk
	for level in $(LEVELS) ; do \
	  echo "$$level: derived against frozen" ; \
	  diff <(grep '^export' build/outline/$$level.mk) <(grep '^export' flow/$$level/outline.mk) && echo "  the same" ; \
	done ; true

# cells of the partition by unit at both accepted column counts, each from a copy of the RTL with
# COLUMNS set, synthesized with every module kept and optimised across its borders

UNIT_COUNTS := build/unit_counts
UNIT_COLUMNS := 16 32

.PHONY: unit-counts
unit-counts: $(foreach columns,$(UNIT_COLUMNS),$(UNIT_COUNTS)/$(columns)/synth/units.txt)
	$(PYTHON) scripts/unit_counts.py --expand column_array $(foreach columns,$(UNIT_COLUMNS),$(columns)=$(UNIT_COUNTS)/$(columns)/synth/units.txt) \
	  | tee $(UNIT_COUNTS)/units.txt

$(UNIT_COUNTS)/%/synth/units.txt: $(RTL_FILES_$(PARTITION)) $(SDC_SOURCES_$(PARTITION)) tools/synth.tcl
	rm -rf $(UNIT_COUNTS)/$*
	mkdir -p $(UNIT_COUNTS)/$*/rtl
	cp $(RTL_FILES_$(PARTITION)) $(UNIT_COUNTS)/$*/rtl/
	sed -i 's/localparam int COLUMNS = [0-9]*;/localparam int COLUMNS = $*;/' $(UNIT_COUNTS)/$*/rtl/ms_pkg.sv
	grep -q 'localparam int COLUMNS = $*;' $(UNIT_COUNTS)/$*/rtl/ms_pkg.sv || { echo "COLUMNS not set in the copy" ; exit 1 ; }
	SYNTH_TOP=$(PARTITION) SYNTH_OUT=$(UNIT_COUNTS)/$*/synth SYNTH_BY_UNIT=1 \
	SYNTH_SOURCES="$(addprefix $(UNIT_COUNTS)/$*/rtl/,$(notdir $(RTL_FILES_$(PARTITION))))" SYNTH_BLACKBOXES= \
	SYNTH_SDC=$(SDC_$(PARTITION)) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEF) $(MACRO_LEFS)" \
	$(SYNTHESIZE) > $(UNIT_COUNTS)/$*/synth.log 2>&1 || { tail -20 $(UNIT_COUNTS)/$*/synth.log ; exit 1 ; }
	test -s $@ || { echo "no count by unit" ; exit 1 ; }

# floorplan: pins, macros, keep-outs, scan flops and the power grid

FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,tracks.tcl routing_layers.tcl post_floorplan.tcl \
                    scan_replace.tcl check_constraints.tcl check_macros.tcl rows.tcl pin_registers.tcl check_supplies.tcl \
                    $(1)_pins.tcl $(1)_macros.tcl $(1)_pdn.tcl)

.PHONY: $(addprefix floorplan-,$(LEVELS))
$(addprefix floorplan-,$(LEVELS)): floorplan-%: build/%/results/2_floorplan.odb

build/$(PARTITION)/floorplan.stamp: $(call FLOORPLAN_SCRIPTS,partition)
build/$(TOP)/floorplan.stamp: $(call FLOORPLAN_SCRIPTS,top) flow/scripts/top_routing_layers.tcl flow/scripts/top_escape.tcl $(TOP_VIEWS)
build/%/floorplan.stamp: build/%/synth/netlist.v flow/%/outline.mk FORCE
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
                 flow/scripts/scan_stitch.tcl flow/scripts/fanout_tree.tcl flow/scripts/spare_cells.tcl flow/scripts/corner_rc.tcl \
                 flow/scripts/post_place_repair.tcl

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

# unit benches of the shared modules, each seen to fail on a broken copy

include tools/sim.mk

.PHONY: unit
unit:
	SIM_CMD='$(SIM_UNIT)' UNIT_BUILD_DIR=build/unit tb/unit/run.sh

# continuous integration: the bench with its coverage, the partition through global placement and the equivalence of
# its netlist, the constraints of both levels on their placed layouts and the floorplan targets.
# Every step runs, and the run fails if any step failed

SIGNOFF ?= signoff
SIGNOFF_CORES := 4
CI_STEPS := unit ci-signoff ci-layout equivalence $(addprefix ci-early-,$(LEVELS)) check-floorplan

# the two levels' mutant runs take most of the time, so they run side by side
.PHONY: ci-signoff
ci-signoff:
	$(MAKE) --no-print-directory -k -j 2 $(addprefix ci-signoff-,$(LEVELS))

.PHONY: ci ci-layout $(addprefix ci-signoff-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))
ci:
	@start=$$(date +%s) ; status=0 ; \
	$(MAKE) --no-print-directory -k $(CI_STEPS) || status=$$? ; \
	echo "ci: $$(( $$(date +%s) - start )) s, $$(test $$status -eq 0 && echo passed || echo failed)" ; \
	exit $$status

$(addprefix ci-signoff-,$(LEVELS)): ci-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/ci/signoff_$*

ci-layout: place-global-$(PARTITION)

$(addprefix ci-early-,$(LEVELS)): ci-early-%: build/%/placed.def
	$(SIGNOFF) run signoff/$*.toml --early $< -j $(SIGNOFF_CORES) --out build/ci/early_$*

# the partition after placement: clock tree, global and detailed route, the final layout, its GDS
# and sign-off. Each stage starts from the database of the one before, and reruns when that
# database, the partition's settings or the stage's own scripts change

PARTITION_RESULTS := build/$(PARTITION)/results
PARTITION_SETTINGS := flow/$(PARTITION)/config.mk flow/floorplan.mk flow/corners.mk tools/layout.mk
CTS_SCRIPTS := flow/scripts/partition_clock_groups.tcl flow/scripts/partition_cts.tcl flow/scripts/clock_procs.tcl \
               flow/scripts/partition_shift_hold.tcl constraints/$(PARTITION)/shift.sdc
GLOBAL_ROUTE_SCRIPTS := flow/scripts/partition_port_diodes.tcl flow/scripts/partition_global_route.tcl flow/scripts/clock_procs.tcl \
                        flow/scripts/partition_shift_hold.tcl constraints/$(PARTITION)/shift.sdc
ROUTE_SCRIPTS := flow/scripts/partition_fill.tcl

.PHONY: cts-$(PARTITION) global-route-$(PARTITION) route-$(PARTITION) final-$(PARTITION) gds-$(PARTITION)
cts-$(PARTITION): $(PARTITION_RESULTS)/4_cts.odb
global-route-$(PARTITION): $(PARTITION_RESULTS)/5_1_grt.odb
route-$(PARTITION): $(PARTITION_RESULTS)/5_route.odb
final-$(PARTITION): $(PARTITION_RESULTS)/6_final.def
gds-$(PARTITION): $(PARTITION_RESULTS)/6_final.gds

build/$(PARTITION)/cts.stamp: $(PARTITION_RESULTS)/3_place.odb FORCE
	$(call stamp,$< $(PARTITION_SETTINGS) $(CTS_SCRIPTS),)

$(PARTITION_RESULTS)/4_cts.odb: build/$(PARTITION)/cts.stamp
	$(call ORFS_LEVEL,$(PARTITION)) do-4_1_cts do-4_cts

build/$(PARTITION)/global-route.stamp: $(PARTITION_RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(PARTITION_SETTINGS) $(GLOBAL_ROUTE_SCRIPTS),)

$(PARTITION_RESULTS)/5_1_grt.odb: build/$(PARTITION)/global-route.stamp
	$(call ORFS_LEVEL,$(PARTITION)) do-5_1_grt

build/$(PARTITION)/route.stamp: $(PARTITION_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$< $(PARTITION_SETTINGS) $(ROUTE_SCRIPTS),)

$(PARTITION_RESULTS)/5_route.odb: build/$(PARTITION)/route.stamp
	$(call ORFS_LEVEL,$(PARTITION)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and parasitics
build/$(PARTITION)/final.stamp: $(PARTITION_RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(PARTITION_SETTINGS) flow/scripts/via_resistance.tcl,)

$(PARTITION_RESULTS)/6_final.def: build/$(PARTITION)/final.stamp
	$(call ORFS_LEVEL,$(PARTITION)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call corner_spefs,$(PARTITION_RESULTS))

# the layout merged with the cells' and the memories' GDS
$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/6_final.def
	$(call ORFS_LEVEL,$(PARTITION)) do-gds

build/$(PARTITION)/picture/routed.png: $(PARTITION_RESULTS)/6_final.def flow/scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) DEF_FILE=$< IMAGE=$@ LEFS="$(CELL_LEF) $(MACRO_LEFS)" \
	$(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(@D)/routed.log 2>&1

# slack by corner on the extracted wires, cells, area, clock skew and latency
.PHONY: report-routed-$(PARTITION)
report-routed-$(PARTITION): build/$(PARTITION)/reports/routed.txt

build/$(PARTITION)/reports/routed.txt: $(PARTITION_RESULTS)/6_final.def flow/scripts/report_routed.tcl
	mkdir -p $(@D)
	REPORT=$(CURDIR)/$@ $(call ORFS_LEVEL,$(PARTITION)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_routed.tcl RUN_LOG_NAME_STEM=report_routed

.PHONY: signoff-$(PARTITION)
signoff-$(PARTITION): $(PARTITION_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/$(PARTITION).toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out build/$(PARTITION)/signoff

# the top after placement, on the routed partition's views: clock tree, global and detailed route,
# the final layout and its GDS with the partition's merged in, then sign-off. Each stage starts from
# the database of the one before, and reruns when that database, the top's settings, the views or
# the stage's own scripts change

TOP_RESULTS := build/$(TOP)/results
TOP_SETTINGS := flow/$(TOP)/config.mk flow/floorplan.mk flow/corners.mk tools/layout.mk
ROUTED_VIEWS := build/$(TOP)/partition_views
ROUTED_TOP_VIEWS := $(ROUTED_VIEWS)/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(ROUTED_VIEWS)/$(PARTITION)_$(corner).lib)
TOP_CTS_SCRIPTS := flow/scripts/top_clock_groups.tcl flow/scripts/top_cts.tcl flow/scripts/clock_procs.tcl \
                   flow/scripts/top_shift_hold.tcl flow/scripts/corner_rc.tcl flow/scripts/eco_procs.tcl \
                   constraints/$(TOP)/shift.sdc
TOP_GLOBAL_ROUTE_SCRIPTS := flow/scripts/top_pre_global_route.tcl flow/scripts/top_global_route.tcl flow/scripts/corner_rc.tcl \
                            flow/scripts/clock_procs.tcl
TOP_ROUTE_SCRIPTS := flow/scripts/top_fill.tcl flow/scripts/top_eco.tcl flow/scripts/top_shift_eco.tcl flow/scripts/eco_procs.tcl \
                     flow/scripts/via_resistance.tcl flow/scripts/corner_spef.tcl constraints/$(TOP)/shift.sdc
TOP_LATE = $(call ORFS_LEVEL,$(TOP)) PARTITION_VIEWS=$(CURDIR)/$(ROUTED_VIEWS)

# sign-off's names of the corners
SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_typ := typ_1p20V_25C
SPEF_CORNER_fast := fast_1p32V_m40C

# a corner's parasitics: the flow's extraction with its capacitance scaled as sign-off scales it.
# $(1) SPEF, $(2) corner, in a recipe's shell
scaled_spef = scale=$$(case $(2) in slow) echo $(SPEF_SCALE_slow) ;; fast) echo $(SPEF_SCALE_fast) ;; \
              typ) echo $(SPEF_SCALE_typ) ;; esac) ; grep -q '^\*C_UNIT 1 PF$$' $(1) && \
              sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(1)

# the final extraction of a level scaled to each corner, under sign-off's names: $(1) results folder
corner_spefs = $(foreach corner,slow typ fast,$(call scaled_spef,$(1)/6_final.spef,$(corner)) \
               > $(1)/6_final_$(SPEF_CORNER_$(corner)).spef || exit 1 ;)

# sign-off's own extraction of the routed partition, which flat timing and the partition's sign-off
# read too. A run of one check ends partial, so its report and files are judged here
VIEW_EXTRACTION := build/$(PARTITION)/view_extraction
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_EXTRACTION)/parasitics/$(SPEF_CORNER_$(corner)).spef)

$(VIEW_SPEFS) &: $(PARTITION_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/$(PARTITION).toml --only parasitics -j $(SIGNOFF_CORES) --out $(VIEW_EXTRACTION) \
	  > $(VIEW_EXTRACTION).log 2>&1 ; \
	$(PYTHON) -c "import json, sys ; sys.exit(json.load(open('$(VIEW_EXTRACTION)/report.json'))['checks']['parasitics']['status'] != 'pass')" \
	  || { tail -5 $(VIEW_EXTRACTION).log ; echo "no passing extraction of the partition" ; exit 1 ; }
	for spef in $(VIEW_SPEFS) ; do $(call not_older,$$spef,$(PARTITION_RESULTS)/6_final.odb) ; done

# the routed partition's views, one corner a session from sign-off's extraction at that corner and
# without the port drivers, as for the placed views. Its LEF adds antenna values to the placed one, and must
# match it otherwise, since the top's database keeps the placed partition's outline and pins
$(ROUTED_TOP_VIEWS) &: $(PARTITION_RESULTS)/6_final.def $(VIEW_SPEFS) $(TOP_VIEWS)
	mkdir -p $(ROUTED_VIEWS)/logs
	cp $(PARTITION_RESULTS)/6_final.odb $(ROUTED_VIEWS)/
	grep -v '^set_driving_cell' $(PARTITION_RESULTS)/6_final.sdc > $(ROUTED_VIEWS)/6_final.sdc
	for corner in $(VIEW_CORNERS) ; do \
	  cp $(VIEW_EXTRACTION)/parasitics/$$(case $$corner in slow) echo $(SPEF_CORNER_slow) ;; typ) echo $(SPEF_CORNER_typ) ;; \
	    fast) echo $(SPEF_CORNER_fast) ;; esac).spef $(ROUTED_VIEWS)/6_final.spef || exit 1 ; \
	  $(call ORFS_LEVEL,$(PARTITION)) RESULTS_DIR=$(CURDIR)/$(ROUTED_VIEWS) LOG_DIR=$(CURDIR)/$(ROUTED_VIEWS)/logs \
	    REPORTS_DIR=$(CURDIR)/$(ROUTED_VIEWS)/logs OBJECTS_DIR=$(CURDIR)/$(ROUTED_VIEWS)/logs \
	    ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract > $(ROUTED_VIEWS)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(ROUTED_VIEWS)/logs/$$corner.log ; exit 1 ; } ; \
	done
	grep -v ANTENNA $(ROUTED_VIEWS)/$(PARTITION).lef | cmp -s - <(grep -v ANTENNA $(ABSTRACT)/$(PARTITION).lef) \
	  || { echo "the routed partition's outline, pins or obstructions differ from those that the top was placed with" ; exit 1 ; }

.PHONY: views-$(TOP) cts-$(TOP) global-route-$(TOP) route-$(TOP) final-$(TOP) gds-$(TOP)
views-$(TOP): $(ROUTED_TOP_VIEWS)
cts-$(TOP): $(TOP_RESULTS)/4_cts.odb
global-route-$(TOP): $(TOP_RESULTS)/5_1_grt.odb
route-$(TOP): $(TOP_RESULTS)/5_route.odb
final-$(TOP): $(TOP_RESULTS)/6_final.def
gds-$(TOP): $(TOP_RESULTS)/6_final.gds

build/$(TOP)/cts.stamp: $(TOP_RESULTS)/3_place.odb $(ROUTED_TOP_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP_SETTINGS) $(TOP_CTS_SCRIPTS),)

# the flow's constraints cut hold between the domains, which shift joins, so the tree is followed by
# a hold repair of its own against the shift constraints, written back into the stage's database
$(TOP_RESULTS)/4_cts.odb: build/$(TOP)/cts.stamp
	$(TOP_LATE) do-4_1_cts do-4_cts
	SHIFT_SDC=$(CURDIR)/constraints/$(TOP)/shift.sdc $(TOP_LATE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

build/$(TOP)/global-route.stamp: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_SETTINGS) $(TOP_GLOBAL_ROUTE_SCRIPTS),)

$(TOP_RESULTS)/5_1_grt.odb: build/$(TOP)/global-route.stamp
	$(TOP_LATE) do-5_1_grt

build/$(TOP)/route.stamp: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$< $(TOP_SETTINGS) $(TOP_ROUTE_SCRIPTS),)

# shift hold and removal, then capacitance, slew and the last setup misses, are mended by ECOs on
# the routed database, in place
$(TOP_RESULTS)/5_route.odb: build/$(TOP)/route.stamp
	$(TOP_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	SHIFT_SDC=$(CURDIR)/constraints/$(TOP)/shift.sdc $(TOP_LATE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_shift_eco.tcl RUN_LOG_NAME_STEM=5_4_shift_eco
	ECO_OUTPUT=5_route.odb $(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# final database, DEF, netlist and parasitics
build/$(TOP)/final.stamp: $(TOP_RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(TOP_SETTINGS) flow/scripts/via_resistance.tcl,)

$(TOP_RESULTS)/6_final.def: build/$(TOP)/final.stamp
	$(TOP_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call corner_spefs,$(TOP_RESULTS))

# the layout merged with the partition's, the cells' and the memories' GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(PARTITION_RESULTS)/6_final.gds
	$(TOP_LATE) PARTITION_GDS=$(CURDIR)/$(PARTITION_RESULTS)/6_final.gds do-gds

build/$(TOP)/picture/routed.png: $(TOP_RESULTS)/6_final.def flow/scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) DEF_FILE=$< IMAGE=$@ \
	LEFS="$(CELL_LEF) $(MACRO_LEFS) $(ROUTED_VIEWS)/$(PARTITION).lef" \
	$(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(@D)/routed.log 2>&1

# slack by corner on the extracted wires, cells, area, clock skew and latency
.PHONY: report-routed-$(TOP)
report-routed-$(TOP): build/$(TOP)/reports/routed.txt

build/$(TOP)/reports/routed.txt: $(TOP_RESULTS)/6_final.def flow/scripts/report_routed.tcl
	mkdir -p $(@D)
	REPORT=$(CURDIR)/$@ $(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_routed.tcl RUN_LOG_NAME_STEM=report_routed

# the chip's feed points, one at each end of every topmetal2 strap, written into the sign-off
# configuration
.PHONY: power-sources-$(TOP)
power-sources-$(TOP): $(TOP_RESULTS)/6_final.def
	ODB_FILE=$(CURDIR)/$(TOP_RESULTS)/6_final.odb SIGNOFF_CONFIG=$(CURDIR)/signoff/$(TOP).toml \
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_power_sources.tcl RUN_LOG_NAME_STEM=power_sources

.PHONY: signoff-$(TOP) signoff-partial-$(TOP)
signoff-partial-$(TOP): $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/$(TOP).toml -D partition_views=$(ROUTED_VIEWS) --only timing,layout -j $(SIGNOFF_CORES) --out build/$(TOP)/signoff_partial

signoff-$(TOP): $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/$(TOP).toml -D partition_views=$(ROUTED_VIEWS) $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out build/$(TOP)/signoff

# both levels from the RTL to GDS, the sign-off command on the partition with the simulation
# checks beside it, then on the top, whose run needs the partition's, and last the timing checks on
# every run's parasitics. Every step runs, and any failure fails the whole. SIGNOFF_RECORD=--record
# writes the runs' figures to runs/signoff.csv
SIGNOFF_RECORD ?=

.PHONY: signoff
signoff:
	@start=$$(date +%s) ; status=0 ; \
	$(MAKE) --no-print-directory gds-$(PARTITION) gds-$(TOP) || status=1 ; \
	$(MAKE) --no-print-directory -k -j 2 signoff-$(PARTITION) checks || status=1 ; \
	$(MAKE) --no-print-directory -k -j 2 signoff-$(TOP) cell-classes || status=1 ; \
	$(MAKE) --no-print-directory -k timing-checks || status=1 ; \
	echo "signoff: $$(( $$(date +%s) - start )) s, $$(test $$status -eq 0 && echo passed || echo failed)" ; \
	exit $$status

# hand-off to chip integration: each level's GDS, netlist, constraints of every mode and the
# parasitics of every corner from its last whole sign-off run, the partition's routed views, and the
# top's own LEF and timing views, written one corner a session from that run's extraction and
# without the port drivers, as the partition's are
HANDOFF := build/handoff
TOP_HANDOFF_VIEWS := $(HANDOFF)/$(TOP)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)/$(TOP)_$(corner).lib)
HANDOFF_WORK := build/$(TOP)/handoff_views

$(TOP_HANDOFF_VIEWS) &: $(TOP_RESULTS)/6_final.def
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)/logs
	cp $(TOP_RESULTS)/6_final.odb $(HANDOFF_WORK)/
	grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(HANDOFF_WORK)/6_final.sdc
	for corner in $(VIEW_CORNERS) ; do \
	  spef=build/$(TOP)/signoff/parasitics/$$(case $$corner in slow) echo $(SPEF_CORNER_slow) ;; \
	    typ) echo $(SPEF_CORNER_typ) ;; fast) echo $(SPEF_CORNER_fast) ;; esac).spef ; \
	  $(call not_older,$$spef,$(TOP_RESULTS)/6_final.odb) ; \
	  cp $$spef $(HANDOFF_WORK)/6_final.spef || exit 1 ; \
	  $(TOP_LATE) RESULTS_DIR=$(CURDIR)/$(HANDOFF_WORK) LOG_DIR=$(CURDIR)/$(HANDOFF_WORK)/logs \
	    REPORTS_DIR=$(CURDIR)/$(HANDOFF_WORK)/logs OBJECTS_DIR=$(CURDIR)/$(HANDOFF_WORK)/logs \
	    ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract > $(HANDOFF_WORK)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/$$corner.log ; exit 1 ; } ; \
	done
	mkdir -p $(HANDOFF)/$(TOP)
	cp $(addprefix $(HANDOFF_WORK)/,$(notdir $(TOP_HANDOFF_VIEWS))) $(HANDOFF)/$(TOP)/

# the netlist is sign-off's export of the final database, which keeps the antenna diodes that the
# flow's netlist leaves out as physical cells; flat timing loads them

# a file of the hand-off must not be older than the database that it describes: $(1) file, $(2) database
not_older = test -s $(1) && ! test $(2) -nt $(1) || { echo "$(1) is missing or older than $(2)" ; exit 1 ; }

# a level's mode constraints, resolved on its signed-off netlist and slow extraction
WRITE_MODE_SDC = $(STA) -no_splash -threads $(TIMING_THREADS) -exit flow/scripts/write_mode_sdc.tcl
handoff_libs = $(SLOW_LIBS) $(if $(filter $(TOP),$(1)),$(ROUTED_VIEWS)/$(PARTITION)_slow.lib)

.PHONY: handoff
handoff: $(TOP_HANDOFF_VIEWS) $(ROUTED_TOP_VIEWS)
	for level in $(PARTITION) $(TOP) ; do \
	  database=build/$$level/results/6_final.odb ; \
	  for file in build/$$level/results/6_final.gds build/$$level/signoff/layout/final.v \
	              $(addprefix build/$$level/signoff/parasitics/,$(addsuffix .spef,$(foreach corner,slow typ fast,$(SPEF_CORNER_$(corner))))) \
	              build/$$level/signoff/report.json ; do \
	    $(call not_older,$$file,$$database) ; \
	  done ; \
	done
	for file in $(TOP_HANDOFF_VIEWS) ; do $(call not_older,$$file,$(TOP_RESULTS)/6_final.odb) ; done
	for file in $(ROUTED_TOP_VIEWS) ; do $(call not_older,$$file,$(PARTITION_RESULTS)/6_final.odb) ; done
	$(call not_older,$(TOP_RESULTS)/6_final.gds,$(PARTITION_RESULTS)/6_final.gds)
	for level in $(PARTITION) $(TOP) ; do \
	  rm -rf $(HANDOFF)/$$level/sdc $(HANDOFF)/$$level/spef ; \
	  mkdir -p $(HANDOFF)/$$level/sdc/source $(HANDOFF)/$$level/spef ; \
	  cp build/$$level/results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1 ; \
	  cp build/$$level/signoff/layout/final.v $(HANDOFF)/$$level/$$level.v || exit 1 ; \
	  cp constraints/$$level/*.sdc $(HANDOFF)/$$level/sdc/source/ || exit 1 ; \
	  cp build/$$level/signoff/parasitics/*.spef $(HANDOFF)/$$level/spef/ || exit 1 ; \
	  test $$(ls $(HANDOFF)/$$level/spef | wc -l) -eq 3 || { echo "$$level: no whole sign-off run with three corners" ; exit 1 ; } ; \
	done
	$(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(TIMING_MODES),LEVEL=$(level) NETLIST=$(HANDOFF)/$(level)/$(level).v \
	  SPEF=$(HANDOFF)/$(level)/spef/$(SPEF_CORNER_slow).spef SDC=constraints/$(level)/$(mode).sdc \
	  LIBS="$(call handoff_libs,$(level))" OUTPUT=$(HANDOFF)/$(level)/sdc/$(mode).sdc \
	  $(WRITE_MODE_SDC) > $(HANDOFF)/$(level)/sdc/$(mode).log 2>&1 || { tail -5 $(HANDOFF)/$(level)/sdc/$(mode).log ; exit 1 ; } ; \
	  rm $(HANDOFF)/$(level)/sdc/$(mode).log ;))
	cp $(ROUTED_TOP_VIEWS) $(HANDOFF)/$(PARTITION)/
	$(MAKE) --no-print-directory handoff-flat
	cd $(HANDOFF) && find $(PARTITION) $(TOP) flat -type f | sort | xargs sha256sum > manifest.txt
	cat $(HANDOFF)/manifest.txt

# the assembled flat-timed design: both netlists and their sign-off extractions, the top's modes and
# the exceptions that flat timing restates, and the project's flat timing script with a run script
# that times every mode at both corners as make flat-timing does
HANDOFF_FLAT := $(HANDOFF)/flat

.PHONY: handoff-flat
handoff-flat:
	rm -rf $(HANDOFF_FLAT)
	mkdir -p $(HANDOFF_FLAT)/spef $(HANDOFF_FLAT)/sdc
	cp $(HANDOFF)/$(TOP)/$(TOP).v $(HANDOFF)/$(PARTITION)/$(PARTITION).v $(HANDOFF_FLAT)/
	for corner in $(SPEF_CORNER_slow) $(SPEF_CORNER_fast) ; do \
	  cp $(HANDOFF)/$(TOP)/spef/$$corner.spef $(HANDOFF_FLAT)/spef/$(TOP)_$$corner.spef || exit 1 ; \
	  cp $(HANDOFF)/$(PARTITION)/spef/$$corner.spef $(HANDOFF_FLAT)/spef/$(PARTITION)_$$corner.spef || exit 1 ; \
	done
	cp $(addprefix $(HANDOFF)/$(TOP)/sdc/,$(addsuffix .sdc,$(TIMING_MODES))) constraints/$(TOP)/flat.sdc $(HANDOFF_FLAT)/sdc/
	cp flow/scripts/flat_timing.tcl flow/scripts/partition_parasitics.tcl $(HANDOFF_FLAT)/
	{ echo '#!/bin/sh' ; \
	  echo '# every mode at slow and fast; LIBS_SLOW and LIBS_FAST name the cell and SRAM Liberty of each corner' ; \
	  echo 'cd "$$(dirname "$$0")" || exit 1' ; \
	  echo 'status=0' ; \
	  echo 'for mode in $(TIMING_MODES) ; do' ; \
	  echo '  for corner in slow fast ; do' ; \
	  echo '    case $$corner in slow) spef=$(SPEF_CORNER_slow) ; libs=$$LIBS_SLOW ;; fast) spef=$(SPEF_CORNER_fast) ; libs=$$LIBS_FAST ;; esac' ; \
	  echo '    TOP=$(TOP) PARTITION=$(PARTITION) PARTITION_COUNT=4 CORNER=$$corner LIBS="$$libs" \' ; \
	  echo '      TOP_NETLIST=$(TOP).v PARTITION_NETLIST=$(PARTITION).v \' ; \
	  echo '      TOP_SPEF=spef/$(TOP)_$$spef.spef PARTITION_SPEF=spef/$(PARTITION)_$$spef.spef \' ; \
	  echo '      SDC=sdc/$$mode.sdc FLAT_SDC=sdc/flat.sdc REPORT=flat_timing_$${mode}_$$corner.txt \' ; \
	  echo '      $${STA:-sta} -no_splash -exit flat_timing.tcl > flat_timing_$${mode}_$$corner.log 2>&1 || status=1' ; \
	  echo '    sed -n "/^$$/q;p" flat_timing_$${mode}_$$corner.txt' ; \
	  echo '  done' ; \
	  echo 'done' ; \
	  echo 'exit $$status' ; } > $(HANDOFF_FLAT)/run_flat_timing.sh
	chmod +x $(HANDOFF_FLAT)/run_flat_timing.sh
	LIBS_SLOW="$(SLOW_LIBS)" LIBS_FAST="$(FAST_LIBS)" STA=$(STA) $(HANDOFF_FLAT)/run_flat_timing.sh

# simulation checks of the project: four-state outputs after reset, record latency, scan shift and
# memory BIST on the netlists. Each has a test-* target that plants a fault from tests/cases/ and
# passes only if the check fails on it

include tools/check_sim.mk

CHECKS := build/checks
CHECK_RUN := scripts/sim_check.sh
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_DIR)/verilog
CHECK_LIBRARY := $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
                 -v $(SRAM_MODELS)/$(WINDOW).v -v $(SRAM_MODELS)/$(STORE).v \
                 -v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_RTL := $(abspath rtl/ms_pkg.sv $(filter-out rtl/ms_pkg.sv,$(RTL_FILES)))
CHECK_MODEL := $(abspath model/ms_model_pkg.sv tb/tb_stimulus_pkg.sv)

# a file list, one entry a line: $(1) list, $(2) entries
write_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# the final netlist of each level, or else one written from the newest database of its flow. The
# copy is refreshed on every call and never starts a stage of the flow
CHECK_NETLISTS := $(CHECKS)/netlists
newest_database = $(lastword $(wildcard $(addprefix build/$(1)/results/,3_place.odb 4_cts.odb 5_route.odb)))
LAYOUT_NETLISTS := $(CHECK_NETLISTS)/$(PARTITION).v $(CHECK_NETLISTS)/$(TOP).v
SYNTH_NETLISTS := $(abspath build/$(PARTITION)/synth/netlist.v build/$(TOP)/synth/netlist.v)

$(CHECK_NETLISTS)/%.v: FORCE
	mkdir -p $(@D) $(CHECKS)/logs
	final=build/$*/results/6_final.v ; database=$(call newest_database,$*) ; \
	if [ -f $$final ] ; then \
	  cmp -s $$final $@ || cp $$final $@ ; echo $$final > $@.source ; \
	elif [ -z "$$database" ] ; then \
	  echo "no netlist or placed database of $*" ; exit 1 ; \
	elif [ ! -f $@ ] || [ $$database -nt $@ ] || ! grep -qx $$database $@.source ; then \
	  ODB_FILE=$(CURDIR)/$$database NETLIST=$(CURDIR)/$@ NETLIST_COPY=$(CURDIR)/$(@D)/$*_copy.v REMOVED_PORTS= \
	  $(call ORFS_LEVEL,$*) LOG_DIR=$(CURDIR)/$(CHECKS)/logs NUM_CORES=4 run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist_$* \
	    > $(CHECKS)/logs/write_netlist_$*.out 2>&1 || { tail -5 $(CHECKS)/logs/write_netlist_$*.out ; exit 1 ; } ; \
	  echo $$database > $@.source ; \
	fi
	@echo "netlist of $*: $$(cat $@.source)"

.PHONY: checks test-checks xprop test-xprop record-latency test-record-latency scan-shift test-scan-shift \
        bist-netlist test-bist-netlist
checks: xprop record-latency scan-shift bist-netlist
test-checks: test-xprop test-record-latency test-scan-shift test-bist-netlist

# no control output unknown after reset: RTL, synthesized netlists and the netlists of the layouts

xprop: $(LAYOUT_NETLISTS)
	$(call write_list,$(CHECKS)/xprop/rtl.f,$(CHECK_LIBRARY) $(CHECK_RTL) $(abspath tests/xprop_tb.sv))
	$(CHECK_RUN) $(CHECKS)/xprop/rtl.log XPROP pass -- $(call CHECK_SIM_RTL,$(CHECKS)/xprop/rtl.f,xprop_tb)
	$(call write_list,$(CHECKS)/xprop/synth.f,$(CHECK_LIBRARY) $(SYNTH_NETLISTS) $(abspath tests/xprop_tb.sv))
	$(CHECK_RUN) $(CHECKS)/xprop/synth.log XPROP pass -- $(call CHECK_SIM_NETLIST,$(CHECKS)/xprop/synth.f,xprop_tb)
	$(call write_list,$(CHECKS)/xprop/layout.f,$(CHECK_LIBRARY) $(abspath $(LAYOUT_NETLISTS) tests/xprop_tb.sv))
	$(CHECK_RUN) $(CHECKS)/xprop/layout.log XPROP pass -- $(call CHECK_SIM_NETLIST,$(CHECKS)/xprop/layout.f,xprop_tb)

# the merger's m_out_tuser left without reset
test-xprop:
	mkdir -p $(CHECKS)/xprop/fault
	sed -f tests/cases/xprop/output_merger.sed rtl/output_merger.sv > $(CHECKS)/xprop/fault/output_merger.sv
	cmp -s rtl/output_merger.sv $(CHECKS)/xprop/fault/output_merger.sv && { echo "the fault was not planted" ; exit 1 ; } ; true
	$(call write_list,$(CHECKS)/xprop/fault.f,$(CHECK_LIBRARY) $(abspath $(CHECKS)/xprop/fault/output_merger.sv) \
	  $(filter-out $(abspath rtl/output_merger.sv),$(CHECK_RTL)) $(abspath tests/xprop_tb.sv))
	$(CHECK_RUN) $(CHECKS)/xprop/fault.log XPROP "m_out_tuser is x" -- $(call CHECK_SIM_RTL,$(CHECKS)/xprop/fault.f,xprop_tb)

# search end to record beat with all four partitions searching, once with m_out_tready high after
# every search end and once with it held low until the record reaches the merger, so that the record
# meets the prediction words that the other partitions have waiting there. Through the ports, search
# ends of different partitions stay far apart, so each run also holds two, three and four records at
# the merger with m_out_tready low, and drives a second merger with records of two to four partitions
# in one cycle or one or two cycles apart

record-latency:
	$(call write_list,$(CHECKS)/record/rtl.f,$(CHECK_LIBRARY) $(CHECK_RTL) $(CHECK_MODEL) $(abspath tests/record_latency_tb.sv))
	$(CHECK_RUN) $(CHECKS)/record/rtl.log RECORD pass -- $(call CHECK_SIM_RTL,$(CHECKS)/record/rtl.f,record_latency_tb)
	$(CHECK_RUN) $(CHECKS)/record/held.log RECORD pass -- \
	  $(call CHECK_SIM_RTL,$(CHECKS)/record/rtl.f,record_latency_tb) +hold_rows

# the record handed over one cycle late, from the pending register only, then a merger that takes
# records and prediction rows in turn, then one that lets a prediction beat between two records
test-record-latency:
	mkdir -p $(CHECKS)/record/fault/alternate
	sed -f tests/cases/record_latency/search_control.sed rtl/search_control.sv > $(CHECKS)/record/fault/search_control.sv
	cmp -s rtl/search_control.sv $(CHECKS)/record/fault/search_control.sv && { echo "the fault was not planted" ; exit 1 ; } ; true
	$(call write_list,$(CHECKS)/record/fault.f,$(CHECK_LIBRARY) $(abspath $(CHECKS)/record/fault/search_control.sv) \
	  $(filter-out $(abspath rtl/search_control.sv),$(CHECK_RTL)) $(CHECK_MODEL) $(abspath tests/record_latency_tb.sv))
	$(CHECK_RUN) $(CHECKS)/record/fault.log RECORD "limit 8" -- $(call CHECK_SIM_RTL,$(CHECKS)/record/fault.f,record_latency_tb)
	sed -f tests/cases/record_latency/output_merger.sed rtl/output_merger.sv > $(CHECKS)/record/fault/output_merger.sv
	cmp -s rtl/output_merger.sv $(CHECKS)/record/fault/output_merger.sv && { echo "the fault was not planted" ; exit 1 ; } ; true
	$(call write_list,$(CHECKS)/record/merger.f,$(CHECK_LIBRARY) $(abspath $(CHECKS)/record/fault/output_merger.sv) \
	  $(filter-out $(abspath rtl/output_merger.sv),$(CHECK_RTL)) $(CHECK_MODEL) $(abspath tests/record_latency_tb.sv))
	$(CHECK_RUN) $(CHECKS)/record/merger.log RECORD "limit 8" -- \
	  $(call CHECK_SIM_RTL,$(CHECKS)/record/merger.f,record_latency_tb) +hold_rows
	grep "^RECORD FAIL: .* stand-alone merger" $(CHECKS)/record/merger.log || { echo "the second merger passed the fault" ; exit 1 ; }
	sed -f tests/cases/record_latency/output_merger_alternate.sed rtl/output_merger.sv > $(CHECKS)/record/fault/alternate/output_merger.sv
	cmp -s rtl/output_merger.sv $(CHECKS)/record/fault/alternate/output_merger.sv && { echo "the fault was not planted" ; exit 1 ; } ; true
	$(call write_list,$(CHECKS)/record/alternate.f,$(CHECK_LIBRARY) $(abspath $(CHECKS)/record/fault/alternate/output_merger.sv) \
	  $(filter-out $(abspath rtl/output_merger.sv),$(CHECK_RTL)) $(CHECK_MODEL) $(abspath tests/record_latency_tb.sv))
	$(CHECK_RUN) $(CHECKS)/record/alternate.log RECORD "held records over their limit" -- \
	  $(call CHECK_SIM_RTL,$(CHECKS)/record/alternate.f,record_latency_tb)
	grep "^RECORD FAIL: .* stand-alone merger" $(CHECKS)/record/alternate.log || { echo "the second merger passed the fault" ; exit 1 ; }

# shift through every chain of the stitched netlists, lengths traced from the netlists

SCAN_CHAINS = $(PYTHON) scripts/scan_chains.py --top $(TOP) --partition $(PARTITION) --chains 16 --balance 0.10

scan-shift: $(LAYOUT_NETLISTS)
	mkdir -p $(CHECKS)/scan
	$(SCAN_CHAINS) --netlist $^ --output $(CHECKS)/scan/chains.txt
	$(call write_list,$(CHECKS)/scan/layout.f,$(CHECK_LIBRARY) $(abspath $^ tests/scan_shift_tb.sv))
	$(CHECK_RUN) $(CHECKS)/scan/layout.log SCAN pass -- \
	  $(call CHECK_SIM_NETLIST,$(CHECKS)/scan/layout.f,scan_shift_tb) +chains=$(abspath $(CHECKS)/scan/chains.txt)

# chains of 2 and 1 flops, then one scan flop of the partition whose scan enable is tied low
test-scan-shift: $(LAYOUT_NETLISTS)
	mkdir -p $(CHECKS)/scan/fault
	status=0 ; $(SCAN_CHAINS) --netlist tests/cases/scan/unbalanced.v --output $(CHECKS)/scan/fault/unbalanced.txt \
	  > $(CHECKS)/scan/fault/unbalanced.log || status=$$? ; tail -1 $(CHECKS)/scan/fault/unbalanced.log ; \
	test $$status -eq 1 && grep -q "beyond 10%" $(CHECKS)/scan/fault/unbalanced.log \
	  || { echo "the unbalanced chains were not caught" ; exit 1 ; }
	sed -f tests/cases/scan/partition.sed $< > $(CHECKS)/scan/fault/$(PARTITION).v
	cmp -s $< $(CHECKS)/scan/fault/$(PARTITION).v && { echo "the fault was not planted" ; exit 1 ; } ; true
	$(SCAN_CHAINS) --netlist $(CHECKS)/scan/fault/$(PARTITION).v $(lastword $^) --output $(CHECKS)/scan/fault/chains.txt
	$(call write_list,$(CHECKS)/scan/fault.f,$(CHECK_LIBRARY) $(abspath $(CHECKS)/scan/fault/$(PARTITION).v $(lastword $^) \
	  tests/scan_shift_tb.sv))
	$(CHECK_RUN) $(CHECKS)/scan/fault.log SCAN "(mismatch)" -- \
	  $(call CHECK_SIM_NETLIST,$(CHECKS)/scan/fault.f,scan_shift_tb) +chains=$(abspath $(CHECKS)/scan/fault/chains.txt)

# March C- of all 16 macros in the netlist of the top, clean and with one stuck bit

BIST_STUCK = $(shell cat tests/cases/bist/stuck_bit.args)

bist-netlist: $(LAYOUT_NETLISTS)
	$(call write_list,$(CHECKS)/bist/layout.f,$(CHECK_LIBRARY) $(abspath $^ tests/bist_netlist_tb.sv))
	$(CHECK_RUN) $(CHECKS)/bist/clean.log BIST pass -- $(call CHECK_SIM_NETLIST,$(CHECKS)/bist/layout.f,bist_netlist_tb)
	$(CHECK_RUN) $(CHECKS)/bist/stuck.log BIST pass -- \
	  $(call CHECK_SIM_NETLIST,$(CHECKS)/bist/layout.f,bist_netlist_tb) $(BIST_STUCK) +expect_fail

# the stuck bit in a run that expects a pass
test-bist-netlist: $(LAYOUT_NETLISTS)
	$(call write_list,$(CHECKS)/bist/layout.f,$(CHECK_LIBRARY) $(abspath $^ tests/bist_netlist_tb.sv))
	$(CHECK_RUN) $(CHECKS)/bist/fault.log BIST "bist_fail is 1, 0 expected" -- \
	  $(call CHECK_SIM_NETLIST,$(CHECKS)/bist/layout.f,bist_netlist_tb) $(BIST_STUCK)

# placed cells of each final layout by class, the hold and tie cells traced to the pins that they
# serve, and the distances of the port and retiming registers from their pins. The top takes the
# routed partition's LEF for the partition's pins

CELL_CLASSES_DIR := $(CHECKS)/cell_classes

BUS_PORTS := 'bc_*' 'blk_*' 'cmd_*' 'sts_*' 'out_*'
CELL_CLASSES = $(PYTHON) scripts/cell_classes.py --bus-ports $(BUS_PORTS)
cell_class_views = --lef $(CELL_LEF) $(MACRO_LEFS) $(if $(filter $(TOP),$(1)),$(ROUTED_VIEWS)/$(PARTITION).lef --partition $(PARTITION))

.PHONY: cell-classes test-cell-classes $(addprefix cell-classes-,$(LEVELS))
cell-classes:
	$(MAKE) --no-print-directory -k $(addprefix cell-classes-,$(LEVELS))

$(addprefix cell-classes-,$(LEVELS)): cell-classes-%:
	mkdir -p $(CELL_CLASSES_DIR)
	$(CELL_CLASSES) --level $* --def build/$*/results/6_final.def --synthesis build/$*/synth/netlist.v \
	  $(call cell_class_views,$*) --output $(CELL_CLASSES_DIR)/$*.txt

# a buffer of a name that neither synthesis nor the flow gives, then a small layout counted
test-cell-classes:
	mkdir -p $(CELL_CLASSES_DIR)/test
	status=0 ; $(CELL_CLASSES) --level unknown_name --def tests/cases/cell_classes/unknown_name.def --lef $(CELL_LEF) \
	  > $(CELL_CLASSES_DIR)/test/unknown_name.txt || status=$$? ; cat $(CELL_CLASSES_DIR)/test/unknown_name.txt ; \
	test $$status -eq 1 || { echo "the script passed a cell of no known name" ; exit 1 ; }
	grep -q '^FAIL unknown_name: stray_buffer7 ' $(CELL_CLASSES_DIR)/test/unknown_name.txt || { echo "the cell was not named" ; exit 1 ; }
	$(CELL_CLASSES) --level good_case --def tests/cases/cell_classes/good.def --lef $(CELL_LEF) \
	  --output $(CELL_CLASSES_DIR)/test/good_case.txt > /dev/null
	while IFS= read -r line ; do \
	  grep -qxF "$$line" $(CELL_CLASSES_DIR)/test/good_case.txt || { echo "not counted: $$line" ; exit 1 ; } ; \
	done < tests/cases/cell_classes/expected.txt
	echo "cell classes of the small layout as expected"

# timing and power checks of the project beyond sign-off's: memory path slack, flat timing across
# both levels, idle power and the split of the IR drop. Each has a test-* target that gives it a
# faulty input from tests/cases/ and passes only if the check fails on it

TIMING_CHECKS := build/checks_timing
TIMING_THREADS := 4
STA ?= sta
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(SRAM_DIR)/lib/$(WINDOW)_fast_1p32V_m55C.lib \
             $(SRAM_DIR)/lib/$(STORE)_fast_1p32V_m55C.lib
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# parasitics of the clock net alone, for the small cases of the tests
empty_spef = printf '%s\n' '*SPEF "IEEE 1481-1998"' '*DESIGN "$(1)"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' '*VERSION ""' \
             '*DESIGN_FLOW ""' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' '*T_UNIT 1 NS' '*C_UNIT 1 PF' \
             '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' '*D_NET clk 0' '*END'

# a level's final netlist and parasitics: the newest sign-off run's extraction at each corner where
# it is newer than the flow's final layout, else the flow's own extraction at both corners
signoff_run = $(patsubst %/parasitics/fast_1p32V_m40C.spef,%,$(firstword $(shell ls -t build/$(1)/signoff*/parasitics/fast_1p32V_m40C.spef 2>/dev/null)))
extracted_by_signoff = $(if $(call signoff_run,$(1)),$(shell test $(call signoff_run,$(1))/parasitics/fast_1p32V_m40C.spef -nt build/$(1)/results/6_final.def && echo yes))
final_netlist = $(if $(call extracted_by_signoff,$(1)),$(call signoff_run,$(1))/layout/final.v,build/$(1)/results/6_final.v)
final_spef = $(if $(call extracted_by_signoff,$(1)),$(call signoff_run,$(1))/parasitics/$(2).spef,build/$(1)/results/6_final_$(2).spef)
final_layout = NETLIST=$(call final_netlist,$(1)) SPEF_SLOW=$(call final_spef,$(1),slow_1p08V_125C) \
               SPEF_FAST=$(call final_spef,$(1),fast_1p32V_m40C)

# the top sees the partition through the views of its routed layout, and only its own memories are
# checked there
CHECK_VIEWS := build/$(TOP)/partition_views
level_libs = LIBS_SLOW="$(SLOW_LIBS) $(if $(filter $(TOP),$(1)),$(CHECK_VIEWS)/$(PARTITION)_slow.lib)" \
             LIBS_FAST="$(FAST_LIBS) $(if $(filter $(TOP),$(1)),$(CHECK_VIEWS)/$(PARTITION)_fast.lib)" \
             LEFS="$(CHECK_LEFS) $(if $(filter $(TOP),$(1)),$(CHECK_VIEWS)/$(PARTITION).lef)"

# functional setup slack to and from every memory pin after scan and memory test insertion, at
# least 10% of the core period at the slow corner, and hold at both corners

SRAM_MARGIN_PCT := 10
SRAM_SLACK = $(OPENROAD) -no_splash -no_init -threads $(TIMING_THREADS) -exit flow/scripts/sram_slack.tcl

.PHONY: sram-slack test-sram-slack $(addprefix sram-slack-,$(LEVELS))
sram-slack:
	$(MAKE) --no-print-directory -k $(addprefix sram-slack-,$(LEVELS))

$(addprefix sram-slack-,$(LEVELS)): sram-slack-%:
	mkdir -p $(TIMING_CHECKS)
	status=0 ; $(call final_layout,$*) $(call level_libs,$*) LEVEL=$* SDC=constraints/$*/func.sdc \
	  MARGIN_PCT=$(SRAM_MARGIN_PCT) REPORT=$(TIMING_CHECKS)/sram_slack_$*.txt \
	  $(SRAM_SLACK) > $(TIMING_CHECKS)/sram_slack_$*.log 2>&1 || status=$$? ; \
	sed -n '/^$$/q;p' $(TIMING_CHECKS)/sram_slack_$*.txt 2>/dev/null || true ; \
	grep -h '^sram-slack' $(TIMING_CHECKS)/sram_slack_$*.txt 2>/dev/null || true ; \
	grep -h '^missing' $(TIMING_CHECKS)/sram_slack_$*.log || true ; \
	test $$status -eq 0 || { echo "sram-slack $*: failed, see $(TIMING_CHECKS)/sram_slack_$*.log" ; exit 1 ; }

# each memory's clock against the registers that drive its inputs, a corner a session. A report:
# the clock plan places the memories ahead, and sram-slack judges the paths
MEMORY_CLOCKS = $(OPENROAD) -no_splash -no_init -threads $(TIMING_THREADS) -exit flow/scripts/memory_clocks.tcl

.PHONY: memory-clocks
memory-clocks:
	mkdir -p $(TIMING_CHECKS)
	for level in $(LEVELS) ; do \
	  for corner in slow fast ; do \
	    if [ $$corner = slow ] ; then libs="$(SLOW_LIBS)" ; spef=$(call final_spef,$$level,slow_1p08V_125C) ; \
	    else libs="$(FAST_LIBS)" ; spef=$(call final_spef,$$level,fast_1p32V_m40C) ; fi ; \
	    if [ $$level = $(TOP) ] ; then libs="$$libs $(CHECK_VIEWS)/$(PARTITION)_$$corner.lib" ; lefs="$(CHECK_LEFS) $(CHECK_VIEWS)/$(PARTITION).lef" ; \
	    else lefs="$(CHECK_LEFS)" ; fi ; \
	    LEVEL=$$level CORNER=$$corner LIBS="$$libs" LEFS="$$lefs" SPEF=$$spef SDC=constraints/$$level/func.sdc \
	      NETLIST=$$(case $$level in $(PARTITION)) echo $(call final_netlist,$(PARTITION)) ;; *) echo $(call final_netlist,$(TOP)) ;; esac) \
	      REPORT=$(TIMING_CHECKS)/memory_clocks_$${level}_$$corner.txt \
	      $(MEMORY_CLOCKS) > $(TIMING_CHECKS)/memory_clocks_$${level}_$$corner.log 2>&1 \
	      || { tail -5 $(TIMING_CHECKS)/memory_clocks_$${level}_$$corner.log ; exit 1 ; } ; \
	    cat $(TIMING_CHECKS)/memory_clocks_$${level}_$$corner.txt ; \
	  done ; \
	done

# a read path through twelve buffers after the memory
test-sram-slack:
	mkdir -p $(TIMING_CHECKS)/test
	$(call empty_spef,sram_case) > $(TIMING_CHECKS)/test/sram_case.spef
	status=0 ; NETLIST=tests/cases/sram_slack/sram_case.v SPEF_SLOW=$(TIMING_CHECKS)/test/sram_case.spef \
	  SPEF_FAST=$(TIMING_CHECKS)/test/sram_case.spef LIBS_SLOW="$(SLOW_LIBS)" LIBS_FAST="$(FAST_LIBS)" \
	  LEFS="$(CHECK_LEFS)" LEVEL=sram_case SDC=tests/cases/sram_slack/sram_case.sdc MARGIN_PCT=$(SRAM_MARGIN_PCT) \
	  REPORT=$(TIMING_CHECKS)/test/sram_slack.txt $(SRAM_SLACK) > $(TIMING_CHECKS)/test/sram_slack.log 2>&1 || status=$$? ; \
	grep '^FAIL' $(TIMING_CHECKS)/test/sram_slack.txt || true ; \
	test $$status -eq 1 || { echo "the check passed a slow read path" ; exit 1 ; }
	grep -q '^FAIL u_macro setup_out:' $(TIMING_CHECKS)/test/sram_slack.txt || { echo "the slow read path was not found" ; exit 1 ; }

# both levels flat, the partition linked from its own netlist into every instance with its own
# parasitics, in every mode at both corners, one corner a session. The layouts are chosen once a
# call, so that every mode times the same ones

TIMING_MODES := func bist shift
FLAT_CORNERS := slow fast
FLAT_TIMING = $(STA) -no_splash -threads $(TIMING_THREADS) -exit flow/scripts/flat_timing.tcl
flat_levels = TOP=$(TOP) PARTITION=$(PARTITION) PARTITION_COUNT=4 \
              TOP_NETLIST=$(call final_netlist,$(TOP)) PARTITION_NETLIST=$(call final_netlist,$(PARTITION)) \
              TOP_SPEF=$(call final_spef,$(TOP),$(SPEF_CORNER_$(1))) \
              PARTITION_SPEF=$(call final_spef,$(PARTITION),$(SPEF_CORNER_$(1))) CORNER=$(1) \
              LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))"

.PHONY: flat-timing test-flat-timing $(addprefix flat-timing-,$(TIMING_MODES))
flat-timing:
	$(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(TIMING_MODES))

$(addprefix flat-timing-,$(TIMING_MODES)): flat-timing-%:
	mkdir -p $(TIMING_CHECKS)
	status=0 ; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_levels,$(corner)) SDC=constraints/$(TOP)/$*.sdc FLAT_SDC=constraints/$(TOP)/flat.sdc \
	  REPORT=$(TIMING_CHECKS)/flat_timing_$*_$(corner).txt $(FLAT_TIMING) > $(TIMING_CHECKS)/flat_timing_$*_$(corner).log 2>&1 \
	  || status=$$? ; \
	sed -n '/^$$/q;p' $(TIMING_CHECKS)/flat_timing_$*_$(corner).txt 2>/dev/null || true ; \
	grep -h '^flat-timing' $(TIMING_CHECKS)/flat_timing_$*_$(corner).txt 2>/dev/null || true ; \
	grep -h '^missing\|^expected' $(TIMING_CHECKS)/flat_timing_$*_$(corner).log || true ; ) \
	test $$status -eq 0 || { echo "flat-timing $*: failed, see $(TIMING_CHECKS)/flat_timing_$*_*.log" ; exit 1 ; }

# a hundred buffers between two instances of a small partition
test-flat-timing:
	mkdir -p $(TIMING_CHECKS)/test
	$(call empty_spef,flat_case) > $(TIMING_CHECKS)/test/flat_case.spef
	$(call empty_spef,leaf_case) > $(TIMING_CHECKS)/test/leaf_case.spef
	status=0 ; TOP=flat_case PARTITION=leaf_case PARTITION_COUNT=2 CORNER=slow \
	  TOP_NETLIST=tests/cases/flat_timing/flat_case.v PARTITION_NETLIST=tests/cases/flat_timing/flat_case.v \
	  TOP_SPEF=$(TIMING_CHECKS)/test/flat_case.spef PARTITION_SPEF=$(TIMING_CHECKS)/test/leaf_case.spef \
	  LIBS="$(SLOW_LIBS)" SDC=tests/cases/flat_timing/flat_case.sdc \
	  REPORT=$(TIMING_CHECKS)/test/flat_timing.txt $(FLAT_TIMING) > $(TIMING_CHECKS)/test/flat_timing.log 2>&1 || status=$$? ; \
	sed -n '/^$$/q;p' $(TIMING_CHECKS)/test/flat_timing.txt 2>/dev/null || true ; \
	test $$status -eq 1 || { echo "the check passed a path of a hundred buffers" ; exit 1 ; }
	grep -q '^FAIL flat_case slow setup:' $(TIMING_CHECKS)/test/flat_timing.txt || { echo "the long path was not found" ; exit 1 ; }

# the top's clock at each partition's clock pins, taken flat at the first clock cell behind the pin,
# and the mean skew of the partition's port registers against the registers at the other end of
# the register paths across its pins: the retiming registers at core_clk, the neighbouring ring
# node at ring_clk

DELIVERED_CLOCK = $(STA) -no_splash -threads $(TIMING_THREADS) -exit flow/scripts/delivered_clock.tcl
DELIVERED_PINS := core_clk {bc_* blk_* cmd_* out_* sts_* bist_start bist_done bist_fail} ring_clk {ring_si ring_so}

.PHONY: delivered-clock test-delivered-clock
delivered-clock:
	mkdir -p $(TIMING_CHECKS)
	status=0 ; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_levels,$(corner)) SDC=constraints/$(TOP)/func.sdc FLAT_SDC=constraints/$(TOP)/flat.sdc \
	  CLOCK_PINS='$(DELIVERED_PINS)' REPORT=$(TIMING_CHECKS)/delivered_clock_$(corner).txt \
	  $(DELIVERED_CLOCK) > $(TIMING_CHECKS)/delivered_clock_$(corner).log 2>&1 || status=1 ; \
	grep -q '^delivered-clock func $(corner): PASS$$' $(TIMING_CHECKS)/delivered_clock_$(corner).txt 2>/dev/null || status=1 ; \
	cat $(TIMING_CHECKS)/delivered_clock_$(corner).txt 2>/dev/null || true ; \
	grep -h '^missing\|^expected\|^Error' $(TIMING_CHECKS)/delivered_clock_$(corner).log || true ; ) \
	test $$status -eq 0 || { echo "delivered-clock: failed, see $(TIMING_CHECKS)/delivered_clock_*.log" ; exit 1 ; }

# the boundary nets of partition 0 as the flat sessions read both levels' extractions, at each
# corner: each net's wire capacitance against the sum of its two parts' totals in the extractions

FLAT_PARASITICS_TOLERANCE_PCT := 0.5
FLAT_PARASITICS = $(STA) -no_splash -threads $(TIMING_THREADS) -exit flow/scripts/flat_parasitics.tcl
flat_parasitics_session = $(call flat_levels,$(1)) INSTANCE=u_partition0 PARASITICS_SCRIPT=$(2) \
                          TABLE=$(3).txt $(FLAT_PARASITICS) > $(3).log 2>&1 || { tail -5 $(3).log ; exit 2 ; } ; \
                          $(PYTHON) scripts/flat_parasitics.py $(3).txt $(call final_spef,$(PARTITION),$(SPEF_CORNER_$(1))) \
                            $(call final_spef,$(TOP),$(SPEF_CORNER_$(1))) u_partition0 $(FLAT_PARASITICS_TOLERANCE_PCT)

.PHONY: flat-parasitics test-flat-parasitics
flat-parasitics:
	mkdir -p $(TIMING_CHECKS)
	status=0 ; \
	$(foreach corner,$(FLAT_CORNERS),echo "flat-parasitics $(corner):" ; \
	  ( $(call flat_parasitics_session,$(corner),flow/scripts/partition_parasitics.tcl,$(TIMING_CHECKS)/flat_parasitics_$(corner)) ) \
	  > $(TIMING_CHECKS)/flat_parasitics_$(corner).report 2>&1 || status=1 ; \
	  head -12 $(TIMING_CHECKS)/flat_parasitics_$(corner).report ; \
	  grep -q '^flat-parasitics: PASS$$' $(TIMING_CHECKS)/flat_parasitics_$(corner).report || status=1 ;) \
	test $$status -eq 0 || { echo "flat-parasitics: failed" ; exit 1 ; }

# the partition's extraction read beneath the instances with its coupling reduced to ground, as
# read_spef does by default
test-flat-parasitics:
	mkdir -p $(TIMING_CHECKS)/test
	sed 's/ -keep_capacitive_coupling//' flow/scripts/partition_parasitics.tcl > $(TIMING_CHECKS)/test/reduced_parasitics.tcl
	! grep -q keep_capacitive_coupling $(TIMING_CHECKS)/test/reduced_parasitics.tcl
	status=0 ; ( $(call flat_parasitics_session,slow,$(TIMING_CHECKS)/test/reduced_parasitics.tcl,$(TIMING_CHECKS)/test/flat_parasitics) ) \
	  > $(TIMING_CHECKS)/test/flat_parasitics.report || status=$$? ; \
	head -4 $(TIMING_CHECKS)/test/flat_parasitics.report ; \
	test $$status -eq 1 || { echo "the check passed the coupling reduced to ground" ; exit 1 ; }
	grep -q '^FAIL out_data' $(TIMING_CHECKS)/test/flat_parasitics.report || { echo "no boundary net was found light" ; exit 1 ; }

# the release layouts with a partition count of three, and a partition extraction that is not there
test-delivered-clock:
	mkdir -p $(TIMING_CHECKS)/test
	status=0 ; $(call flat_levels,fast) PARTITION_COUNT=3 SDC=constraints/$(TOP)/func.sdc FLAT_SDC=constraints/$(TOP)/flat.sdc \
	  CLOCK_PINS='$(DELIVERED_PINS)' REPORT=$(TIMING_CHECKS)/test/delivered_clock.txt \
	  $(DELIVERED_CLOCK) > $(TIMING_CHECKS)/test/delivered_clock.log 2>&1 || status=$$? ; \
	grep -h '^expected' $(TIMING_CHECKS)/test/delivered_clock.log ; \
	test $$status -eq 1 || { echo "the check passed four partitions counted as three" ; exit 1 ; }
	grep -q '^expected 3 instances of $(PARTITION), found 4' $(TIMING_CHECKS)/test/delivered_clock.log \
	  || { echo "the partition count was not checked" ; exit 1 ; }
	status=0 ; $(call flat_levels,fast) PARTITION_SPEF=$(TIMING_CHECKS)/test/absent.spef SDC=constraints/$(TOP)/func.sdc \
	  FLAT_SDC=constraints/$(TOP)/flat.sdc CLOCK_PINS='$(DELIVERED_PINS)' REPORT=$(TIMING_CHECKS)/test/delivered_clock.txt \
	  $(DELIVERED_CLOCK) > $(TIMING_CHECKS)/test/delivered_clock.log 2>&1 || status=$$? ; \
	grep -h '^missing' $(TIMING_CHECKS)/test/delivered_clock.log ; \
	test $$status -eq 1 || { echo "the check passed without the partition's extraction" ; exit 1 ; }
	grep -q '^missing PARTITION_SPEF' $(TIMING_CHECKS)/test/delivered_clock.log \
	  || { echo "the missing extraction was not named" ; exit 1 ; }

# the partition's timing views against flat timing at each corner, port by port on partition 0, where
# the top's wiring meets each port. Every port is timed in func, the mode whose budgets the views
# serve; a view may be at most VIEW_TOLERANCE_NS optimistic

VIEW_TABLES := $(TIMING_CHECKS)/views
VIEW_TOLERANCE_NS := 0.05
# ports whose paths are bounded only by a maximum delay, which a timing view cannot carry, so that
# their view arcs are not budgets: core_rst_n, bounded at both levels (flat timing bounds it through
# the pin, constraints/motion_search/flat.sdc), and scan_in[3], whose driver at the top is a lockup
# latch on ring_clk, so that in func its path into the partition is a bounded ring to core crossing
VIEW_EXCLUDED := core_rst_n scan_in[3]
VIEW_COMPARE = $(STA) -no_splash -threads $(TIMING_THREADS) -exit flow/scripts/view_compare.tcl
view_session = MODEL=$(2) CORNER=$(1) INSTANCE=u_partition0 TOP=$(TOP) PARTITION=$(PARTITION) \
               TOP_NETLIST=$(call final_netlist,$(TOP)) PARTITION_NETLIST=$(call final_netlist,$(PARTITION)) \
               TOP_SPEF=$(call final_spef,$(TOP),$(SPEF_CORNER_$(1))) \
               PARTITION_SPEF=$(call final_spef,$(PARTITION),$(SPEF_CORNER_$(1))) SDC=constraints/$(TOP)/func.sdc \
               LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) \
                     $(if $(filter view,$(2)),$(CHECK_VIEWS)/$(PARTITION)_$(1).lib)" \
               TABLE=$(VIEW_TABLES)/$(2)_$(1).txt

.PHONY: view-correlation test-view-correlation
view-correlation:
	mkdir -p $(VIEW_TABLES)
	rm -f $(VIEW_TABLES)/*.txt
	$(foreach corner,$(FLAT_CORNERS),$(foreach model,view flat,$(call view_session,$(corner),$(model)) \
	  $(VIEW_COMPARE) > $(VIEW_TABLES)/$(model)_$(corner).log 2>&1 \
	  || { tail -5 $(VIEW_TABLES)/$(model)_$(corner).log ; exit 1 ; } ;))
	VIEW_EXCLUDED='$(VIEW_EXCLUDED)' tclsh scripts/view_table.tcl $(VIEW_TABLES) $(VIEW_TOLERANCE_NS) $(FLAT_CORNERS) \
	  | tee $(VIEW_TABLES)/table.txt

# the slow view's tables given as the fast corner's
test-view-correlation:
	mkdir -p $(TIMING_CHECKS)/test/views
	test -s $(VIEW_TABLES)/view_slow.txt && test -s $(VIEW_TABLES)/flat_fast.txt || { echo "run view-correlation first" ; exit 1 ; }
	cp $(VIEW_TABLES)/view_slow.txt $(TIMING_CHECKS)/test/views/view_fast.txt
	cp $(VIEW_TABLES)/flat_fast.txt $(TIMING_CHECKS)/test/views/flat_fast.txt
	status=0 ; VIEW_EXCLUDED='$(VIEW_EXCLUDED)' tclsh scripts/view_table.tcl $(TIMING_CHECKS)/test/views $(VIEW_TOLERANCE_NS) fast \
	  > $(TIMING_CHECKS)/test/view_table.txt || status=$$? ; cat $(TIMING_CHECKS)/test/view_table.txt ; \
	test $$status -eq 1 || { echo "the check passed the slow view at the fast corner" ; exit 1 ; }
	grep -q '^FAIL fast output hold' $(TIMING_CHECKS)/test/view_table.txt || { echo "the wrong view was not found" ; exit 1 ; }

# the antenna rules at the top's boundary, once on the final GDS: the kit's antenna deck made
# stricter at run time, so that a net counts its diode only where the diode itself is on the net,
# and a gate that only a higher metal joins to its driver is no longer passed. A ratio up to 220
# against the rule's 200 may stand at a hardened block's boundary on this kit. It takes over half
# an hour, so it runs outside make signoff
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT := build/$(TOP)/antenna_strict
ANTENNA_STANDING_RATIO := 220
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

.PHONY: antenna-strict
antenna-strict: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(ANTENNA_STRICT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT)/strict.drc
	test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_STRICT)/strict.drc | grep -c '^>') -eq 4 \
	  || { echo "the deck was not made stricter in its four places" ; exit 1 ; }
	$(KLAYOUT) -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(CURDIR)/$< -rd topcell=$(TOP) \
	  -rd report=$(CURDIR)/$(ANTENNA_STRICT)/antenna.lyrdb > $(ANTENNA_STRICT)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_STRICT)/antenna.log ; exit 1 ; }
	sha256sum $< > $(ANTENNA_STRICT)/gds.sha256
	tclsh scripts/antenna_report.tcl $(ANTENNA_STRICT)/antenna.lyrdb $(ANTENNA_STANDING_RATIO) | tee $(ANTENNA_STRICT)/antenna.txt

# an inverter whose input takes a 100 by 100 um Metal1 plate and no diode
.PHONY: test-antenna-strict
test-antenna-strict:
	mkdir -p $(ANTENNA_STRICT)/test
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT)/test/strict.drc
	$(PYTHON_EXE) tests/cases/antenna/planted.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(ANTENNA_STRICT)/test/planted.gds
	$(KLAYOUT) -b -r $(ANTENNA_STRICT)/test/strict.drc -rd input=$(CURDIR)/$(ANTENNA_STRICT)/test/planted.gds -rd topcell=planted \
	  -rd report=$(CURDIR)/$(ANTENNA_STRICT)/test/planted.lyrdb > $(ANTENNA_STRICT)/test/planted.log 2>&1
	status=0 ; tclsh scripts/antenna_report.tcl $(ANTENNA_STRICT)/test/planted.lyrdb $(ANTENNA_STANDING_RATIO) \
	  > $(ANTENNA_STRICT)/test/antenna.txt || status=$$? ; head -2 $(ANTENNA_STRICT)/test/antenna.txt ; \
	test $$status -eq 1 || { echo "the check passed an input under a 100 by 100 um plate" ; exit 1 ; }
	grep -q '^FAIL Ant.b_Metal1' $(ANTENNA_STRICT)/test/antenna.txt || { echo "the plate was not found" ; exit 1 ; }

# static IR drop of each level from its sign-off reports, against its share of the total: the drops
# of the two levels add at the partition's supply pins

IR_DROP_TOTAL_PCT := 2.5
IR_SPLIT = tclsh scripts/ir_split.tcl $(IR_DROP_TOTAL_PCT)

.PHONY: ir-split test-ir-split
ir-split:
	$(IR_SPLIT) $(PARTITION) signoff/$(PARTITION).limits.toml $(wildcard build/$(PARTITION)/signoff*/report.json) \
	  -- $(TOP) signoff/$(TOP).limits.toml $(wildcard build/$(TOP)/signoff*/report.json)

# a partition whose drop is over its share while the sum of both levels is within the total
test-ir-split:
	mkdir -p $(TIMING_CHECKS)/test
	status=0 ; $(IR_SPLIT) $(PARTITION) signoff/$(PARTITION).limits.toml tests/cases/ir_split/$(PARTITION).json \
	  -- $(TOP) signoff/$(TOP).limits.toml tests/cases/ir_split/$(TOP).json > $(TIMING_CHECKS)/test/ir_split.txt || status=$$? ; \
	cat $(TIMING_CHECKS)/test/ir_split.txt ; \
	test $$status -eq 1 || { echo "the check passed a partition over its share" ; exit 1 ; }
	grep -q '^FAIL $(PARTITION): 1.800% above' $(TIMING_CHECKS)/test/ir_split.txt || { echo "the partition's drop was not caught" ; exit 1 ; }

# idle standard-cell power against full load, from the activity of the workload run's two windows on
# the final netlists, and the flops left on free-running clock branches

include tools/activity.mk

POWER := $(TIMING_CHECKS)/power
IDLE_POWER_LIMIT_PCT := 15
UNGATED_FLOPS_LIMIT_PCT := 10
POWER_SCOPE := power_window_tb.bench.dut
CELL_MODELS_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_LIBRARY := $(CELL_MODELS_DIR)/sg13g2_udp.v -v $(CELL_MODELS_DIR)/sg13g2_stdcell.v \
                 -v $(SRAM_DIR)/verilog/$(WINDOW).v -v $(SRAM_DIR)/verilog/$(STORE).v \
                 -v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_BENCH := $(abspath model/ms_model_pkg.sv tb/tb_stimulus_pkg.sv tb/tb_motion_search.sv tests/power_window_tb.sv)
POWER_NETLISTS := $(call final_netlist,$(PARTITION)) $(call final_netlist,$(TOP))
POWER_SPEFS := $(call final_spef,$(PARTITION),typ_1p20V_25C) $(call final_spef,$(TOP),typ_1p20V_25C)
TYPICAL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(SRAM_DIR)/lib/$(WINDOW)_typ_1p20V_25C.lib \
                $(SRAM_DIR)/lib/$(STORE)_typ_1p20V_25C.lib

# the windows, from the workload run on RTL
$(POWER)/windows.txt: $(RTL_FILES) $(POWER_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(POWER_LIBRARY) $(abspath rtl/ms_pkg.sv $(filter-out rtl/ms_pkg.sv,$(RTL_FILES))) $(POWER_BENCH) > $(POWER)/rtl.f
	$(call WINDOW_SIM,$(POWER)/rtl.f,power_window_tb) +test=workload > $(POWER)/rtl.log 2>&1 \
	  || { tail -20 $(POWER)/rtl.log ; exit 1 ; }
	grep -q '^BENCH PASS' $(POWER)/rtl.log || { echo "the workload run on RTL failed" ; exit 1 ; }
	grep '^FIGURE \(load\|idle\)_\(start\|end\)_ns ' $(POWER)/rtl.log > $@.new
	test $$(wc -l < $@.new) -eq 4 || { echo "the workload run printed no windows" ; exit 1 ; }
	mv $@.new $@

# the activity of one window on the final netlists, the run stopped at the window's end; the idle
# run also prints the load window, which must match the RTL's, so that both runs kept its cycles.
# The netlists are chosen once a call, so that the power is taken on the netlists simulated
$(POWER)/load.saif $(POWER)/idle.saif: $(POWER)/%.saif: $(POWER)/windows.txt $(POWER_NETLISTS)
	printf '%s\n' $(POWER_LIBRARY) $(abspath rtl/ms_pkg.sv $(POWER_NETLISTS)) $(POWER_BENCH) > $(POWER)/$*.f
	start=$$(sed -n 's/^FIGURE $*_start_ns \([0-9]*\).*/\1/p' $<) ; \
	end=$$(sed -n 's/^FIGURE $*_end_ns \([0-9]*\).*/\1/p' $<) ; \
	$(call ACTIVITY_SIM,$(POWER)/$*.f,power_window_tb,$@.new,$(POWER_SCOPE),$$(( start * 1000 ))) \
	  +test=workload +window_end_ns=$$end > $(POWER)/$*.log 2>&1 || { tail -20 $(POWER)/$*.log ; exit 1 ; } ; \
	grep -q "^WINDOW end $$end ns" $(POWER)/$*.log || { echo "the $* run stopped before its window ended" ; exit 1 ; }
	if [ $* = idle ] ; then \
	  grep '^FIGURE load_' $(POWER)/idle.log | diff - <(grep '^FIGURE load_' $<) \
	    || { echo "the netlist run's load window differs from the RTL's" ; exit 1 ; } ; \
	fi
	mv $@.new $@

POWER_ANALYSIS = $(STA) -no_splash -threads $(TIMING_THREADS) -exit flow/scripts/idle_power.tcl
UNGATED_FLOPS = $(PYTHON) scripts/ungated_flops.py --liberty $(TYPICAL_LIBS) --top $(TOP) --partition $(PARTITION) \
                --limit-pct $(UNGATED_FLOPS_LIMIT_PCT)

.PHONY: idle-power test-idle-power
idle-power: $(POWER)/load.saif $(POWER)/idle.saif
	status=0 ; TOP=$(TOP) PARTITION=$(PARTITION) PARTITION_COUNT=4 MACRO_COUNT=16 \
	  PARTITION_NETLIST=$(word 1,$(POWER_NETLISTS)) TOP_NETLIST=$(word 2,$(POWER_NETLISTS)) \
	  PARTITION_SPEF=$(word 1,$(POWER_SPEFS)) TOP_SPEF=$(word 2,$(POWER_SPEFS)) \
	  LIBS="$(TYPICAL_LIBS)" SDC=constraints/$(TOP)/func.sdc SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  LOAD_SAIF=$(POWER)/load.saif IDLE_SAIF=$(POWER)/idle.saif LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) \
	  REPORT=$(POWER)/idle_power.txt $(POWER_ANALYSIS) > $(POWER)/idle_power.log 2>&1 || status=$$? ; \
	sed -n '/^$$/q;p' $(POWER)/idle_power.txt 2>/dev/null || true ; \
	sed -n '/^level /,/^$$/p' $(POWER)/idle_power.txt 2>/dev/null || true ; \
	grep -h '^missing' $(POWER)/idle_power.log || true ; \
	$(UNGATED_FLOPS) --netlist $(POWER_NETLISTS) > $(POWER)/ungated_flops.txt || status=1 ; \
	cat $(POWER)/ungated_flops.txt ; \
	test $$status -eq 0 || { echo "idle-power: FAIL" ; exit 1 ; }

# an idle window as busy as the load window, and a small design whose flops all take the free clock
test-idle-power:
	mkdir -p $(TIMING_CHECKS)/test
	$(call empty_spef,flat_case) > $(TIMING_CHECKS)/test/flat_case.spef
	$(call empty_spef,leaf_case) > $(TIMING_CHECKS)/test/leaf_case.spef
	status=0 ; TOP=flat_case PARTITION=leaf_case PARTITION_COUNT=2 MACRO_COUNT=0 \
	  TOP_NETLIST=tests/cases/flat_timing/flat_case.v PARTITION_NETLIST=tests/cases/flat_timing/flat_case.v \
	  TOP_SPEF=$(TIMING_CHECKS)/test/flat_case.spef PARTITION_SPEF=$(TIMING_CHECKS)/test/leaf_case.spef \
	  LIBS="$(TYPICAL_LIBS)" SDC=tests/cases/flat_timing/flat_case.sdc SCOPE=test_bench/dut \
	  LOAD_SAIF=tests/cases/idle_power/busy_idle.saif IDLE_SAIF=tests/cases/idle_power/busy_idle.saif \
	  LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) REPORT=$(TIMING_CHECKS)/test/idle_power.txt \
	  $(POWER_ANALYSIS) > $(TIMING_CHECKS)/test/idle_power.log 2>&1 || status=$$? ; \
	sed -n '/^$$/q;p' $(TIMING_CHECKS)/test/idle_power.txt 2>/dev/null || true ; \
	test $$status -eq 1 || { echo "the check passed an idle window as busy as the load" ; exit 1 ; }
	grep -q '^FAIL idle power 100.0% of full load' $(TIMING_CHECKS)/test/idle_power.txt \
	  || { echo "the busy idle window was not found" ; exit 1 ; }
	status=0 ; $(UNGATED_FLOPS) --top flat_case --partition leaf_case --netlist tests/cases/flat_timing/flat_case.v \
	  > $(TIMING_CHECKS)/test/ungated_flops.txt || status=$$? ; \
	cat $(TIMING_CHECKS)/test/ungated_flops.txt ; \
	test $$status -eq 1 || { echo "the check passed flops without a clock gate" ; exit 1 ; }
	grep -q '^FAIL 100.0% of the flops' $(TIMING_CHECKS)/test/ungated_flops.txt || { echo "the free-running flops were not counted" ; exit 1 ; }

.PHONY: timing-checks test-timing-checks
timing-checks:
	$(MAKE) --no-print-directory -k sram-slack flat-timing delivered-clock flat-parasitics view-correlation idle-power ir-split

test-timing-checks: test-sram-slack test-flat-timing test-delivered-clock test-flat-parasitics test-view-correlation \
                    test-idle-power test-ir-split

# the flow's extraction against sign-off's
include flow/correlation.mk

# the tables of the documents that quote a run, written from build/ into doc/generated/. The build
# records no commit, so RUN_COMMIT must name the commit that the build was run at whenever HEAD
# has moved on since

RUN_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
DOC_GENERATED := doc/generated
DOC_TABLES_WORK := build/doc_tables
DOC_TABLES = $(PYTHON) scripts/doc_tables.py --commit $(RUN_COMMIT) --signoff-config signoff/$(TOP).toml \
             --partition-sdc constraints/$(PARTITION)/functional.sdc --macro-lef $(MACRO_LEFS) --ir-total-pct $(IR_DROP_TOTAL_PCT)
DOC_TABLE_INPUTS := checks_timing/views/table.txt \
                    $(foreach mode,func bist shift,$(foreach corner,slow fast,checks_timing/flat_timing_$(mode)_$(corner).txt)) \
                    $(foreach corner,slow fast,checks_timing/delivered_clock_$(corner).txt) \
                    $(foreach level,$(LEVELS),$(level)/results/6_final.def $(level)/signoff/report.json) \
                    $(foreach corner,slow fast,$(TOP)/partition_views/$(PARTITION)_$(corner).lib) \
                    $(foreach level,$(LEVELS),checks/netlists/$(level).v checks/netlists/$(level).v.source) checks/scan/chains.txt

.PHONY: doc-tables check-doc-tables test-doc-tables
doc-tables:
	$(DOC_TABLES) --build build --output $(DOC_GENERATED)

check-doc-tables:
	rm -rf $(DOC_TABLES_WORK)/check
	$(DOC_TABLES) --build build --output $(DOC_TABLES_WORK)/check > /dev/null
	status=0 ; \
	for name in $$(ls $(DOC_GENERATED) $(DOC_TABLES_WORK)/check | grep '\.rst$$' | sort -u) ; do \
	  cmp -s $(DOC_GENERATED)/$$name $(DOC_TABLES_WORK)/check/$$name \
	    || { echo "differs from the build: $(DOC_GENERATED)/$$name" ; status=1 ; } ; \
	done ; \
	test $$status -eq 0 || { echo "run make doc-tables and commit $(DOC_GENERATED)" ; exit 1 ; }

# a shadow build of links to the real reports, and one of them removed or replaced by a changed copy:
# $(1) file, $(2) sed script, empty to remove it
doc_tables_links = rm -rf $(DOC_TABLES_WORK)/test && \
  for file in $(DOC_TABLE_INPUTS) ; do \
    mkdir -p $(DOC_TABLES_WORK)/test/build/$$(dirname $$file) && ln -s $(CURDIR)/build/$$file $(DOC_TABLES_WORK)/test/build/$$file ; \
  done
doc_tables_shadow = $(doc_tables_links) && rm $(DOC_TABLES_WORK)/test/build/$(1) && \
  $(if $(2),sed '$(2)' build/$(1) > $(DOC_TABLES_WORK)/test/build/$(1) && \
    ! cmp -s build/$(1) $(DOC_TABLES_WORK)/test/build/$(1),true)

# $(1) file, $(2) sed script or empty, $(3) message expected
define doc_tables_fault
	$(call doc_tables_shadow,$(1),$(2)) || { echo "the fault in $(1) was not planted" ; exit 1 ; }
	status=0 ; $(DOC_TABLES) --build $(DOC_TABLES_WORK)/test/build --output $(DOC_TABLES_WORK)/test/out \
	  2> $(DOC_TABLES_WORK)/test/errors.txt || status=$$? ; cat $(DOC_TABLES_WORK)/test/errors.txt ; \
	test $$status -eq 1 || { echo "the tables were written with $(1) broken" ; exit 1 ; }
	grep -qF '$(3)' $(DOC_TABLES_WORK)/test/errors.txt || { echo "the message does not name $(1)" ; exit 1 ; }
	test ! -e $(DOC_TABLES_WORK)/test/out || { echo "a table was written with $(1) broken" ; exit 1 ; }
endef

# a view-correlation table removed, and a flat-timing summary line, the fast line of the delivered
# clock at u_partition3/ring_clk, an IR drop of the partition, the late insertion delay arcs of the
# slow view and the length of the first scan chain mangled
test-doc-tables:
	$(doc_tables_links)
	$(DOC_TABLES) --build $(DOC_TABLES_WORK)/test/build --output $(DOC_TABLES_WORK)/test/intact > /dev/null
	$(call doc_tables_fault,checks_timing/views/table.txt,,views/table.txt is missing)
	$(call doc_tables_fault,checks_timing/flat_timing_bist_fast.txt,s/^bist  *fast .*/bist   fast   n.a./,flat_timing_bist_fast.txt has no summary line)
	$(call doc_tables_fault,checks_timing/delivered_clock_fast.txt,/^u_partition3\/ring_clk /s/[-+]\([0-9.]*\)$$/n.a./,delivered_clock_fast.txt has no line for u_partition3/ring_clk)
	$(call doc_tables_fault,$(PARTITION)/signoff/report.json,/"drop\/VSS"/{n;n;s/"text": "[0-9.]* % /"text": "unknown % /;},drop/VSS reads)
	$(call doc_tables_fault,$(TOP)/partition_views/$(PARTITION)_slow.lib,s/max_clock_tree_path/max_clock_tree/,core_clk has no max_clock_tree_path arc)
	$(call doc_tables_fault,checks/scan/chains.txt,1s/^[0-9]* /7 /,chain 0 has 7 flops)
