set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc pins {names patterns} {
  set found {}
  foreach pattern $patterns {
    foreach name [lsearch -all -inline -glob $names $pattern] {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# west edge, north to south: reference half of s_ref by its strip buffer, the controls, s_cur with
# byte k of the current and background halves side by side, as they are differenced, and the
# background half of s_ref by its strip buffer
set reference {}
set background {}
set current {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend reference "s_ref_tdata\[$bit\]"
  lappend background "s_ref_tdata\[[expr {64 + $bit}]\]"
  lappend current "s_cur_tdata\[$bit\]" "s_cur_tdata\[[expr {64 + $bit}]\]"
}
set controls [pins $names {s_ref_tvalid s_ref_tready s_ref_tlast s_ref_tuser s_cur_tvalid s_cur_tready s_cur_tlast s_cur_tuser}]
set west [concat $reference $controls $current $background]
set east [concat [pins $names {m_out_tdata*}] [pins $names {m_out_tvalid m_out_tready m_out_tlast m_out_tuser m_out_tid*}]]
set south [pins $names {core_clk core_rst_n ring_* scan_en test_mode bist_* scan_in* scan_out*}]
if {[llength $west] + [llength $east] + [llength $south] != [llength $names]} {
  utl::error FLW 911 "pin groups cover [expr {[llength $west] + [llength $east] + [llength $south]}] of [llength $names] ports"
}

# west and east, six metal3 tracks a pin
set pitch 2.52
set y [expr {$middle + $pitch * ([llength $west] - 1) / 2.0}]
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMin] / double($dbu)}] $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
set y [expr {$middle + $pitch * ([llength $east] - 1) / 2.0}]
foreach name $east {
  place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# south, between the columns
set start [expr {$::env(WEST_COLUMN)}]
set end [expr {[$die xMax] / double($dbu) - $::env(EAST_COLUMN)}]
set step [expr {floor(($end - $start) / [llength $south] / 0.48) * 0.48}]
set x [expr {ceil($start / 0.48) * 0.48}]
foreach name $south {
  place_pin -pin_name $name -layer Metal4 -location [list $x [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary
  set x [expr {$x + $step}]
}
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
