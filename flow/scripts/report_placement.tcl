source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

proc um {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc capture {command} {
  utl::redirectStringBegin
  uplevel 1 $command
  return [utl::redirectStringEnd]
}

# cells and area
set cells 0
set flops 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
puts $report "cells $cells, of them $flops scan flops"
puts $report "cell area [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2, macros [format %.0f [expr {$macro_area / $dbu / $dbu}]] um2"
puts $report "core [um [$core dx]] x [um [$core dy]] um, utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%"

# timing at the slow corner
puts $report "\nworst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.2f [sta::total_negative_slack -max]] ns"
puts $report [capture {report_checks -path_delay max -group_path_count 20 -format end}]
puts $report [capture {report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3}]

# pixel channel between the two windows and its mouth
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend windows [$inst getBBox]
  }
}
if {[info exists ::env(REFERENCE_WINDOW)] && [llength $windows] == 2} {
  set boxes $windows
  if {[[lindex $windows 0] yMin] > [[lindex $windows 1] yMin]} {
    set boxes [lreverse $windows]
  }
  set keepout_y [expr {round($::env(MACRO_KEEPOUT_Y) * $dbu)}]
  set keepout_x [expr {round($::env(MACRO_KEEPOUT_X) * $dbu)}]
  set channel_x0 [[lindex $boxes 0] xMin]
  set channel_x1 [expr {[[lindex $boxes 0] xMax] + $keepout_x}]
  set channel_y0 [expr {[[lindex $boxes 0] yMax] + $keepout_y}]
  set channel_y1 [expr {[[lindex $boxes 1] yMin] - $keepout_y}]
  set bins 8
  set bin_width [expr {($channel_x1 - $channel_x0) / $bins}]
  set bin_area [lrepeat $bins 0.0]
  set channel_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $channel_x0 && $x < $channel_x1 && $y >= $channel_y0 && $y < $channel_y1} {
      set area [expr {[$master getWidth] * double([$master getHeight])}]
      set channel_area [expr {$channel_area + $area}]
      set bin [expr {min($bins - 1, ($x - $channel_x0) / $bin_width)}]
      lset bin_area $bin [expr {[lindex $bin_area $bin] + $area}]
    }
  }
  set region [expr {($channel_x1 - $channel_x0) * double($channel_y1 - $channel_y0)}]
  puts $report "\npixel channel [um [expr {$channel_x1 - $channel_x0}]] x [um [expr {$channel_y1 - $channel_y0}]] um, cell density [format %.1f [expr {100 * $channel_area / $region}]]%"
  puts $report "density from west to east, [um $bin_width] um bins: [lmap area $bin_area {format %.0f%% [expr {100 * $area / ($region / $bins)}]}]"

  # nets that cross the mouth, the windows' pins counting as inside, and the tracks there
  set pair_y0 [[lindex $boxes 0] yMin]
  set pair_y1 [[lindex $boxes 1] yMax]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set inside 0
    set outside 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$x < $channel_x1 && $y >= $pair_y0 && $y <= $pair_y1} {
        set inside 1
      } else {
        set outside 1
      }
    }
    if {$inside && $outside} {
      incr crossing
    }
  }
  set tracks [expr {2 * int(($channel_y1 - $channel_y0) / (0.42 * $dbu))}]
  puts $report "nets leaving the channel $crossing, horizontal tracks across the mouth on metal3 and metal5 $tracks"
}

# sram outputs to their capture flops
set far 0
set longest 0
set outputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach sink [[$iterm getNet] getITerms] {
      if {$sink eq $iterm} {
        continue
      }
      lassign [$sink getAvgXY] found_sink sink_x sink_y
      set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
      set longest [expr {max($longest, $distance)}]
      incr outputs
      if {$distance > 50} {
        incr far
      }
    }
  }
}
puts $report "\nsram outputs to their loads: $outputs, $far of them over 50 um, longest [format %.0f $longest] um"

# routability of the placed design
set verdict [capture {set routable [check_routability -allow_congestion -report_file $::env(REPORT).congestion]}]
puts $report "\nroutable without overflow: [expr {$routable ? "yes" : "no"}]\n$verdict"
close $report
