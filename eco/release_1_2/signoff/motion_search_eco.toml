include = "signoff/motion_search.limits.toml"
design = "designs/motion_search_eco.json"

# the top of release 1.1, unchanged, on the ECO'd partition's build and the views written from its
# routed layout
[vars]
partition_build = "build/eco/build/search_partition"
partition_views = "build/eco/build/motion_search/partition_views"

[files]
synth = "build/eco/build/motion_search/synth/netlist.v"
def = "build/eco/build/motion_search/results/6_final.def"
gds = "build/eco/build/motion_search/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/motion_search/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/motion_search/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/motion_search/shift.sdc"]

# during shift the tester drives and samples every port with the budget of
# the test controls
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the bench's model keeps the kit's storage and adds a memory fault that only
# the run bist_fault switches on
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/eco/tb/sram_256x32_fault.sv"]

[[macro]]
name = "search_partition"
lef = "$partition_views/search_partition.lef"
gds = "$partition_build/results/6_final.gds"
report = "$partition_build/signoff/report.json"
lib = { slow = "$partition_views/search_partition_slow.lib", typical = "$partition_views/search_partition_typ.lib", fast = "$partition_views/search_partition_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.update_toggle"]
reason = "update flag into the core, two synchronizer stages and two delay stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.capture_req"]
reason = "capture request into the core, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core_port.capture_ack"]
reason = "capture acknowledge into the ring domain, three stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_config"]
reason = "held configuration, loaded by the core only after a synchronized change of the update flag or once the synchronizers have flushed after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core_port.snapshot"]
reason = "snapshot of the top's status, loaded by the ring node only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "outside pin, asserted asynchronously and released through the core reset synchronizer and, as a level, the ring node's core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_config_loader.u_ring_reset.*"]
modes = ["func", "bist"]
reason = "ring reset, asserted asynchronously into the core's ring reset synchronizer, which releases the level after two core edges"

[[crossing]]
scheme = "other"
from = ["u_reset_sync.u_release.stage_q[1]"]
to = ["u_partition*.core_rst_n"]
modes = ["func", "bist"]
reason = "released core reset into the partitions, whose ring nodes take it through core reset synchronizers of their own that the partition's sign-off checks as a reset crossing"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test mode takes the core reset straight from its pin, timed against the scan clock"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_partition*.scan_in"]
modes = ["func", "bist"]
reason = "scan data only: where a top chain segment ends on a ring-clock flop, its lockup latch feeds the first flop of the partition's segment through that flop's scan input, which is selected only in shift mode, where one tester clock drives both clock ports"

