read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# the chip feeds every topmetal2 strap at both die edges, so each strap that spans the die gets a
# point at its west and its east end, half a strap width inside the edge
set lines {}
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        continue
      }
      set inset [expr {[$box getDY] / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend points [format {["TopMetal2", %.3f, %.3f]} [expr {[$die xMin] / double($dbu) + $inset}] $y]
      lappend points [format {["TopMetal2", %.3f, %.3f]} [expr {[$die xMax] / double($dbu) - $inset}] $y]
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 960 "no topmetal2 strap of $name spans the die"
  }
  puts "power sources: $name, [expr {[llength $points] / 2}] straps"
  dict set lines $name "sources.$name = \[[join $points {, }]\]"
}

# the two lines of the sign-off configuration are replaced in place
set file [open $::env(SIGNOFF_CONFIG)]
set text [read $file]
close $file
set written {}
set kept {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^sources\.(VDD|VSS) =} $line -> name]} {
    set line [dict get $lines $name]
    lappend written $name
  }
  lappend kept $line
}
if {[lsort $written] ne {VDD VSS}} {
  utl::error FLW 961 "$::env(SIGNOFF_CONFIG) has sources lines for '$written', expected VDD and VSS"
}
set file [open $::env(SIGNOFF_CONFIG) w]
puts $file [join $kept "\n"]
close $file
