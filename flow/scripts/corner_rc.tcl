# the estimates of placement, the tree and global route take the platform's wire RC at every
# corner and a tenth of the kit's via resistance, so repairs saw the top's long nets up to 1 ns
# faster than its extraction did. Each corner gets the platform's values with capacitance scaled
# as sign-off scales it, and the technology LEF's via resistance (the RC commands take kohm)
set vias {}
set lef [open $::env(TECH_LEF)]
set layer ""
set type ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set type ""
  } elseif {$layer ne "" && [regexp {^\s+TYPE\s+(\S+)} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    dict set vias $layer $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef

set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $settings] "\n"]
close $settings
foreach corner $::env(CORNERS) {
  set scale $::env(SPEF_SCALE_$corner)
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> name r c]} {
      set_layer_rc -corner $corner -layer $name -resistance $r -capacitance [expr {$c * $scale}]
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
      set_wire_rc -corner $corner $kind -resistance $r -capacitance [expr {$c * $scale}]
    }
  }
  dict for {name ohms} $vias {
    if {[string match Via* $name] || [string match TopVia* $name]} {
      set_layer_rc -corner $corner -via $name -resistance [expr {$ohms / 1000.0}]
    }
  }
}
puts "corner rc: capacitance [join [lmap corner $::env(CORNERS) {format "%s x%s" $corner $::env(SPEF_SCALE_$corner)}] {, }], vias [join [lmap {name ohms} $vias {format "%s %s" $name $ohms}] {, }] ohm"