[[inserted]]
hold = { scan_en = 0, "u_partition*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chain segments are stitched after global placement, which rewires each partition's scan inputs from the top's scan inputs to the end of a top segment; the partition reads them only with scan_en high, as its own sign-off holds"

[[allow]]
what = "unread_input"
names = ["s_cur_tlast", "s_ref_tlast"]
reason = "tlast of both input streams is part of the AXI4-Stream ports but not used: beats are counted from tuser and the picture size (specification, section Input streams)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain passes to another clock branch or into a partition; each is open while its launching clock is low and only shifts"

# the kit's main rules only, as a release of over 10,000 cells takes them,
# because the extra rules run on one core over the whole 6 mm2 die
[decks]
extra_rules = false

[power]
workload = "test=workload"
# the chip feeds every TopMetal2 strap at the west and east die edges. The
# points below are written from the routed grid by make power-sources-motion_search
sources.VDD = [["TopMetal2", 3.000, 1892.720], ["TopMetal2", 3106.600, 1892.720], ["TopMetal2", 3.000, 1832.720], ["TopMetal2", 3106.600, 1832.720], ["TopMetal2", 3.000, 1772.720], ["TopMetal2", 3106.600, 1772.720], ["TopMetal2", 3.000, 1712.720], ["TopMetal2", 3106.600, 1712.720], ["TopMetal2", 3.000, 1652.720], ["TopMetal2", 3106.600, 1652.720], ["TopMetal2", 3.000, 1592.720], ["TopMetal2", 3106.600, 1592.720], ["TopMetal2", 3.000, 1532.720], ["TopMetal2", 3106.600, 1532.720], ["TopMetal2", 3.000, 1472.720], ["TopMetal2", 3106.600, 1472.720], ["TopMetal2", 3.000, 1412.720], ["TopMetal2", 3106.600, 1412.720], ["TopMetal2", 3.000, 1352.720], ["TopMetal2", 3106.600, 1352.720], ["TopMetal2", 3.000, 1292.720], ["TopMetal2", 3106.600, 1292.720], ["TopMetal2", 3.000, 1232.720], ["TopMetal2", 3106.600, 1232.720], ["TopMetal2", 3.000, 1172.720], ["TopMetal2", 3106.600, 1172.720], ["TopMetal2", 3.000, 1112.720], ["TopMetal2", 3106.600, 1112.720], ["TopMetal2", 3.000, 1052.720], ["TopMetal2", 3106.600, 1052.720], ["TopMetal2", 3.000, 992.720], ["TopMetal2", 3106.600, 992.720], ["TopMetal2", 3.000, 932.720], ["TopMetal2", 3106.600, 932.720], ["TopMetal2", 3.000, 872.720], ["TopMetal2", 3106.600, 872.720], ["TopMetal2", 3.000, 812.720], ["TopMetal2", 3106.600, 812.720], ["TopMetal2", 3.000, 752.720], ["TopMetal2", 3106.600, 752.720], ["TopMetal2", 3.000, 692.720], ["TopMetal2", 3106.600, 692.720], ["TopMetal2", 3.000, 632.720], ["TopMetal2", 3106.600, 632.720], ["TopMetal2", 3.000, 572.720], ["TopMetal2", 3106.600, 572.720], ["TopMetal2", 3.000, 512.720], ["TopMetal2", 3106.600, 512.720], ["TopMetal2", 3.000, 452.720], ["TopMetal2", 3106.600, 452.720], ["TopMetal2", 3.000, 392.720], ["TopMetal2", 3106.600, 392.720], ["TopMetal2", 3.000, 332.720], ["TopMetal2", 3106.600, 332.720], ["TopMetal2", 3.000, 272.720], ["TopMetal2", 3106.600, 272.720], ["TopMetal2", 3.000, 212.720], ["TopMetal2", 3106.600, 212.720], ["TopMetal2", 3.000, 152.720], ["TopMetal2", 3106.600, 152.720], ["TopMetal2", 3.000, 92.720], ["TopMetal2", 3106.600, 92.720], ["TopMetal2", 3.000, 32.720], ["TopMetal2", 3106.600, 32.720]]
sources.VSS = [["TopMetal2", 3.000, 1940.720], ["TopMetal2", 3106.600, 1940.720], ["TopMetal2", 3.000, 1880.720], ["TopMetal2", 3106.600, 1880.720], ["TopMetal2", 3.000, 1820.720], ["TopMetal2", 3106.600, 1820.720], ["TopMetal2", 3.000, 1760.720], ["TopMetal2", 3106.600, 1760.720], ["TopMetal2", 3.000, 1700.720], ["TopMetal2", 3106.600, 1700.720], ["TopMetal2", 3.000, 1640.720], ["TopMetal2", 3106.600, 1640.720], ["TopMetal2", 3.000, 1580.720], ["TopMetal2", 3106.600, 1580.720], ["TopMetal2", 3.000, 1520.720], ["TopMetal2", 3106.600, 1520.720], ["TopMetal2", 3.000, 1460.720], ["TopMetal2", 3106.600, 1460.720], ["TopMetal2", 3.000, 1400.720], ["TopMetal2", 3106.600, 1400.720], ["TopMetal2", 3.000, 1340.720], ["TopMetal2", 3106.600, 1340.720], ["TopMetal2", 3.000, 1280.720], ["TopMetal2", 3106.600, 1280.720], ["TopMetal2", 3.000, 1220.720], ["TopMetal2", 3106.600, 1220.720], ["TopMetal2", 3.000, 1160.720], ["TopMetal2", 3106.600, 1160.720], ["TopMetal2", 3.000, 1100.720], ["TopMetal2", 3106.600, 1100.720], ["TopMetal2", 3.000, 1040.720], ["TopMetal2", 3106.600, 1040.720], ["TopMetal2", 3.000, 980.720], ["TopMetal2", 3106.600, 980.720], ["TopMetal2", 3.000, 920.720], ["TopMetal2", 3106.600, 920.720], ["TopMetal2", 3.000, 860.720], ["TopMetal2", 3106.600, 860.720], ["TopMetal2", 3.000, 800.720], ["TopMetal2", 3106.600, 800.720], ["TopMetal2", 3.000, 740.720], ["TopMetal2", 3106.600, 740.720], ["TopMetal2", 3.000, 680.720], ["TopMetal2", 3106.600, 680.720], ["TopMetal2", 3.000, 620.720], ["TopMetal2", 3106.600, 620.720], ["TopMetal2", 3.000, 560.720], ["TopMetal2", 3106.600, 560.720], ["TopMetal2", 3.000, 500.720], ["TopMetal2", 3106.600, 500.720], ["TopMetal2", 3.000, 440.720], ["TopMetal2", 3106.600, 440.720], ["TopMetal2", 3.000, 380.720], ["TopMetal2", 3106.600, 380.720], ["TopMetal2", 3.000, 320.720], ["TopMetal2", 3106.600, 320.720], ["TopMetal2", 3.000, 260.720], ["TopMetal2", 3106.600, 260.720], ["TopMetal2", 3.000, 200.720], ["TopMetal2", 3106.600, 200.720], ["TopMetal2", 3.000, 140.720], ["TopMetal2", 3106.600, 140.720], ["TopMetal2", 3.000, 80.720], ["TopMetal2", 3106.600, 80.720], ["TopMetal2", 3.000, 20.720], ["TopMetal2", 3106.600, 20.720]]

# the top's layout is release 1.1's, merged with the ECO'd partition's GDS
[frozen]
start = "build/motion_search/results/6_final.def"
keep = ["netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
