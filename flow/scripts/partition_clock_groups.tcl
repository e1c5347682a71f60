source $::env(FLOW_SCRIPTS)/clock_procs.tcl
set block [ord::get_db_block]

# lockstep pair and its capture flops, clocked from one net, so that both windows capture in the
# same cycle. The pins stay listed for the check after the tree
set memory_pins {}
set capture_pins {}
set nets {}
foreach pattern [list $::env(REFERENCE_WINDOW) $::env(BACKGROUND_WINDOW)] {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      foreach term $::env(MEMORY_CLOCK_PINS) {
        lappend memory_pins $name/$term
        lappend nets [[[$inst findITerm $term] getNet] getName]
      }
    } elseif {[string match $::env(CAPTURE_FLOPS) $name] && [$inst findITerm CLK] ne "NULL"} {
      lappend capture_pins $name/CLK
      lappend nets [[[$inst findITerm CLK] getNet] getName]
    }
  }
}

set nets [lsort -unique $nets]
if {[llength $nets] != 1} {
  utl::error FLW 940 "the window pair and its capture flops are clocked by [llength $nets] nets, not one"
}
detach_memory_clocks $::env(MEMORY_MASTERS) $::env(MEMORY_CLOCK_PINS)

insert_buffer -buffer_cell $::env(CLOCK_GROUP_BUFFER) -load_pins [get_pins $capture_pins] \
  -buffer_name window_pair_clock -net_name window_pair_clock
set ::window_pair_clock_pins $capture_pins
set ::window_pair_memory_pins $memory_pins
puts "clock groups: capture flops of the window pair on a branch of [llength $capture_pins] clock pins from [lindex $nets 0]"
