# correlation of the flow's parasitic extraction with sign-off's at both levels: slack of the worst
# setup and hold endpoints, and the wires of the worst paths. Both extractions of the flow are made
# again on the layout that sign-off extracted, since a level's results can move on after its run:
# one as the flow's final report makes it, and a candidate with the kit's via resistance and
# sign-off's corner scaling

CORRELATION := build/correlation
CORRELATION_COUNT := 20
CORRELATION_NETS := 8
# sign-off times one extraction at every corner, its capacitance scaled as flow/corners.mk gives
CORRELATION_SCALES := slow $(SPEF_SCALE_slow) fast $(SPEF_SCALE_fast)
EXTRACTION_CORRELATION = $(STA) -no_splash -threads $(TIMING_THREADS) -exit flow/scripts/extraction_correlation.tcl

correlation_signoff = SIGNOFF_SPEF_SLOW=build/$(1)/signoff/parasitics/slow_1p08V_125C.spef \
                      SIGNOFF_SPEF_FAST=build/$(1)/signoff/parasitics/fast_1p32V_m40C.spef
correlation_flow = FLOW_SPEF_SLOW=$(CORRELATION)/$(1)/flow.spef FLOW_SPEF_FAST=$(CORRELATION)/$(1)/flow.spef
correlation_candidate = FLOW_SPEF_SLOW=$(CORRELATION)/$(1)/candidate_slow.spef \
                        FLOW_SPEF_FAST=$(CORRELATION)/$(1)/candidate_fast.spef

# both partition views name their library search_partition, which the timer takes for one library
# read twice, so each corner reads a copy under a name of its own
CORRELATION_VIEWS := $(CORRELATION)/views
correlation_libs = LIBS_SLOW="$(SLOW_LIBS) $(if $(filter $(TOP),$(1)),$(CORRELATION_VIEWS)/$(PARTITION)_slow.lib)" \
                   LIBS_FAST="$(FAST_LIBS) $(if $(filter $(TOP),$(1)),$(CORRELATION_VIEWS)/$(PARTITION)_fast.lib)"

# $(1) view, $(2) corner, $(3) copy
rename_view = test -s $(1) || { echo "no view $(1)" ; exit 1 ; } ; mkdir -p $(dir $(3)) ; \
              sed '0,/^library (\(.*\))/s//library (\1_$(2))/' $(1) > $(3).new ; \
              grep -q '^library ($(PARTITION)_$(2))' $(3).new || { echo "no library name in $(1)" ; exit 1 ; } ; \
              mv $(3).new $(3)

$(CORRELATION_VIEWS)/$(PARTITION)_%.lib: $(CHECK_VIEWS)/$(PARTITION)_%.lib
	$(call rename_view,$<,$*,$@)

# $(1) level, $(2) flow or candidate
define correlate
status=0 ; LEVEL=$(1) NETLIST=build/$(1)/signoff/layout/final.v SDC=constraints/$(1)/func.sdc $(call correlation_libs,$(1)) \
  $(call correlation_signoff,$(1)) $(call correlation_$(2),$(1)) COUNT=$(CORRELATION_COUNT) NET_COUNT=$(CORRELATION_NETS) \
  REPORT=$(CORRELATION)/$(1)_$(2).txt $(EXTRACTION_CORRELATION) > $(CORRELATION)/$(1)_$(2).log 2>&1 || status=$$? ; \
grep -h '^missing' $(CORRELATION)/$(1)_$(2).log || true ; \
grep -h 'worst flow minus\|^FAIL\|^extraction-correlation' $(CORRELATION)/$(1)_$(2).txt 2>/dev/null || true ; \
test $$status -eq 0 || { echo "extraction-correlation $(1) $(2): failed, see $(CORRELATION)/$(1)_$(2).log" ; exit 1 ; } ; \
grep -q '^extraction-correlation $(1): done' $(CORRELATION)/$(1)_$(2).txt || { echo "no report for $(1) $(2)" ; exit 1 ; }
endef

