# the platform's RC settings leave a tenth of the kit's resistance on the cut layers, which the
# extraction takes, so the technology LEF's values are put back ahead of it
set lef [open $::env(TECH_LEF)]
set layer ""
set type ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set type ""
  } elseif {$layer ne "" && [regexp {^\s+TYPE\s+(\S+)} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef
puts "via resistance: [join [lmap name {Via1 Via4 TopVia1 TopVia2} {format "%s %.2f" $name [[[ord::get_db_tech] findLayer $name] getResistance]}] {, }] ohm"
