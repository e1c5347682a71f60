# the wire capacitance of each boundary net of one partition instance, as the flat sessions read
# both levels' extractions, one corner a session. scripts/flat_parasitics.py judges it against the
# sum of the two extractions' own totals
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF INSTANCE TABLE PARASITICS_SCRIPT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "missing $name"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
source $::env(PARASITICS_SCRIPT)
read_partition_parasitics [get_cells -filter "ref_name == $::env(PARTITION)"] $::env(PARTITION_SPEF)

set instance [get_cells $::env(INSTANCE)]
if {[llength $instance] != 1} {
  puts stderr "missing instance $::env(INSTANCE)"
  exit 1
}
set table [open $::env(TABLE) w]
puts $table "# port wire_capacitance_pF, flat, instance $::env(INSTANCE)"
foreach pin [get_pins $::env(INSTANCE)/*] {
  set port [string range [get_full_name $pin] [string length $::env(INSTANCE)/] end]
  set net [get_nets -quiet $::env(INSTANCE)/$port]
  if {[llength $net] != 1} {
    puts $table "$port none"
    continue
  }
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set report [sta::redirect_string_end]
  set number {[0-9]+\.?[0-9]*(?:e-?[0-9]+)?}
  if {![regexp "Wire capacitance: *($number)(?:-($number))?" $report -> low high]} {
    puts stderr "no wire capacitance for $port"
    exit 1
  }
  # a range min-max reads as its larger end
  puts $table "$port [expr {$high eq {} ? $low : $high}]"
}
close $table
exit 0
