# ============================================================================
# write_netlist.tcl : netlist of a laypnr database for equivalence
# ============================================================================
# Ports named in REMOVED_PORTS (bus names) are taken off before writing.

read_db $::env(ODB_FILE)

set block [ord::get_db_block]
foreach name $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name || [string first "$name\[" $port] == 0} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST_FILE)
