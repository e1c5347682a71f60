set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "[llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

set reference [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist $::env(REFERENCE_WINDOW)]
set background [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist $::env(BACKGROUND_WINDOW)]
set store [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist $::env(CURRENT_STORE)]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
set window_height [expr {[[$reference getMaster] getHeight] / double($dbu)}]
set store_width [expr {[[$store getMaster] getWidth] / double($dbu)}]

# lockstep pair, pin rows facing across the pixel channel
place_macro -macro_name [$reference getName] -location [list $west [expr {$north - $window_height}]] -orientation R0 -exact
place_macro -macro_name [$background getName] -location [list $west $south] -orientation MX -exact

# current difference, south-east corner, pins facing north
place_macro -macro_name [$store getName] -location [list [expr {$east - $store_width}] $south] -orientation MX -exact

foreach macro [list $reference $background $store] {
  $macro setPlacementStatus FIRM
}
