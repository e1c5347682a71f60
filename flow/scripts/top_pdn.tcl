# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$|^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel between the partition rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "search_partition"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box yMin] [$box yMax]]
  }
}
set row_bottoms [lsort -integer [dict keys $rows]]
set channel_bottom [lindex [dict get $rows [lindex $row_bottoms 0]] 0 1]
set channel_top [lindex $row_bottoms end]
set core_bottom [[$block getCoreArea] yMin]

# the chip feeds topmetal2 straps across the die, in pairs 12 um apart, one pair centred in the
# channel. The rows in the channel have no other topmetal2 above them, and with straps 30 um apart
# the grid generator added a narrowed strap there, 4.3 um from its neighbour (wide-metal spacing 5 um)
set strap_pitch 60.0
set pair_offset [expr {fmod(($channel_bottom + $channel_top) / 2.0 - $core_bottom, $strap_pitch * $dbu) / $dbu - 6.0}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 91.2 -offset 11.4
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 6.0 -pitch $strap_pitch -offset $pair_offset \
  -extend_to_boundary
# two cuts wide, since a via stack across the whole 4 um strap took eight Metal2 and Metal4 tracks at
# every row, and global route overflowed at the straps in the broadcast lane. The rows draw little
# current at the top
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# srams, turned so that their metal4 supply pins run along x, crossed by topmetal1 straps
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer TopMetal1 -width 4.0 -pitch 27.36 -offset 1.0
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_grid -layers {TopMetal1 TopMetal2}

# partitions, joined from the topmetal2 straps to their topmetal1 supply pins
define_pdn_grid -name partition_grid -macro -cells {search_partition} -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
