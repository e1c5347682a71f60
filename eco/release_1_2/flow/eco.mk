# release 1.2: the zero-vector bias as a functional ECO on release 1.1's routed partition. rtl/,
# model/ and tb/ stay those of release 1.1, so that the rules above rebuild its layouts. The patches
# in eco/ are applied to a copy of the sources under build/eco, whose own build folder holds the
# patched synthesis, the ECO'd partition, the top's layout of release 1.1 merged with it, and the
# project's checks run on them by the copy's own rules

ECO := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile flow constraints scripts tools rtl model tb tests designs signoff
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO)
ECO_PARTITION := $(ECO)/build/$(PARTITION)
ECO_TOP := $(ECO)/build/$(TOP)
ECO_RESULTS := $(ECO_PARTITION)/results
ECO_TOP_RESULTS := $(ECO_TOP)/results

# the copy is renewed only when a copied file or a patch changes
$(ECO)/source.stamp: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES),)

$(ECO)/source.ready: $(ECO)/source.stamp
	find $(ECO) -mindepth 1 -maxdepth 1 ! -name build ! -name 'source.*' -exec rm -rf {} +
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO)
	for patch in $(ECO_PATCHES) ; do patch -s -p1 -d $(ECO) < $$patch || exit 1 ; done
	touch $@

.PHONY: eco-source eco-synth eco-partition eco-views eco-top eco signoff-eco checks-eco
eco-source: $(ECO)/source.ready

# the patched RTL through the project's synthesis script, in the copy, whose own rules decide
# whether it is due
eco-synth: $(ECO_PARTITION)/synth/netlist.v

$(ECO_PARTITION)/synth/netlist.v: $(ECO)/source.ready FORCE
	$(ECO_MAKE) synth-$(PARTITION)

# the start: release 1.1's routed partition and its synthesis
$(ECO_RESULTS)/6_0_start.odb: $(PARTITION_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(PARTITION_RESULTS)/6_final.odb $@
	cp $(PARTITION_RESULTS)/6_final.sdc $(@D)/6_0_start.sdc

# the changed registers' cones of the patched synthesis, as a patch on the routed database
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_PARTITION)/eco/patch.tcl: build/$(PARTITION)/synth/netlist.v $(ECO_PARTITION)/synth/netlist.v scripts/eco_patch.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --start build/$(PARTITION)/synth/netlist.v --changed $(ECO_PARTITION)/synth/netlist.v \
	  --liberty $(ECO_LIBERTY) --output $@ --report $(@D)/patch.txt

# the patch on the routed partition, then its final database, extraction and GDS as the flow
# writes them
ECO_LEVEL = $(call ORFS_LEVEL,$(PARTITION)) WORK_HOME=$(CURDIR)/$(ECO_PARTITION) RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) \
            LOG_DIR=$(CURDIR)/$(ECO_PARTITION)/logs REPORTS_DIR=$(CURDIR)/$(ECO_PARTITION)/reports \
            OBJECTS_DIR=$(CURDIR)/$(ECO_PARTITION)/objects

build/eco/partition.stamp: $(ECO_RESULTS)/6_0_start.odb $(ECO_PARTITION)/eco/patch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/scripts/partition_eco.tcl flow/scripts/eco_procs.tcl $(PARTITION_SETTINGS),$(ECO_MAX_FANOUT) $(ECO_SCAN_FLOP) $(ECO_KEEP_MASTERS) $(ECO_REPAIR_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_TOOL_ARGS))

$(ECO_RESULTS)/6_final.def: build/eco/partition.stamp
	rm -f $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final*
	ECO_PATCH=$(CURDIR)/$(ECO_PARTITION)/eco/patch.tcl ECO_RECORD=$(CURDIR)/$(ECO_PARTITION)/eco/record.txt \
	ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_SCAN_FLOP=$(ECO_SCAN_FLOP) ECO_KEEP_MASTERS="$(ECO_KEEP_MASTERS)" \
	ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_ARGS="$(ECO_HOLD_TOOL_ARGS)" \
	$(ECO_LEVEL) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_LEVEL) do-6_final.sdc do-6_report
	$(call corner_spefs,$(ECO_RESULTS))

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_LEVEL) do-gds

