# ============================================================================
# handoff_netlist.tcl : routed netlist with its antenna diodes
# ============================================================================
# Settings come from the environment (HANDOFF_*). The flow's own netlist
# leaves out every physical-only cell, the antenna diodes too, although
# the extracted parasitics name their pins. This one keeps every cell that
# has a signal pin and leaves out the fill and decap cells.

foreach name {HANDOFF_DB HANDOFF_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR handoff_netlist: $name is not set"
    exit 1
  }
}
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Cells without a signal pin
# ----------------------------------------------------------------------------
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend removed [$master getName]
    }
  }
}

set kept 0
set diodes 0
set left_out 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master getName] in $removed} {
    incr left_out
    continue
  }
  incr kept
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}

write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST)
puts "handoff_netlist: $kept instances with $diodes antenna diodes, $left_out fill and decap cells left out"
