set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# the standard cells first, since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use $::env(SYNTH_DONT_USE) $lib
}

set_thread_count $::env(SYNTH_THREADS)

# registers pair by name with the RTL until the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the count by unit keeps every module, its logic still optimised across the borders
if {[info exists ::env(SYNTH_BY_UNIT)]} {
  set_keep_hierarchy -all -across
}

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
if {[info exists ::env(SYNTH_BY_UNIT)]} {
  report_cell_usage > $out/units.txt
}
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/netlist.v