eco-partition: $(ECO_RESULTS)/6_final.gds

include tools/layout.mk

# the leaf limit of the tree and the scan twin of the synthesized flop
ECO_MAX_FANOUT := 8
ECO_SCAN_FLOP := sg13g2_sdfrbpq_1
ECO_KEEP_MASTERS := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp

# rounds of repair on the new cells after the first route. The setup margin covers the difference
# between the ECO's own extraction and sign-off's
ECO_REPAIR_ROUNDS := 3
ECO_SETUP_MARGIN := 0.05

# the top of release 1.1 unchanged: its final database, netlist, constraints and parasitics, the
# DEF written again from that database, and its synthesis repeated in the copy
$(ECO_TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/6_final.def flow/scripts/write_def.tcl
	mkdir -p $(@D) $(ECO_TOP)/logs
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final*.spef $(@D)/
	ODB_FILE=$(CURDIR)/$(@D)/6_final.odb DEF_FILE=$(CURDIR)/$@ $(call ORFS_LEVEL,$(TOP)) LOG_DIR=$(CURDIR)/$(ECO_TOP)/logs run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def

$(ECO_TOP)/synth/netlist.v: $(ECO)/source.ready FORCE
	$(ECO_MAKE) synth-$(TOP)

# the ECO'd partition's views for the top, written as those of release 1.1: sign-off's extraction
# of the ECO'd layout, one corner a session, without the port drivers. Outline, pins and
# obstructions must be those that the top was placed with
ECO_VIEWS := $(ECO_TOP)/partition_views
ECO_TOP_VIEWS := $(ECO_VIEWS)/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(PARTITION)_$(corner).lib)
ECO_EXTRACTION := $(ECO_PARTITION)/view_extraction
ECO_VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(ECO_EXTRACTION)/parasitics/$(SPEF_CORNER_$(corner)).spef)

$(ECO_VIEW_SPEFS) &: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_PARTITION)/synth/netlist.v
	$(SIGNOFF) run signoff/$(PARTITION)_eco.toml --only parasitics -j $(SIGNOFF_CORES) --out $(ECO_EXTRACTION) \
	  > $(ECO_EXTRACTION).log 2>&1 ; \
	$(PYTHON) -c "import json, sys ; sys.exit(json.load(open('$(ECO_EXTRACTION)/report.json'))['checks']['parasitics']['status'] != 'pass')" \
	  || { tail -5 $(ECO_EXTRACTION).log ; echo "no passing extraction of the ECO'd partition" ; exit 1 ; }
	for spef in $(ECO_VIEW_SPEFS) ; do $(call not_older,$$spef,$(ECO_RESULTS)/6_final.odb) ; done

$(ECO_TOP_VIEWS) &: $(ECO_RESULTS)/6_final.def $(ECO_VIEW_SPEFS) $(TOP_VIEWS)
	mkdir -p $(ECO_VIEWS)/logs
	cp $(ECO_RESULTS)/6_final.odb $(ECO_VIEWS)/
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(ECO_VIEWS)/6_final.sdc
	for corner in $(VIEW_CORNERS) ; do \
	  cp $(ECO_EXTRACTION)/parasitics/$$(case $$corner in slow) echo $(SPEF_CORNER_slow) ;; typ) echo $(SPEF_CORNER_typ) ;; \
	    fast) echo $(SPEF_CORNER_fast) ;; esac).spef $(ECO_VIEWS)/6_final.spef || exit 1 ; \
	  $(call ORFS_LEVEL,$(PARTITION)) RESULTS_DIR=$(CURDIR)/$(ECO_VIEWS) LOG_DIR=$(CURDIR)/$(ECO_VIEWS)/logs \
	    REPORTS_DIR=$(CURDIR)/$(ECO_VIEWS)/logs OBJECTS_DIR=$(CURDIR)/$(ECO_VIEWS)/logs \
	    ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract > $(ECO_VIEWS)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS)/logs/$$corner.log ; exit 1 ; } ; \
	done
	grep -v ANTENNA $(ECO_VIEWS)/$(PARTITION).lef | cmp -s - <(grep -v ANTENNA $(ABSTRACT)/$(PARTITION).lef) \
	  || { echo "the ECO'd partition's outline, pins or obstructions differ from those that the top was placed with" ; exit 1 ; }

