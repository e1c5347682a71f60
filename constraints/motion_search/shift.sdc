set scan_period 40.0

# one tester clock drives both clock ports during shift
create_clock -name scan_clk -period $scan_period [get_ports {core_clk ring_clk}]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift, with every reset taken from its pin and no macro enabled
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# the tester drives and samples every port, controls and streams alike
set outside [at_mean_arrival scan_clk]
set tester_budget [expr {0.45 * $scan_period}]
set inputs [get_ports {core_rst_n s_cur_tdata[*] s_cur_tvalid s_cur_tlast s_cur_tuser s_ref_tdata[*] s_ref_tvalid s_ref_tlast s_ref_tuser m_out_tready ring_rst_n ring_si ring_shift ring_capture ring_update scan_in[*] scan_en test_mode bist_en bist_start}]
set_input_delay {*}$outside -max $tester_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $tester_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
