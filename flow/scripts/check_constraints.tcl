set sdc $::env(CONSTRAINTS_SDC)

# a constraint that matches nothing is only a warning when read, so the file is read again here
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|does nothing|is empty}]
if {[llength $unmatched] > 0} {
  puts [join $unmatched "\n"]
  utl::error FLW 902 "[llength $unmatched] constraints in $sdc match nothing"
}

# unconstrained endpoints, unclocked registers, loops and stray generated clocks stop the flow;
# inputs without a delay are only listed, since an asynchronous input is bounded by set_max_delay
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set gaps [utl::redirectStringEnd]
if {[string trim $gaps] ne ""} {
  puts $gaps
  utl::error FLW 903 "check_setup found unconstrained or unclocked paths"
}
utl::redirectStringBegin
check_setup -verbose -no_input_delay
puts [utl::redirectStringEnd]
puts "constraints: every object matched, every endpoint constrained"