eco-views: $(ECO_TOP_VIEWS)

# the top's layout merged with the ECO'd partition's GDS
$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_TOP_VIEWS)
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/objects
	$(call ORFS_LEVEL,$(TOP)) PARTITION_VIEWS=$(CURDIR)/$(ECO_VIEWS) WORK_HOME=$(CURDIR)/$(ECO_TOP) \
	  RESULTS_DIR=$(CURDIR)/$(ECO_TOP_RESULTS) LOG_DIR=$(CURDIR)/$(ECO_TOP)/logs REPORTS_DIR=$(CURDIR)/$(ECO_TOP)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(ECO_TOP)/objects PARTITION_GDS=$(CURDIR)/$(ECO_RESULTS)/6_final.gds do-gds

eco-top: $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/synth/netlist.v
eco: eco-partition eco-top

# the [frozen] table of the partition's ECO configuration, written from the ECO stage's record and
# committed; make signoff-eco stops if the committed table differs from the record
ECO_FROZEN := signoff/$(PARTITION)_eco_frozen.toml
ECO_FROZEN_ARGS = --record $(ECO_PARTITION)/eco/record.txt --start $(PARTITION_RESULTS)/6_final.def

.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --output $(ECO_FROZEN)

check-eco-frozen: $(ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --output $(ECO_PARTITION)/eco/frozen.toml
	cmp -s $(ECO_FROZEN) $(ECO_PARTITION)/eco/frozen.toml \
	  || { echo "$(ECO_FROZEN) differs from the ECO's record: run make eco-frozen and commit it" ; exit 1 ; }

# sign-off of both ECO configurations, the top's on the ECO'd partition's views and run
.PHONY: signoff-eco-$(PARTITION) signoff-eco-$(TOP)
signoff-eco-$(PARTITION): $(ECO_RESULTS)/6_final.gds check-eco-frozen
	$(SIGNOFF) run signoff/$(PARTITION)_eco.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(ECO_PARTITION)/signoff

signoff-eco-$(TOP): eco-top
	$(SIGNOFF) run signoff/$(TOP)_eco.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(ECO_TOP)/signoff

# the project's own checks on the ECO'd design, by the copy's rules on the copy's build, which holds
# every layout already: none of them is made again there
ECO_HELD = $(addprefix -o ,$(foreach level,$(LEVELS),build/$(level)/results/6_final.def build/$(level)/results/6_final.gds) \
           build/$(TOP)/partition_views/$(PARTITION).lef $(foreach corner,$(VIEW_CORNERS),build/$(TOP)/partition_views/$(PARTITION)_$(corner).lib))

.PHONY: checks-eco timing-checks-eco
checks-eco: eco
	$(ECO_MAKE) -k $(ECO_HELD) START_SYNTHESIS_$(PARTITION)=$(CURDIR)/build/$(PARTITION)/synth/netlist.v checks cell-classes

timing-checks-eco: eco
	$(ECO_MAKE) -k $(ECO_HELD) timing-checks

# continuous integration: the ECO configurations' lock, design and bench on the patched copy
.PHONY: ci-signoff-eco $(addprefix ci-signoff-eco-,$(LEVELS))
ci-signoff-eco:
	$(MAKE) --no-print-directory -k -j 2 $(addprefix ci-signoff-eco-,$(LEVELS))

$(addprefix ci-signoff-eco-,$(LEVELS)): ci-signoff-eco-%: $(ECO)/source.ready
	$(SIGNOFF) run signoff/$*_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/signoff_eco_$*

# the ECO'd partition with its new cells highlighted
ECO_NEW_CELLS := eco_cell_* u_tree.zero_cost* u_prediction.zero_bias*

$(ECO_PARTITION)/picture/routed.png: $(ECO_RESULTS)/6_final.def flow/scripts/eco_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) DEF_FILE=$< IMAGE=$@ LEFS="$(CELL_LEF) $(MACRO_LEFS)" \
	NEW_CELLS="$(ECO_NEW_CELLS)" $(OPENROAD) -exit -no_init flow/scripts/eco_picture.tcl > $(@D)/routed.log 2>&1

