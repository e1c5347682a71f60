set block [ord::get_db_block]
global_connect

# supply pins on their nets
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  puts [join [lrange $open 0 19] "\n"]
  utl::error FLW 930 "[llength $open] supply pins are on no net"
}

# cells reach the rails only once they stand on their rows, so before detailed placement the
# grid is checked alone
set stage_options [expr {[info exists ::cells_on_rows] ? {} : {-floorplanning}}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] {*}$stage_options
  }
}
puts "supplies: every supply pin connected, grid checked"
