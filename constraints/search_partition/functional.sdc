set core_period 7.14
set ring_period 50.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# buses to and from the top's retiming registers, with 60% of the period
# outside the partition
set outside [at_mean_arrival core_clk]
set core_budget [expr {0.6 * $core_period}]
set bus_inputs [get_ports {bc_data[*] bc_slot[*] bc_valid blk_data[*] blk_addr[*] blk_valid cmd_row[*] cmd_width[*] cmd_lambda[*] cmd_picture[*] cmd_valid out_credit}]
set bus_outputs [get_ports {sts_slot_release sts_buffer_release sts_cmd_taken sts_searching out_data[*] out_kind out_valid}]
set_input_delay {*}$outside -max $core_budget $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max $core_budget $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# test controls; all but bist_start come straight from the top's pins, whose
# 45% and the top's wiring fit in the same 60%
set test_inputs [get_ports {scan_in[*] scan_en test_mode bist_en bist_start}]
set test_outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_input_delay {*}$outside -max $core_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $core_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# register ring; ring_rst_n is released on a ring clock edge and timed here
set outside [at_mean_arrival ring_clk]
set ring_budget [expr {0.6 * $ring_period}]
set ring_inputs [get_ports {ring_rst_n ring_si ring_shift ring_capture ring_update}]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget [get_ports ring_so]
set_output_delay {*}$outside -min 0.0 [get_ports ring_so]

# crossings
# capture request, acknowledge and snapshot cross as toggles through
# synchronizers of two or more stages or as data held across them, so one core
# period from the launching edge keeps every bit settled ahead of the stages
# that qualify it
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# the clocks are asynchronous, so the bounds above replace hold between them
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# core_rst_n is taken as asynchronous, since the local reset synchronizer
# releases it again; it also clears the ring node's core reset synchronizer,
# which must be asserted before an acknowledge cleared by the same reset has
# crossed its three ring stages, and in test mode it reaches every flop
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
