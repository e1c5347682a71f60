set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set window [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]

# north edge over the control region
set west [expr {[$core xMin] / double($dbu) + [$window getWidth] / double($dbu) + $::env(MACRO_KEEPOUT_X)}]
set east [expr {[$die xMax] / double($dbu) - 10.0}]
set north [expr {[$die yMax] / double($dbu)}]

# port groups from the channel mouth eastwards
set groups {
  {bc_data* bc_slot* bc_valid}
  {blk_data* blk_addr* blk_valid}
  {cmd_row* cmd_width* cmd_lambda* cmd_picture* cmd_valid}
  {sts_*}
  {out_data* out_kind out_valid out_credit}
  {core_clk core_rst_n ring_* scan_en scan_in* scan_out* test_mode bist_*}
}
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set ordered {}
foreach group $groups {
  foreach pattern $group {
    foreach name [lsearch -all -inline -glob $names $pattern] {
      if {$name ni $ordered} {
        lappend ordered $name
      }
    }
  }
}
if {[llength $ordered] != [llength $names]} {
  utl::error FLW 910 "pin groups cover [llength $ordered] of [llength $names] ports"
}

# whole metal4 tracks of 0.48 um
set pitch [expr {floor(($east - $west) / [llength $ordered] / 0.48) * 0.48}]
set x [expr {ceil($west / 0.48) * 0.48}]
foreach name $ordered {
  place_pin -pin_name $name -layer Metal4 -location [list $x $north] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "pins: [llength $ordered] on the north edge from $west to $x um, pitch $pitch um"
