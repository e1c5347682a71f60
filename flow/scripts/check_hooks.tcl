source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set missed {}

proc expect_failure {name script {expected ""}} {
  if {[catch {uplevel 1 $script} message] && [string match *$expected* $message]} {
    puts "caught $name: $message"
  } else {
    upvar 1 missed missed
    lappend missed $name
  }
}

# a constraint that matches nothing
set ::env(CONSTRAINTS_SDC) $::env(UNMATCHED_SDC)
expect_failure "unmatched constraint" {source $::env(FLOW_SCRIPTS)/check_constraints.tcl}

# an output without its delay
set ::env(CONSTRAINTS_SDC) $::env(CLOCKS_SDC)
set output [lindex [all_outputs] 0]
unset_output_delay -clock [lindex [all_clocks] 0] $output
expect_failure "unconstrained endpoint" {source $::env(FLOW_SCRIPTS)/check_constraints.tcl}

# two macros on top of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
set home [$second getLocation]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
expect_failure "illegal macro" {source $::env(FLOW_SCRIPTS)/check_macros.tcl}
$second setLocation {*}$home

# a supply pin left open
foreach iterm [$first getITerms] {
  if {[$iterm getSigType] eq "POWER"} {
    set opened $iterm
    set supply [$iterm getNet]
    $iterm disconnect
    break
  }
}
clear_global_connect
expect_failure "open supply" {source $::env(FLOW_SCRIPTS)/check_supplies.tcl}
$opened connect $supply

# a narrow strap beside the others, last, since it stays
set strap NULL
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    foreach box [[lindex [$net getSWires] 0] getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [$box getDX] > [$box getDY]} {
        set swire [$box getSWire]
        set strap [odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMax] + 10000}] \
          [$box xMax] [expr {[$box yMax] + 11000}] STRIPE]
        break
      }
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        set swire [$box getSWire]
        set strap [odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMax] + 10000}] [$box yMin] \
          [expr {[$box xMax] + 11000}] [$box yMax] STRIPE]
        break
      }
    }
    break
  }
}
expect_failure "narrow strap" {
  source $::env(FLOW_SCRIPTS)/check_supplies.tcl
} FLW-0931

if {[llength $missed] > 0} {
  puts "flow checks that let a fault pass: [join $missed {, }]"
  exit 1
}
puts "every flow check stopped its fault"
