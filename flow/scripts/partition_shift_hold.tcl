# the flow's constraints take the two clocks as asynchronous, but scan shift drives both ports from
# one tester clock, so hold and removal between the domains are repaired under the shift mode too.
# Port budgets count from the mean arrival of the tree, so each mode has its scenes before its
# constraints are read
set ::clock_tree_built 1
set_mode flow
read_sdc $::env(CONSTRAINTS_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC)
set_mode flow

repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN)
foreach scene {shift_slow shift_fast} {
  puts [format "shift hold: %s worst hold %.3f ns" $scene [worst_slack -min -scene $scene]]
}