.PHONY: extraction-correlation test-extraction-correlation $(addprefix extraction-correlation-,$(LEVELS))
extraction-correlation: $(addprefix extraction-correlation-,$(LEVELS))

# the extractions run in the router, on sign-off's DEF of the layout
$(addprefix extraction-correlation-,$(LEVELS)): extraction-correlation-%:
	for file in layout/final.def layout/final.v parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef ; do \
	  test -s build/$*/signoff/$$file || { echo "$*: no sign-off $$file" ; exit 1 ; } ; \
	done
	mkdir -p $(CORRELATION)/$*
	rm -f $(CORRELATION)/$*/*.spef
	$(call ORFS_LEVEL,$*) PARTITION_VIEWS=$(CURDIR)/$(ROUTED_VIEWS) NUM_CORES=$(TIMING_THREADS) \
	  LOG_DIR=$(CURDIR)/$(CORRELATION)/$* REPORTS_DIR=$(CURDIR)/$(CORRELATION)/$* OBJECTS_DIR=$(CURDIR)/$(CORRELATION)/$* \
	  LAYOUT_DEF=$(CURDIR)/build/$*/signoff/layout/final.def EXTRACTION_DIR=$(CURDIR)/$(CORRELATION)/$* \
	  CANDIDATE_SCALES="$(CORRELATION_SCALES)" \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/extraction_candidate.tcl RUN_LOG_NAME_STEM=extraction > /dev/null
	for spef in flow candidate_slow candidate_fast ; do \
	  test -s $(CORRELATION)/$*/$$spef.spef || { echo "$*: no $$spef extraction, see $(CORRELATION)/$*/extraction.log" ; exit 1 ; } ; \
	done
	$(call correlate,$*,flow)
	$(call correlate,$*,candidate)

# a sign-off extraction that is not there
test-extraction-correlation:
	mkdir -p $(CORRELATION)/test
	status=0 ; LEVEL=$(PARTITION) NETLIST=build/$(PARTITION)/signoff/layout/final.v SDC=constraints/$(PARTITION)/func.sdc \
	  $(call correlation_libs,$(PARTITION)) $(call correlation_flow,$(PARTITION)) \
	  SIGNOFF_SPEF_SLOW=$(CORRELATION)/test/absent.spef SIGNOFF_SPEF_FAST=$(CORRELATION)/test/absent.spef \
	  COUNT=$(CORRELATION_COUNT) NET_COUNT=$(CORRELATION_NETS) REPORT=$(CORRELATION)/test/report.txt \
	  $(EXTRACTION_CORRELATION) > $(CORRELATION)/test/absent.log 2>&1 || status=$$? ; \
	test $$status -eq 1 || { echo "the correlation ran without sign-off's extraction" ; exit 1 ; }
	grep -q '^missing SIGNOFF_SPEF_SLOW' $(CORRELATION)/test/absent.log || { echo "the absent extraction was not named" ; exit 1 ; }

# the top reads the partition's views under names of their own
extraction-correlation-$(TOP): $(CORRELATION_VIEWS)/$(PARTITION)_slow.lib $(CORRELATION_VIEWS)/$(PARTITION)_fast.lib

# hold slack of every hold endpoint on the flow's extraction against sign-off's, by class of path,
# on a build named by HOLD_CORRELATION_BUILD, which may be one kept outside the checkout

HOLD_CORRELATION_BUILD ?= build
HOLD_CORRELATION := $(CORRELATION)/hold
HOLD_CORRELATION_VIEWS := $(HOLD_CORRELATION)/views
HOLD_CORRELATION_SCRIPT = $(STA) -no_splash -threads $(TIMING_THREADS) -exit flow/scripts/hold_correlation.tcl

hold_correlation_libs = LIBS="$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS)) \
                              $(if $(filter $(TOP),$(1)),$(HOLD_CORRELATION_VIEWS)/$(PARTITION)_$(2).lib)"

