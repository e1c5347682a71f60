set block [ord::get_db_block]

# lockstep pair and its capture flops on a branch of their own, so that both windows and the
# flops that take their words are clocked from one point and capture in the same cycle. The pins
# stay listed for the check after the tree
set pins {}
set nets {}
foreach pattern [list $::env(REFERENCE_WINDOW) $::env(BACKGROUND_WINDOW)] {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set terms {A_CLK A_BIST_CLK}
    } elseif {[string match $::env(CAPTURE_FLOPS) $name] && [$inst findITerm CLK] ne "NULL"} {
      set terms {CLK}
    } else {
      continue
    }
    foreach term $terms {
      lappend pins $name/$term
      lappend nets [[[$inst findITerm $term] getNet] getName]
    }
  }
}

set nets [lsort -unique $nets]
if {[llength $nets] != 1} {
  utl::error FLW 940 "the window pair and its capture flops are clocked by [llength $nets] nets, not one"
}
insert_buffer -buffer_cell $::env(CLOCK_GROUP_BUFFER) -load_pins [get_pins $pins] \
  -buffer_name window_pair_clock -net_name window_pair_clock
set ::window_pair_clock_pins $pins
puts "clock groups: window pair branch with [llength $pins] clock pins from [lindex $nets 0]"
