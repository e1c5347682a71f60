foreach name {TOP_NETLIST TOP_SPEF SDC INSTANCE CORNER TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "missing $name"
    exit 1
  }
}
set corner $::env(CORNER)
set flat [expr {$::env(MODEL) eq "flat"}]

# one corner a session, so that no arc takes another corner's delays
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$flat} {
  read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
if {$flat} {
  source [file join [file dirname [info script]] partition_parasitics.tcl]
  read_partition_parasitics [get_cells -filter "ref_name == $::env(PARTITION)"] $::env(PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# each port of one instance is measured where the top's own wiring meets it: an output at the first
# top pin that it reaches, an input at the top pin that drives it. Both models see the same top
# wiring and clock tree there, so a difference is the partition's model alone
set instance $::env(INSTANCE)
proc outside {pin} {
  expr {![string match "$::instance/*" $pin]}
}

set table [open $::env(TABLE) w]
puts $table "# model $::env(MODEL) corner $corner instance $instance"
foreach port [get_pins $instance/*] {
  set name [string range [get_full_name $port] [string length $instance/] end]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [string match *_clk $name]} {
    continue
  }
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -through $port -group_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set pins [lmap point $points {get_full_name [get_property $point pin]}]
    set inside [lsearch -all -glob $pins "$instance/*"]
    if {[llength $inside] == 0} {
      continue
    }
    if {$direction eq "output"} {
      set index [expr {[lindex $inside end] + 1}]
      if {$index >= [llength $points]} {
        continue
      }
      set value [get_property [lindex $points $index] arrival]
      set kind arrival
    } else {
      set index [expr {[lindex $inside 0] - 1}]
      if {$index < 0} {
        continue
      }
      set arrival [get_property [lindex $points $index] arrival]
      set slack [get_property $path slack]
      set value [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
      set kind required
    }
    puts $table [format "%s %s %s %s %.4f %s" $name $direction $delay $kind $value [lindex $pins $index]]
  }
}
close $table
exit 0
