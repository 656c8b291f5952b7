# ============================================================================
# metal_finish.tcl : database and netlist of the revised partition
# ============================================================================
# Settings come from the environment (METAL_*). The spliced DEF is read with
# the updated kit's LEF files, its antennas are checked, and the database
# and the netlist without physical-only cells are written for the views.

foreach name {METAL_DEF METAL_LEFS METAL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR metal_finish: $name is not set"
    exit 1
  }
}
set out $::env(METAL_OUT)

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# Rerouted nets can break an antenna rule that the base met. A diode would
# be a new cell, so a violation stops the revision.
set violations [check_antennas -report_file $out/antenna.rpt]
if {$violations > 0} {
  puts "FAIL  antennas $violations nets break an antenna rule, see $out/antenna.rpt"
  exit 1
}
puts "PASS  antennas no net breaks an antenna rule"

# Fill, taps and other cells without signal pins stay out of the netlist,
# as in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}

write_db $out/6_final.odb
write_verilog -remove_cells $physical $out/6_final.v
