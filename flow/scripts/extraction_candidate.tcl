# the layout that sign-off extracted, in the database state of the flow's final report: the
# platform's RC settings are applied after a Liberty file has set the units
read_liberty [lindex $::env(LIB_FILES) 0]
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
extract $::env(EXTRACTION_DIR)/flow.spef

# the RC settings leave a tenth of the kit's via resistance on the cut layers, which the
# extraction takes, so the technology LEF's values are put back
set lef [open $::env(TECH_LEF)]
set layer ""
set type ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set type ""
  } elseif {$layer ne "" && [regexp {^\s+TYPE\s+(\S+)} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    puts "via resistance $layer [[[ord::get_db_tech] findLayer $layer] getResistance] -> $ohms"
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef
extract $::env(EXTRACTION_DIR)/candidate.spef

# one extraction serves every corner, its capacitance scaled as sign-off scales it
set channel [open $::env(EXTRACTION_DIR)/candidate.spef]
set text [read $channel]
close $channel
foreach {corner scale} $::env(CANDIDATE_SCALES) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    puts stderr "no capacitance unit of 1 PF in the candidate extraction"
    exit 1
  }
  set channel [open $::env(EXTRACTION_DIR)/candidate_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
