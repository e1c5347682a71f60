set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the partition's views carry no antenna values, so the top can join a long wire to an input
# that reads as safe. A diode beside every input port protects the gate behind it. Its name has
# no brackets, which parasitics files would not map back to the instance
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set name port_diode_[string map {[ _ ] {}} [$bterm getName]]
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [$box xMin] [expr {[$box yMin] - 2 * $row_height}]
  $diode setPlacementStatus PLACED
  incr count
}
global_connect
detailed_placement
check_placement -verbose
puts "port diodes: $count"

# hold margins by class for the repairs of this stage
source $::env(FLOW_SCRIPTS)/clock_procs.tcl
set_hold_classes
