include = "signoff/motion_search.limits.toml"
design = "designs/motion_search.json"

# an early run before the partition has views points this at a folder
# without them (-D partition_build=...). The placed partition's views serve
# the early runs of the placed top; the routed top is judged with the routed
# partition's views (-D partition_views=build/motion_search/partition_views),
# whose LEF differs from the placed one only by its antenna values
[vars]
partition_build = "build/search_partition"
partition_views = "build/search_partition/abstract"

[files]
synth = "build/motion_search/synth/netlist.v"
def = "build/motion_search/results/6_final.def"
gds = "build/motion_search/results/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
sources.VDD = [["TopMetal2", 3.000, 1916.340], ["TopMetal2", 3106.600, 1916.340], ["TopMetal2", 3.000, 1856.340], ["TopMetal2", 3106.600, 1856.340], ["TopMetal2", 3.000, 1796.340], ["TopMetal2", 3106.600, 1796.340], ["TopMetal2", 3.000, 1736.340], ["TopMetal2", 3106.600, 1736.340], ["TopMetal2", 3.000, 1676.340], ["TopMetal2", 3106.600, 1676.340], ["TopMetal2", 3.000, 1616.340], ["TopMetal2", 3106.600, 1616.340], ["TopMetal2", 3.000, 1556.340], ["TopMetal2", 3106.600, 1556.340], ["TopMetal2", 3.000, 1496.340], ["TopMetal2", 3106.600, 1496.340], ["TopMetal2", 3.000, 1436.340], ["TopMetal2", 3106.600, 1436.340], ["TopMetal2", 3.000, 1376.340], ["TopMetal2", 3106.600, 1376.340], ["TopMetal2", 3.000, 1316.340], ["TopMetal2", 3106.600, 1316.340], ["TopMetal2", 3.000, 1256.340], ["TopMetal2", 3106.600, 1256.340], ["TopMetal2", 3.000, 1196.340], ["TopMetal2", 3106.600, 1196.340], ["TopMetal2", 3.000, 1136.340], ["TopMetal2", 3106.600, 1136.340], ["TopMetal2", 3.000, 1076.340], ["TopMetal2", 3106.600, 1076.340], ["TopMetal2", 3.000, 1016.340], ["TopMetal2", 3106.600, 1016.340], ["TopMetal2", 3.000, 956.340], ["TopMetal2", 3106.600, 956.340], ["TopMetal2", 3.000, 896.340], ["TopMetal2", 3106.600, 896.340], ["TopMetal2", 3.000, 836.340], ["TopMetal2", 3106.600, 836.340], ["TopMetal2", 3.000, 776.340], ["TopMetal2", 3106.600, 776.340], ["TopMetal2", 3.000, 716.340], ["TopMetal2", 3106.600, 716.340], ["TopMetal2", 3.000, 656.340], ["TopMetal2", 3106.600, 656.340], ["TopMetal2", 3.000, 596.340], ["TopMetal2", 3106.600, 596.340], ["TopMetal2", 3.000, 536.340], ["TopMetal2", 3106.600, 536.340], ["TopMetal2", 3.000, 476.340], ["TopMetal2", 3106.600, 476.340], ["TopMetal2", 3.000, 416.340], ["TopMetal2", 3106.600, 416.340], ["TopMetal2", 3.000, 356.340], ["TopMetal2", 3106.600, 356.340], ["TopMetal2", 3.000, 296.340], ["TopMetal2", 3106.600, 296.340], ["TopMetal2", 3.000, 236.340], ["TopMetal2", 3106.600, 236.340], ["TopMetal2", 3.000, 176.340], ["TopMetal2", 3106.600, 176.340], ["TopMetal2", 3.000, 116.340], ["TopMetal2", 3106.600, 116.340], ["TopMetal2", 3.000, 56.340], ["TopMetal2", 3106.600, 56.340]]
sources.VSS = [["TopMetal2", 3.000, 1946.340], ["TopMetal2", 3106.600, 1946.340], ["TopMetal2", 3.000, 1886.340], ["TopMetal2", 3106.600, 1886.340], ["TopMetal2", 3.000, 1826.340], ["TopMetal2", 3106.600, 1826.340], ["TopMetal2", 3.000, 1766.340], ["TopMetal2", 3106.600, 1766.340], ["TopMetal2", 3.000, 1706.340], ["TopMetal2", 3106.600, 1706.340], ["TopMetal2", 3.000, 1646.340], ["TopMetal2", 3106.600, 1646.340], ["TopMetal2", 3.000, 1586.340], ["TopMetal2", 3106.600, 1586.340], ["TopMetal2", 3.000, 1526.340], ["TopMetal2", 3106.600, 1526.340], ["TopMetal2", 3.000, 1466.340], ["TopMetal2", 3106.600, 1466.340], ["TopMetal2", 3.000, 1406.340], ["TopMetal2", 3106.600, 1406.340], ["TopMetal2", 3.000, 1346.340], ["TopMetal2", 3106.600, 1346.340], ["TopMetal2", 3.000, 1286.340], ["TopMetal2", 3106.600, 1286.340], ["TopMetal2", 3.000, 1226.340], ["TopMetal2", 3106.600, 1226.340], ["TopMetal2", 3.000, 1166.340], ["TopMetal2", 3106.600, 1166.340], ["TopMetal2", 3.000, 1106.340], ["TopMetal2", 3106.600, 1106.340], ["TopMetal2", 3.000, 1046.340], ["TopMetal2", 3106.600, 1046.340], ["TopMetal2", 3.000, 986.340], ["TopMetal2", 3106.600, 986.340], ["TopMetal2", 3.000, 926.340], ["TopMetal2", 3106.600, 926.340], ["TopMetal2", 3.000, 866.340], ["TopMetal2", 3106.600, 866.340], ["TopMetal2", 3.000, 806.340], ["TopMetal2", 3106.600, 806.340], ["TopMetal2", 3.000, 746.340], ["TopMetal2", 3106.600, 746.340], ["TopMetal2", 3.000, 686.340], ["TopMetal2", 3106.600, 686.340], ["TopMetal2", 3.000, 626.340], ["TopMetal2", 3106.600, 626.340], ["TopMetal2", 3.000, 566.340], ["TopMetal2", 3106.600, 566.340], ["TopMetal2", 3.000, 506.340], ["TopMetal2", 3106.600, 506.340], ["TopMetal2", 3.000, 446.340], ["TopMetal2", 3106.600, 446.340], ["TopMetal2", 3.000, 386.340], ["TopMetal2", 3106.600, 386.340], ["TopMetal2", 3.000, 326.340], ["TopMetal2", 3106.600, 326.340], ["TopMetal2", 3.000, 266.340], ["TopMetal2", 3106.600, 266.340], ["TopMetal2", 3.000, 206.340], ["TopMetal2", 3106.600, 206.340], ["TopMetal2", 3.000, 146.340], ["TopMetal2", 3106.600, 146.340], ["TopMetal2", 3.000, 86.340], ["TopMetal2", 3106.600, 86.340], ["TopMetal2", 3.000, 26.340], ["TopMetal2", 3106.600, 26.340]]
