set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# partitions by their index
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "search_partition"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set partitions $index $inst
  }
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  utl::error FLW 940 "partitions found: [dict keys $partitions], expected 0 to 3"
}

# 2x2 cluster, bus pins facing its outside
set master [[dict get $partitions 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set west [snap $::env(WEST_COLUMN) 0.48]
set east [snap [expr {$::env(WEST_COLUMN) + $width + $::env(PARTITION_CHANNEL)}] 0.48]
set south [snap $::env(SOUTH_STRIP) 0.005]
set north [snap [expr {$::env(SOUTH_STRIP) + $height + $::env(PARTITION_CHANNEL)}] 0.005]
foreach {index x y orientation} [list 0 $west $north R0 1 $east $north R0 2 $west $south MX 3 $east $south MX] {
  place_macro -macro_name [[dict get $partitions $index] getName] -location [list $x $y] -orientation $orientation -exact
}

# channels carry wires only, so logic that serves both the northern and southern pairs is not drawn
# into them
set p0 [[dict get $partitions 0] getBBox]
set p1 [[dict get $partitions 1] getBBox]
set p2 [[dict get $partitions 2] getBBox]
create_blockage -region [list [expr {[$p0 xMax] / double($dbu)}] [expr {[$p2 yMin] / double($dbu)}] \
  [expr {[$p1 xMin] / double($dbu)}] [expr {[$p0 yMax] / double($dbu)}]]
create_blockage -region [list [expr {[$p0 xMin] / double($dbu)}] [expr {[$p2 yMax] / double($dbu)}] \
  [expr {[$p1 xMax] / double($dbu)}] [expr {[$p0 yMin] / double($dbu)}]]

# west column memories
set windows {}
set stagings {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64_c2_bm_bist {lappend windows [$inst getName]}
    RM_IHPSG13_1P_256x32_c2_bm_bist {lappend stagings [$inst getName]}
  }
}
set reference [lsearch -inline -glob $windows $::env(REFERENCE_BUFFER)]
set background [lsearch -inline -glob $windows $::env(BACKGROUND_BUFFER)]
set stagings [lsort -dictionary $stagings]
if {[llength $windows] != 2 || $reference eq "" || $background eq "" || [llength $stagings] != 2} {
  utl::error FLW 941 "expected two strip buffers and two block stagings"
}
set buffer_length [expr {[[[$block findInst $reference] getMaster] getWidth] / double($dbu)}]
set column_width [expr {[[[$block findInst $reference] getMaster] getHeight] / double($dbu)}]
set staging_length [expr {[[[$block findInst [lindex $stagings 0]] getMaster] getWidth] / double($dbu)}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set gap 40.0
# the four partitions' buses leave the strip buffers through this lane, north and south to the bus
# strips. At 70 um its vertical layers overflowed global route by up to four tracks a gcell beside
# the memories, and at 90 um by up to two beside the lower strip buffer and at the gap between the
# buffers once the 32-column cluster made the lane longer, while the ingress lane at the west edge
# kept spare tracks
set broadcast_lane 110.0
set buffer_x [snap [expr {$west - $broadcast_lane - $column_width}] 0.48]
set staging_x [snap [expr {$buffer_x - $::env(MACRO_KEEPOUT_X) - $column_width}] 0.48]
set upper [snap [expr {$middle + $gap / 2}] 0.005]

# the two columns of macros stand back to back, each with its pins on its outer side: the strip
# buffers face the broadcast lane by the cluster, the stagings the ingress lane at the west edge
place_macro -macro_name $reference -location [list $buffer_x $upper] -orientation R90 -exact
place_macro -macro_name $background -location [list $buffer_x [expr {$upper - $gap - $buffer_length}]] -orientation MYR90 -exact
place_macro -macro_name [lindex $stagings 0] -location [list $staging_x $upper] -orientation R270 -exact
place_macro -macro_name [lindex $stagings 1] -location [list $staging_x [expr {$upper - $gap - $staging_length}]] -orientation MXR90 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

