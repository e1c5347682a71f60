source $::env(FLOW_SCRIPTS)/corner_rc.tcl

# the bus strips' long nets came out up to a third over their capacitance limit once extracted, so
# the electrical repair of this stage keeps margins. Placement and the tree keep none, since with
# them the tree came out a third deeper
set ::env(CAP_MARGIN) $::env(GLOBAL_ROUTE_CAP_MARGIN)
set ::env(SLEW_MARGIN) $::env(GLOBAL_ROUTE_SLEW_MARGIN)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# a kept net takes its diode and stays kept
proc add_diode {block master name net x y} {
  set diode [odb::dbInst_create $block $master $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# the partition's views carry no antenna values that the top's checks trust, so a long top wire can
# end on an input that reads as safe, or a partition output can charge a long wire into a top gate.
# A diode goes beside every partition input pin, just outside the partition edge that the pin is
# on, and beside every top gate that a partition output drives
set inputs 0
set loads 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "search_partition"} {
    continue
  }
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      set x [$box xMin]
      set y [$box yMin]
      if {[$box yMax] >= [$outline yMax]} {
        set y [expr {[$outline yMax] + $row_height}]
      } elseif {[$box yMin] <= [$outline yMin]} {
        set y [expr {[$outline yMin] - 2 * $row_height}]
      } elseif {[$box xMin] <= [$outline xMin]} {
        set x [expr {[$outline xMin] - 2 * $row_height}]
      } else {
        set x [expr {[$outline xMax] + $row_height}]
      }
      add_diode $block $master partition_input_diode_$inputs $net $x $y
      incr inputs
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$inst getMaster] getType] eq "CORE"} {
          set location [$inst getLocation]
          add_diode $block $master partition_load_diode_$loads $net [lindex $location 0] [lindex $location 1]
          incr loads
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "partition diodes: $inputs beside partition inputs, $loads beside the gates that partitions drive"
