# a mode's constraints written out with every value resolved on the signed-off layout, so that the
# hand-off copy sources nothing
foreach name {NETLIST SPEF SDC OUTPUT} {
  if {![file readable $::env($name)] && $name ne "OUTPUT"} {
    puts stderr "missing $name: $::env($name)"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT)
