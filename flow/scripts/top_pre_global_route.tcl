source $::env(FLOW_SCRIPTS)/corner_rc.tcl

# the bus strips' long nets came out up to a third over their capacitance limit once extracted, so
# the electrical repair of this stage keeps margins. Placement and the tree keep none, since with
# them the tree came out a third deeper
set ::env(CAP_MARGIN) $::env(GLOBAL_ROUTE_CAP_MARGIN)
set ::env(SLEW_MARGIN) $::env(GLOBAL_ROUTE_SLEW_MARGIN)

# the top's database keeps the placed partition's abstract, which has no antenna values, so the
# routed partition's values are copied onto its pins: the gate area and the partition's own diode on
# each input, the partition's metal and its driver's diffusion on each output. Antenna repair after
# global route then sees every net across the partition edge as it is
set master [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set tech [[ord::get_db] getTech]
set lef [open $::env(PARTITION_VIEWS)/$::env(PARTITION_MASTER).lef]
set pin ""
set entries 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin [$master findMTerm $name]
    if {$pin eq "NULL"} {
      utl::error FLW 950 "partition pin $name of the routed view is missing from the placed one"
    }
    if {[$pin hasDefaultAntennaModel] || [llength [$pin getDiffArea]] > 0} {
      utl::error FLW 951 "partition pin $name already has antenna values"
    }
    continue
  }
  if {![regexp {^\s*(ANTENNA\w+)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;} $line -> key value layer_name]} {
    continue
  }
  if {$pin eq ""} {
    utl::error FLW 952 "antenna value outside a pin: $line"
  }
  set layer NULL
  if {$layer_name ne ""} {
    set layer [$tech findLayer $layer_name]
  }
  switch $key {
    ANTENNAMODEL {
      if {![$pin hasDefaultAntennaModel]} {
        $pin createDefaultAntennaModel
      }
    }
    ANTENNAPARTIALMETALAREA { $pin addPartialMetalAreaEntry $value $layer }
    ANTENNAPARTIALMETALSIDEAREA { $pin addPartialMetalSideAreaEntry $value $layer }
    ANTENNAPARTIALCUTAREA { $pin addPartialCutAreaEntry $value $layer }
    ANTENNADIFFAREA { $pin addDiffAreaEntry $value $layer }
    ANTENNAGATEAREA { [$pin getDefaultAntennaModel] addGateAreaEntry $value $layer }
    ANTENNAMAXAREACAR { [$pin getDefaultAntennaModel] addMaxAreaCAREntry $value $layer }
    ANTENNAMAXSIDEAREACAR { [$pin getDefaultAntennaModel] addMaxSideAreaCAREntry $value $layer }
    ANTENNAMAXCUTCAR { [$pin getDefaultAntennaModel] addMaxCutCAREntry $value $layer }
    default {
      utl::error FLW 953 "antenna value $key not understood"
    }
  }
  incr entries
}
close $lef
if {$entries == 0} {
  utl::error FLW 954 "the routed partition's view has no antenna values"
}
puts "partition antennas: $entries values from the routed view"

# hold margins by class for the repairs of this stage
source $::env(FLOW_SCRIPTS)/clock_procs.tcl
set_hold_classes