.PHONY: picture-eco
picture-eco: $(ECO_PARTITION)/picture/routed.png

# equivalence of the ECO'd partition's final netlist with the patched RTL, with the patched
# synthesis's stages as hints, as make equivalence proves the placed netlist of release 1.1
ECO_EQUIVALENCE := $(ECO)/build/equivalence

$(ECO_EQUIVALENCE)/in/netlist.v: $(ECO_RESULTS)/6_final.def flow/scripts/write_netlist.tcl
	mkdir -p $(@D) $(ECO_EQUIVALENCE)/logs
	rm -rf $(@D)/stages
	cp -r $(ECO_PARTITION)/synth/stages $(@D)/stages
	ODB_FILE=$(CURDIR)/$(ECO_RESULTS)/6_final.odb NETLIST=$(CURDIR)/$(ECO_EQUIVALENCE)/netlist.v NETLIST_COPY=$(CURDIR)/$@ \
	REMOVED_PORTS='scan_out*' $(call ORFS_LEVEL,$(PARTITION)) LOG_DIR=$(CURDIR)/$(ECO_EQUIVALENCE)/logs run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist

$(ECO_EQUIVALENCE)/in/reference.v: $(ECO)/source.ready
	mkdir -p $(@D)
	$(call WRITE_REFERENCE,$(PARTITION),$@,$(addprefix $(ECO)/,$(RTL_FILES_$(PARTITION)))) > $(ECO_EQUIVALENCE)/reference.log 2>&1 \
	  || { tail -20 $(ECO_EQUIVALENCE)/reference.log ; exit 1 ; }

.PHONY: equivalence-eco
equivalence-eco: $(ECO_EQUIVALENCE)/in/netlist.v $(ECO_EQUIVALENCE)/in/reference.v
	$(call PROVE_EQUAL,$(ECO_EQUIVALENCE),$(PARTITION),netlist.v)

# the check must find one of the ECO's own gates changed
.PHONY: test-equivalence-eco
test-equivalence-eco: $(ECO_EQUIVALENCE)/in/netlist.v $(ECO_EQUIVALENCE)/in/reference.v
	sed '0,/sg13g2_nand2_1 eco_cell_/s//sg13g2_nor2_1 eco_cell_/' $(ECO_EQUIVALENCE)/in/netlist.v > $(ECO_EQUIVALENCE)/in/changed.v
	cmp -s $(ECO_EQUIVALENCE)/in/netlist.v $(ECO_EQUIVALENCE)/in/changed.v && { echo "no gate of the ECO to change" ; exit 1 ; } ; \
	status=0 ; $(call PROVE_EQUAL,$(ECO_EQUIVALENCE),$(PARTITION),changed.v) || status=$$? ; \
	test $$status -eq 1 || { echo "the check did not find the changed gate" ; exit 1 ; }

# the hand-off of release 1.2, the stricter antenna deck on its top's GDS and the documents'
# tables, all from the copy's build
.PHONY: handoff-eco antenna-strict-eco doc-tables-eco check-doc-tables-eco
handoff-eco: eco
	$(ECO_MAKE) $(ECO_HELD) handoff

antenna-strict-eco: eco
	$(ECO_MAKE) $(ECO_HELD) antenna-strict

doc-tables-eco:
	$(DOC_TABLES) --build $(ECO)/build --output $(DOC_GENERATED)

check-doc-tables-eco:
	rm -rf $(DOC_TABLES_WORK)/check
	$(DOC_TABLES) --build $(ECO)/build --output $(DOC_TABLES_WORK)/check > /dev/null
	status=0 ; \
	for name in $$(ls $(DOC_GENERATED) $(DOC_TABLES_WORK)/check | grep '\.rst$$' | sort -u) ; do \
	  cmp -s $(DOC_GENERATED)/$$name $(DOC_TABLES_WORK)/check/$$name \
	    || { echo "differs from the ECO's build: $(DOC_GENERATED)/$$name" ; status=1 ; } ; \
	done ; \
	test $$status -eq 0 || { echo "run make doc-tables-eco and commit $(DOC_GENERATED)" ; exit 1 ; }
