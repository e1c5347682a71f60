export PLATFORM = ihp-sg13g2
export DESIGN_NAME = search_partition
export DESIGN_NICKNAME = search_partition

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

# views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(WINDOW).lef $(SRAM_DIR)/lef/$(STORE).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(WINDOW).gds $(SRAM_DIR)/gds/$(STORE).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(STORE)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(STORE)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(WINDOW)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(STORE)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
export REFERENCE_WINDOW = *u_reference*
export BACKGROUND_WINDOW = *u_background*
export CURRENT_STORE = *u_current*
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/partition_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/partition_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/check_macros.tcl
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT_X) $(MACRO_KEEPOUT_Y)
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/pin_registers.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/scripts/partition_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_supplies.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export FANOUT_TREE_PORTS = scan_en
# spare cells for a metal-only change, spread over the core after global placement. Their flops
# hang on a branch whose gate is seldom open, so that they cost no idle power
export SPARE_SHARE = 0.01
export SPARE_MIX = nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_2 aoi sg13g2_a21oi_1 \
                   mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_2 flop sg13g2_sdfrbpq_1
export SPARE_CLOCK_GATE = *u_bist_gate.u_cell
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/check_legal.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/post_place_repair.tcl

# clock tree, its skew limit passed among the layout tool's own options
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export CTS_SKEW_LIMIT = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/partition_clock_groups.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/partition_cts.tcl
export CLOCK_ROOT_BUFFER = sg13g2_buf_8

# memories clocked from the first tree level of their gated branch, ahead of the registers
export MEMORY_MASTERS = RM_IHPSG13_1P_*
export MEMORY_CLOCK_PINS = A_CLK A_BIST_CLK
export MEMORY_CLOCK_BUFFER = sg13g2_buf_8
export MEMORY_HOLD_CELL = sg13g2_dlygate4sd3_1

# capture flops of the lockstep pair on one branch. Without the memories on it the tree builder
# copies the branch buffer for each cluster of flops (15 copies, 0.37 mW at full load in each
# partition). A smaller buffer cut that power, but each size tried left the top's sign-off short
# or the partition's power higher
export CAPTURE_FLOPS = *.dout_q*
export CLOCK_GROUP_BUFFER = sg13g2_buf_16
export CLOCK_GROUP_SPREAD = 0.08
export CLOCK_GROUP_SIZES = sg13g2_buf_8 sg13g2_buf_4

# ring tree delayed to the core tree's mean latency
export BALANCED_CLOCKS = core_clk ring_clk
export CLOCK_BALANCE_BUFFER = sg13g2_buf_4
export CLOCK_BALANCE_BUFFERS = 24
export CLOCK_BALANCE_TOLERANCE = 0.05

# hold repair after the tree and at global route, at both corners and in the shift mode too, with
# a margin for each class of path (the plan, section "Hold margins")
export HOLD_SLACK_MARGIN = 0.05
export SRAM_HOLD_MARGIN = 0.04
export PORT_HOLD_MARGIN = 0.05
export SCAN_HOLD_MARGIN = 0.02
export SHIFT_SDC = $(FLOW_DIR)/../constraints/search_partition/shift.sdc

# global route
export PORT_DIODE_CELL = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/partition_port_diodes.tcl
export ANTENNA_RATIO_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/partition_global_route.tcl

# detailed route and fill, without decap cells, which break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/partition_fill.tcl

# final report, its extraction with the kit's via resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/via_resistance.tcl
include $(FLOW_DIR)/corners.mk
