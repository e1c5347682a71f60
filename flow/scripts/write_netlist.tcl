read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST)

# a copy without the ports that scan stitching gave a driver, where the RTL ties them
set block [ord::get_db_block]
foreach pattern $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(NETLIST_COPY)