# $(1) level, $(2) mode, $(3) corner
define hold_correlate
status=0 ; LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=constraints/$(1)/$(2).sdc $(call hold_correlation_libs,$(1),$(3)) \
  NETLIST=$(HOLD_CORRELATION_BUILD)/$(1)/signoff/layout/final.v \
  FLOW_SPEF=$(HOLD_CORRELATION_BUILD)/$(1)/results/6_final_$(SPEF_CORNER_$(3)).spef \
  SIGNOFF_SPEF=$(HOLD_CORRELATION_BUILD)/$(1)/signoff/parasitics/$(SPEF_CORNER_$(3)).spef \
  REPORT=$(HOLD_CORRELATION)/$(1)_$(2)_$(3).txt $(HOLD_CORRELATION_SCRIPT) > $(HOLD_CORRELATION)/$(1)_$(2)_$(3).log 2>&1 || status=$$? ; \
grep -h '^missing' $(HOLD_CORRELATION)/$(1)_$(2)_$(3).log || true ; \
grep -h '^FAIL' $(HOLD_CORRELATION)/$(1)_$(2)_$(3).txt 2>/dev/null || true ; \
sed -n '/^hold slack/,$$p' $(HOLD_CORRELATION)/$(1)_$(2)_$(3).txt 2>/dev/null || true ; \
test $$status -eq 0 || { echo "hold-correlation $(1) $(2) $(3): failed, see $(HOLD_CORRELATION)/$(1)_$(2)_$(3).log" ; exit 1 ; } ; \
grep -q '^hold-correlation $(1) $(2) $(3): done' $(HOLD_CORRELATION)/$(1)_$(2)_$(3).txt || { echo "no report for $(1) $(2) $(3)" ; exit 1 ; }
endef

.PHONY: hold-correlation test-hold-correlation $(addprefix hold-correlation-,$(LEVELS))
hold-correlation: $(addprefix hold-correlation-,$(LEVELS))

# the top's views are copied on every run, because the build that they come from can change
$(addprefix hold-correlation-,$(LEVELS)): hold-correlation-%:
	mkdir -p $(HOLD_CORRELATION)
	$(if $(filter $(TOP),$*),$(foreach corner,slow fast,$(call rename_view,$(HOLD_CORRELATION_BUILD)/$(TOP)/partition_views/$(PARTITION)_$(corner).lib,$(corner),\
	  $(HOLD_CORRELATION_VIEWS)/$(PARTITION)_$(corner).lib) ;))
	$(call hold_correlate,$*,func,fast)
	$(call hold_correlate,$*,func,slow)
	$(call hold_correlate,$*,shift,fast)

# a sign-off extraction that is not there
test-hold-correlation:
	mkdir -p $(HOLD_CORRELATION)/test
	status=0 ; LEVEL=$(PARTITION) MODE=func CORNER=fast SDC=constraints/$(PARTITION)/func.sdc \
	  $(call hold_correlation_libs,$(PARTITION),fast) NETLIST=$(HOLD_CORRELATION_BUILD)/$(PARTITION)/signoff/layout/final.v \
	  FLOW_SPEF=$(HOLD_CORRELATION_BUILD)/$(PARTITION)/results/6_final_$(SPEF_CORNER_fast).spef \
	  SIGNOFF_SPEF=$(HOLD_CORRELATION)/test/absent.spef REPORT=$(HOLD_CORRELATION)/test/report.txt \
	  $(HOLD_CORRELATION_SCRIPT) > $(HOLD_CORRELATION)/test/absent.log 2>&1 || status=$$? ; \
	test $$status -eq 1 || { echo "the hold correlation ran without sign-off's extraction" ; exit 1 ; }
	grep -q '^missing SIGNOFF_SPEF' $(HOLD_CORRELATION)/test/absent.log || { echo "the absent extraction was not named" ; exit 1 ; }
