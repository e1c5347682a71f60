include = "signoff/motion_search.limits.toml"
design = "designs/motion_search.json"

# an early run before the partition has views points this at a folder
# without them (-D partition_build=...)
[vars]
partition_build = "build/search_partition"

# the routed database and GDS keep these names until the flow's routing
# stage fixes its own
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
lef = "$partition_build/abstract/search_partition.lef"
gds = "$partition_build/results/6_final.gds"
lib = { slow = "$partition_build/abstract/search_partition_slow.lib", typical = "$partition_build/abstract/search_partition_typ.lib", fast = "$partition_build/abstract/search_partition_fast.lib" }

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chain segments are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain passes to another clock branch or into a partition; each is open while its launching clock is low and only shifts"

[power]
workload = "test=workload"
# the chip feeds every TopMetal2 strap at the west and east die edges; the
# points, ["TopMetal2", x, y], are taken from the top's floorplan
sources.VDD = []
sources.VSS = []
