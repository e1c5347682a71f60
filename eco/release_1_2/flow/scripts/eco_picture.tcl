read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# only the ECO's new cells and the memories are kept in this session, so that the picture shows
# where the new cells stand in the partition
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set keep 0
  foreach pattern $::env(NEW_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {!$keep} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
