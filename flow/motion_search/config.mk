export PLATFORM = ihp-sg13g2
export DESIGN_NAME = motion_search
export DESIGN_NICKNAME = motion_search

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WINDOW = RM_IHPSG13_1P_256x64_c2_bm_bist
STORE = RM_IHPSG13_1P_256x32_c2_bm_bist

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/../tools/layout.mk
include $(OUTLINE)
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
export CONSTRAINTS_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# views, the partition's from its placed layout up to placement and from its routed one after
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(WINDOW).lef $(SRAM_DIR)/lef/$(STORE).lef $(PARTITION_VIEWS)/search_partition.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(WINDOW).gds $(SRAM_DIR)/gds/$(STORE).gds $(PARTITION_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(STORE)_slow_1p08V_125C.lib \
                        $(PARTITION_VIEWS)/search_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(STORE)_fast_1p32V_m55C.lib \
                        $(PARTITION_VIEWS)/search_partition_fast.lib
# the typical corner serves only the top's own timing views
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(WINDOW)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(STORE)_typ_1p20V_25C.lib \
                       $(PARTITION_VIEWS)/search_partition_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export REFERENCE_BUFFER = *u_reference*
export BACKGROUND_BUFFER = *u_background*
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/top_routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/check_macros.tcl
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT_X) $(MACRO_KEEPOUT_Y)
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/top_escape.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_supplies.tcl

# placement
export PLACE_DENSITY = 0.60
# every stage that repairs timing estimates wires with sign-off's corner scaling and via resistance
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/corner_rc.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/corner_rc.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/corner_rc.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_clock_groups.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export FANOUT_TREE_PORTS = scan_en
# the synchronized core reset reaches every column and partition, and repair strung it through a
# chain of 40 buffers across the die, 0.85 ns over the partitions' reset pin budget
export FANOUT_TREE_RESET_PINS = 100
# the top's cells stand in a ring round the partitions, and its trees follow the ring
export FANOUT_TREE_RING = search_partition
# spare cells for a metal-only change, spread over the core after global placement. Their flops
# hang on a branch whose gate is seldom open, so that they cost no idle power
export SPARE_SHARE = 0.01
export SPARE_MIX = nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_2 aoi sg13g2_a21oi_1 \
                   mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_2 flop sg13g2_sdfrbpq_1
export SPARE_CLOCK_GATE = *u_strip_ingress.u_settings_gate.u_cell
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/check_legal.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/post_place_repair.tcl

# clock tree, balanced against the partitions' insertion delay that their timing views give
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export CTS_SKEW_LIMIT = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_cts.tcl
export MEMORY_MASTERS = RM_IHPSG13_1P_*
export MEMORY_CLOCK_PINS = A_CLK A_BIST_CLK
export MEMORY_CLOCK_BUFFER = sg13g2_buf_8
export MEMORY_HOLD_CELL = sg13g2_dlygate4sd3_1
export BALANCED_CLOCKS = core_clk ring_clk
export CLOCK_ROOT_BUFFER = sg13g2_buf_16
export PORT_BUFFER = sg13g2_buf_2
export CLOCK_BALANCE_BUFFER = sg13g2_buf_4
export CLOCK_BALANCE_BUFFERS = 24
export CLOCK_BALANCE_TOLERANCE = 0.05
# hold margins for each class of path (the plan, section "Hold margins"), the partitions' pins among the ports
export HOLD_SLACK_MARGIN = 0.05
export SRAM_HOLD_MARGIN = 0.04
export PORT_HOLD_MARGIN = 0.05
# routing took up to 0.07 ns of setup from the memory test compare in the strip buffer
export SETUP_SLACK_MARGIN = 0.15
# the shift repair first mends setup, which only a path from a port to a port through logic
# could miss, and then hold, with the margin of the scan connections
export SHIFT_SETUP_MARGIN = 1.0
export SCAN_HOLD_MARGIN = 0.02
# removal at the reset pins is mended with a wider margin, since the typical corner, where it
# missed most, is not loaded in the flow
export SHIFT_REMOVAL_MARGIN = 0.3
export SHIFT_REMOVAL_CELL = sg13g2_dlygate4sd3_1

# global route
# repeaters on the strips' long wires came out up to 4% over the 300 fF limit once routed with a
# margin of 30%, since their wires detour round the partitions' pins; barring the smallest buffer
# instead left weak inverter pairs on long paths, 1.3 ns over in setup
export GLOBAL_ROUTE_CAP_MARGIN = 45
export GLOBAL_ROUTE_SLEW_MARGIN = 20
export PARTITION_MASTER = search_partition
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_pre_global_route.tcl
export ANTENNA_RATIO_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_global_route.tcl

# the ECO on the routed database repairs setup on the flow's own extraction, which reads the 20
# worst paths within 0.06 ns of sign-off's once it takes the kit's via resistance and sign-off's
# corner scaling (runs/extraction_correlation.rst); 0.04 ns more covers the paths not compared
export ECO_SETUP_MARGIN = 0.1
# a repeater's routed load reached 318 fF against the 300 fF limit after the 45% margin of global
# route, so capacitance and slew are mended again on the routed wires with a margin for the
# extractions' difference
export ECO_CAP_MARGIN = 10
export ECO_SLEW_MARGIN = 10
# hold by class on the routed wires, mending only the ends under their margin
export ECO_HOLD_ARGS = $(ECO_HOLD_TOOL_ARGS)
# shift hold and removal on the routed wires, where the flow read the worst ring port 0.034 ns
# better than sign-off
export SHIFT_ECO_HOLD_MARGIN = 0.1
export SHIFT_ECO_HOLD_ARGS = $(ECO_HOLD_TOOL_ARGS)

# detailed route and fill; decap cells would break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_fill.tcl

# final report, its extraction with the kit's via resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/via_resistance.tcl
include $(FLOW_DIR)/corners.mk
