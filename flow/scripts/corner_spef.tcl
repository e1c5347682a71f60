# one extraction at nominal capacitance, written again for each corner with its capacitance scaled
# as sign-off scales it: SPEF [CORNER SCALE ...] -> SPEF_corner
proc write_corner_spefs {spef scales} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} $scales {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $spef"
    }
    set channel [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
}
