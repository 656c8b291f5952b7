# ============================================================================
# top_partition_diodes.tcl : antenna diodes at the partition boundaries
# ============================================================================
# The router judges a net across a partition edge by the abstract alone,
# which understates the gates inside and the drivers outside, so the GDS can
# break the antenna rule where the check passes. Each partition input gets
# a diode beside its pin, and each gate that a partition output drives gets
# one beside it. The diodes are kept from later repairs.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDefUnits]

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_diode {master net x y} {
  set name "partition_diode_[incr ::partition_diode_count]"
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $name
}

proc signal_pin {iterm direction} {
  expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction}
}

set ::partition_diode_count 0
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_partition"} continue
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue

    # Inputs: beside the pin, on the outer side of the pin edge
    if {[signal_pin $iterm INPUT]} {
      lassign [centre_of [$iterm getBBox]] x y
      set x [expr {$x < $middle_x ? $x - 10 * $dbu : $x + 8 * $dbu}]
      lappend diodes [add_diode $diode_master $net $x $y]
      continue
    }
    if {![signal_pin $iterm OUTPUT]} continue

    # Outputs: beside every gate of the top on the net
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock] || ![signal_pin $load INPUT]} continue
      lassign [$cell getLocation] x y
      lappend diodes [add_diode $diode_master $net $x $y]
    }
  }
}

global_connect
detailed_placement
check_placement -verbose
set_dont_touch [get_cells $diodes]
puts "Partition diodes: [llength $diodes]"
