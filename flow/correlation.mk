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

$(CORRELATION_VIEWS)/$(PARTITION)_%.lib: $(CHECK_VIEWS)/$(PARTITION)_%.lib
	mkdir -p $(@D)
	sed '0,/^library (\(.*\))/s//library (\1_$*)/' $< > $@.new
	grep -q '^library ($(PARTITION)_$*)' $@.new || { echo "no library name in $<" ; exit 1 ; }
	mv $@.new $@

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
