# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================
# Runs after the floorplan and before the power grid. Every scan enable is
# tied to the scan_en port; the scan data inputs stay open until the chains
# are stitched after global placement.

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twin has two more pins, so each flop is rebuilt under its own
# name with its connections carried over.
proc swap_to_scan {inst scan_master scan_enable} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} continue
  swap_to_scan $inst [$db findMaster [dict get $scan_twins $master]] $scan_enable
  incr swapped
}

# A flop that is left plain would be missing from every chain.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}
puts "Scan flops: $swapped flip-flops swapped, enable on [$scan_enable getName]"

# Functional timing in the flow keeps the scan enable free, so that the shift
# paths between neighbouring flops get their hold repair with the rest.
unset_case_analysis [get_ports scan_en]
