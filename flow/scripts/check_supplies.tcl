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

# straps of one layer share one width. The grid generator narrows a strap that it adds to feed rails
# cut off by blocks, and such a strap can stand within wide-metal spacing of its neighbour
set widths {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {min([$box getDX], [$box getDY])}]
      dict lappend widths $layer "$width [$net getName] [$box xMin] [$box yMin]"
    }
  }
}
dict for {layer straps} $widths {
  set sizes [lsort -unique -integer [lmap strap $straps {lindex $strap 0}]]
  if {[llength $sizes] > 1} {
    set common [lindex [lsort -integer [lmap strap $straps {lindex $strap 0}]] end]
    foreach strap $straps {
      if {[lindex $strap 0] != $common} {
        puts "odd strap on $layer: $strap"
      }
    }
    utl::error FLW 931 "straps of [llength $sizes] widths on $layer ($sizes dbu)"
  }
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
