# ============================================================================
# handoff_spef.tcl : parasitics of a routed level at each corner
# ============================================================================
# Settings come from the environment (HANDOFF_*). The rules are the updated
# kit's, widened to the slow and fast corners as the partition ECO widens
# them, and the widened copies go to HANDOFF_WORK.

foreach name {HANDOFF_DB HANDOFF_RULES HANDOFF_SPEF HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR handoff_spef: $name is not set"
    exit 1
  }
}
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Corner rules
# ----------------------------------------------------------------------------
# Coupling and fringe capacitance of every metal table scale with the
# corner, and resistance stays as written.
proc corner_rules {source factor path} {
  set channel [open $source r]
  set lines [split [read $channel] \n]
  close $channel
  set capacitance 0
  set output {}
  foreach line $lines {
    if {[regexp {^Metal\s+\d+\s+(\w+)} $line -> kind]} {
      set capacitance [expr {$kind ne "RESOVER"}]
    } elseif {$capacitance && [llength $line] == 4 && [string is double -strict [lindex $line 1]]} {
      lassign $line spacing coupling fringe resistance
      set line [join [list $spacing [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance] " "]
    }
    lappend output $line
  }
  set channel [open $path w]
  puts -nonewline $channel [join $output \n]
  close $channel
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
foreach corner {slow typ fast} factor {1.12 1.0 0.88} {
  set spef [string map [list % $corner] $::env(HANDOFF_SPEF)]
  set rules $::env(HANDOFF_RULES)
  if {$factor != 1.0} {
    set rules [file join $::env(HANDOFF_WORK) [file rootname [file tail $spef]].rules]
    corner_rules $::env(HANDOFF_RULES) $factor $rules
  }
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  puts "handoff_spef: $corner $spef"
}
