# the routed database extracted, scaled to each corner as sign-off scales it, and read back
proc extract_routed {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  write_corner_spefs $::env(RESULTS_DIR)/$stem.spef $::env(SPEF_SCALES)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# every net of a new, resized or moved cell is routed again, then fill and supplies are restored
proc route_changed {before drc_report} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# repair_timing mends hold checks only, so every reset pin whose removal slack lies under the
# margin gets a delay cell in front of it
proc delay_reset_pins {margin prefix} {
  set removal {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "RESET_B"} {
      dict lappend removal [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set step 0
  dict for {net pins} $removal {
    insert_buffer -load_pins [lsort -unique $pins] -buffer_cell $::env(SHIFT_REMOVAL_CELL) \
      -buffer_name ${prefix}_$step -net_name ${prefix}_$step
    puts "shift removal: [llength [lsort -unique $pins]] reset pins on $net behind a delay cell"
    incr step
  }
}
