# partition outline, lengths in um
export PARTITION_UTILIZATION = 0.52
export SCAN_FLOP_MASTER = sg13g2_sdfrbpq_1
export PARTITION_MARGIN_X = 4.80
export PARTITION_MARGIN_Y = 3.78

# top regions around the 2x2 cluster
export TOP_ASPECT = 1.6
export WEST_COLUMN = 400
export EAST_COLUMN = 150
export BUS_STRIP = 110
# the south strip also carries the wires of the test, clock and reset pins on the south edge, and
# its global route overflowed at its busiest point, below the channel between the southern partitions
export SOUTH_STRIP = 125
export PARTITION_CHANNEL = 30
export CHANNEL_LIMIT = 40
export TOP_MARGIN = 10

# the specification's hold uncertainty, and the ports that no hold margin by class follows:
# clocks, resets and the test controls, which case analysis holds in the functional mode
export CLOCK_HOLD_UNCERTAINTY = 0.05
export HOLD_CLASS_EXCLUDED_PORTS = core_rst_n ring_rst_n scan_en test_mode bist_en

# macro keep-outs, along and across the rows
export MACRO_KEEPOUT_X = 10
export MACRO_KEEPOUT_Y = 5
