source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

# shift runs both trees from one tester clock, so paths between the domains and from the reset
# pins, which the functional constraints cut for hold, are held and removed there. They get their
# own hold repair against the shift constraints, with the clock trees built
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
estimate_parasitics -placement
report_worst_slack -min
set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_timing -setup -setup_margin $::env(SHIFT_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -match_cell_footprint -verbose

# the reset synchronizer's pins, which core_rst_n reaches straight from its port buffer, missed
# removal in shift by up to 0.04 ns once routed
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
delay_reset_pins $::env(SHIFT_REMOVAL_MARGIN) shift_removal

# the functional constraints bound scan_in into ring flops by less than its input delay, so later
# setup repair would size up the cells that hold these paths in shift. The new cells on the buffer
# chains behind the scan inputs are kept from it
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[$inst getName] ni $before} {
        $inst setDoNotTouch 1
        incr kept
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "shift hold: $kept cells behind the scan inputs kept from later repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_cts.odb
