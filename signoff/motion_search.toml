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

# the bench's model keeps the kit's storage and adds a memory fault that only
# the run bist_fault switches on
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_256x32_fault.sv"]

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
reason = "held configuration, loaded by the core only after a synchronized change of the update flag, or after a core reset from a sample that is used once the synchronized flag has stayed unchanged for the four cycles after it, or at once after the twice-synchronized ring reset level has fallen"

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
# the window ends where the workload run goes on to its sustained bands, so
# that power is taken on the workload picture and its idle window alone
to_ns = "sustained_start_ns"
# the chip feeds every TopMetal2 strap at the west and east die edges. The
# points below are written from the routed grid by make power-sources-motion_search
sources.VDD = [["TopMetal2", 3.000, 2092.100], ["TopMetal2", 3361.000, 2092.100], ["TopMetal2", 3.000, 2032.100], ["TopMetal2", 3361.000, 2032.100], ["TopMetal2", 3.000, 1972.100], ["TopMetal2", 3361.000, 1972.100], ["TopMetal2", 3.000, 1912.100], ["TopMetal2", 3361.000, 1912.100], ["TopMetal2", 3.000, 1852.100], ["TopMetal2", 3361.000, 1852.100], ["TopMetal2", 3.000, 1792.100], ["TopMetal2", 3361.000, 1792.100], ["TopMetal2", 3.000, 1732.100], ["TopMetal2", 3361.000, 1732.100], ["TopMetal2", 3.000, 1672.100], ["TopMetal2", 3361.000, 1672.100], ["TopMetal2", 3.000, 1612.100], ["TopMetal2", 3361.000, 1612.100], ["TopMetal2", 3.000, 1552.100], ["TopMetal2", 3361.000, 1552.100], ["TopMetal2", 3.000, 1492.100], ["TopMetal2", 3361.000, 1492.100], ["TopMetal2", 3.000, 1432.100], ["TopMetal2", 3361.000, 1432.100], ["TopMetal2", 3.000, 1372.100], ["TopMetal2", 3361.000, 1372.100], ["TopMetal2", 3.000, 1312.100], ["TopMetal2", 3361.000, 1312.100], ["TopMetal2", 3.000, 1252.100], ["TopMetal2", 3361.000, 1252.100], ["TopMetal2", 3.000, 1192.100], ["TopMetal2", 3361.000, 1192.100], ["TopMetal2", 3.000, 1132.100], ["TopMetal2", 3361.000, 1132.100], ["TopMetal2", 3.000, 1072.100], ["TopMetal2", 3361.000, 1072.100], ["TopMetal2", 3.000, 1012.100], ["TopMetal2", 3361.000, 1012.100], ["TopMetal2", 3.000, 952.100], ["TopMetal2", 3361.000, 952.100], ["TopMetal2", 3.000, 892.100], ["TopMetal2", 3361.000, 892.100], ["TopMetal2", 3.000, 832.100], ["TopMetal2", 3361.000, 832.100], ["TopMetal2", 3.000, 772.100], ["TopMetal2", 3361.000, 772.100], ["TopMetal2", 3.000, 712.100], ["TopMetal2", 3361.000, 712.100], ["TopMetal2", 3.000, 652.100], ["TopMetal2", 3361.000, 652.100], ["TopMetal2", 3.000, 592.100], ["TopMetal2", 3361.000, 592.100], ["TopMetal2", 3.000, 532.100], ["TopMetal2", 3361.000, 532.100], ["TopMetal2", 3.000, 472.100], ["TopMetal2", 3361.000, 472.100], ["TopMetal2", 3.000, 412.100], ["TopMetal2", 3361.000, 412.100], ["TopMetal2", 3.000, 352.100], ["TopMetal2", 3361.000, 352.100], ["TopMetal2", 3.000, 292.100], ["TopMetal2", 3361.000, 292.100], ["TopMetal2", 3.000, 232.100], ["TopMetal2", 3361.000, 232.100], ["TopMetal2", 3.000, 172.100], ["TopMetal2", 3361.000, 172.100], ["TopMetal2", 3.000, 112.100], ["TopMetal2", 3361.000, 112.100], ["TopMetal2", 3.000, 52.100], ["TopMetal2", 3361.000, 52.100]]
sources.VSS = [["TopMetal2", 3.000, 2080.100], ["TopMetal2", 3361.000, 2080.100], ["TopMetal2", 3.000, 2020.100], ["TopMetal2", 3361.000, 2020.100], ["TopMetal2", 3.000, 1960.100], ["TopMetal2", 3361.000, 1960.100], ["TopMetal2", 3.000, 1900.100], ["TopMetal2", 3361.000, 1900.100], ["TopMetal2", 3.000, 1840.100], ["TopMetal2", 3361.000, 1840.100], ["TopMetal2", 3.000, 1780.100], ["TopMetal2", 3361.000, 1780.100], ["TopMetal2", 3.000, 1720.100], ["TopMetal2", 3361.000, 1720.100], ["TopMetal2", 3.000, 1660.100], ["TopMetal2", 3361.000, 1660.100], ["TopMetal2", 3.000, 1600.100], ["TopMetal2", 3361.000, 1600.100], ["TopMetal2", 3.000, 1540.100], ["TopMetal2", 3361.000, 1540.100], ["TopMetal2", 3.000, 1480.100], ["TopMetal2", 3361.000, 1480.100], ["TopMetal2", 3.000, 1420.100], ["TopMetal2", 3361.000, 1420.100], ["TopMetal2", 3.000, 1360.100], ["TopMetal2", 3361.000, 1360.100], ["TopMetal2", 3.000, 1300.100], ["TopMetal2", 3361.000, 1300.100], ["TopMetal2", 3.000, 1240.100], ["TopMetal2", 3361.000, 1240.100], ["TopMetal2", 3.000, 1180.100], ["TopMetal2", 3361.000, 1180.100], ["TopMetal2", 3.000, 1120.100], ["TopMetal2", 3361.000, 1120.100], ["TopMetal2", 3.000, 1060.100], ["TopMetal2", 3361.000, 1060.100], ["TopMetal2", 3.000, 1000.100], ["TopMetal2", 3361.000, 1000.100], ["TopMetal2", 3.000, 940.100], ["TopMetal2", 3361.000, 940.100], ["TopMetal2", 3.000, 880.100], ["TopMetal2", 3361.000, 880.100], ["TopMetal2", 3.000, 820.100], ["TopMetal2", 3361.000, 820.100], ["TopMetal2", 3.000, 760.100], ["TopMetal2", 3361.000, 760.100], ["TopMetal2", 3.000, 700.100], ["TopMetal2", 3361.000, 700.100], ["TopMetal2", 3.000, 640.100], ["TopMetal2", 3361.000, 640.100], ["TopMetal2", 3.000, 580.100], ["TopMetal2", 3361.000, 580.100], ["TopMetal2", 3.000, 520.100], ["TopMetal2", 3361.000, 520.100], ["TopMetal2", 3.000, 460.100], ["TopMetal2", 3361.000, 460.100], ["TopMetal2", 3.000, 400.100], ["TopMetal2", 3361.000, 400.100], ["TopMetal2", 3.000, 340.100], ["TopMetal2", 3361.000, 340.100], ["TopMetal2", 3.000, 280.100], ["TopMetal2", 3361.000, 280.100], ["TopMetal2", 3.000, 220.100], ["TopMetal2", 3361.000, 220.100], ["TopMetal2", 3.000, 160.100], ["TopMetal2", 3361.000, 160.100], ["TopMetal2", 3.000, 100.100], ["TopMetal2", 3361.000, 100.100], ["TopMetal2", 3.000, 40.100], ["TopMetal2", 3361.000, 40.100]]
