# hold repaired on ideal clocks before the tree was built strung delay cells in front of every
# memory input, which needs up to 0.9 ns of hold, before the memories' clocks are placed ahead of
# the registers. Those in front of the memories are taken out again, and repaired after the tree
set block [ord::get_db_block]

# a hold cell serves a memory when every path through it and the hold cells behind it ends there
proc ends_on_memories {inst} {
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    if {[string match hold* [$load getName]]} {
      if {![ends_on_memories $load]} {
        return 0
      }
    } elseif {![string match $::env(MEMORY_MASTERS) [[$load getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set chains {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [ends_on_memories $inst]} {
    lappend chains $inst
  }
}
set removed 0
foreach inst $chains {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0 ||
      [$input isDoNotTouch] || [$output isDoNotTouch]} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "placement: $removed hold cells of ideal clocks taken out in front of the memories"

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/check_legal.tcl
