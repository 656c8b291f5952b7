# ============================================================================
# metal_reference.tcl : database of the revision's reference netlist
# ============================================================================
# The comparison with the base layout reads both netlists from databases,
# as the flow's stage equivalence does.

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(METAL_NETLIST)
link_design [expr {[info exists ::env(METAL_DESIGN)] ? $::env(METAL_DESIGN) : "dfe_partition"}]
write_db $::env(METAL_DB)
