include = "signoff/search_partition.limits.toml"
design = "designs/search_partition.json"

[files]
synth = "build/search_partition/synth/netlist.v"
def = "build/search_partition/results/6_final.def"
gds = "build/search_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/search_partition/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/search_partition/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/search_partition/shift.sdc"]

# the partition keeps 60% of each period outside and 40% inside
[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the bench's model keeps the kit's storage and adds a memory fault that only
# the run bist_fault switches on
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_256x32_fault.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.capture_req"]
reason = "capture request into the core, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_port.capture_ack"]
reason = "capture acknowledge into the ring domain, three stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.snapshot"]
reason = "snapshot of the counters and memory test results, loaded by the ring node only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "core reset from the top, retimed by the local reset synchronizer and taken as a level by the ring node's core reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain passes to another clock branch; each is open while its launching clock is low and only shifts"

[power]
workload = "test=workload"
# the window ends where the workload run goes on to its sustained bands, so
# that power is taken on the workload picture and its idle window alone
to_ns = "sustained_start_ns"

[[allow]]
what = "unread_input"
names = ["ring_update"]
reason = "a partition's ring node holds no configuration, so it takes no action on an update; the port keeps every node's ring controls alike, as the top drives them to all nodes"
