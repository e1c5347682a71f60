source $::env(FLOW_SCRIPTS)/pin_registers.tcl

# the strip buffers' address, clock and enable pins sit together midway along their lane side,
# where every bus and test net to the memory turns in, and global route overflowed there. Beyond
# the registers fixed at the pins, cells are thinned so that the pins keep their escape tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set escape_depth 45.0
set escape_margin 30.0
foreach pattern [list $::env(REFERENCE_BUFFER) $::env(BACKGROUND_BUFFER)] {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getType] eq "BLOCK" && [string match $pattern [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    utl::error FLW 942 "no memory matches $pattern"
  }
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {![string match {A_*ADDR*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$low eq "" || [$box yMin] < $low} {
      set low [$box yMin]
    }
    if {$high eq "" || [$box yMax] > $high} {
      set high [$box yMax]
    }
  }
  set low [expr {$low - $escape_margin * $dbu}]
  set high [expr {$high + $escape_margin * $dbu}]

  # the edge of the fixed registers beside those pins
  set edge [[$inst getBBox] xMax]
  foreach cell [$block getInsts] {
    set box [$cell getBBox]
    if {[$cell isFixed] && [[$cell getMaster] getType] eq "CORE" && [$box yMax] > $low && [$box yMin] < $high
        && [$box xMin] >= [[$inst getBBox] xMax] && [$box xMin] < [[$inst getBBox] xMax] + 40 * $dbu} {
      set edge [expr {max($edge, [$box xMax])}]
    }
  }
  set edge [expr {$edge / double($dbu) + 1.0}]
  create_blockage -region [list $edge [expr {$low / double($dbu)}] [expr {$edge + $escape_depth}] \
    [expr {$high / double($dbu)}]] -max_density 30
  puts "escape: [$inst getName], cells thinned from x $edge um over [format %.1f [expr {($high - $low) / double($dbu)}]] um"
}
