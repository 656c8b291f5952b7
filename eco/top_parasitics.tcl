# ============================================================================
# top_parasitics.tcl : corner parasitics of a routed layout
# ============================================================================
# Settings come from the environment (PARASITICS_*). A database is read
# from PARASITICS_DB (.odb), a DEF with the LEF files of PARASITICS_LEFS.

foreach name {PARASITICS_DB PARASITICS_RULES PARASITICS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR top_parasitics: $name is not set"
    exit 1
  }
}
set out $::env(PARASITICS_OUT)
file mkdir [file dirname $out]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if {[file extension $::env(PARASITICS_DB)] eq ".odb"} {
  read_db $::env(PARASITICS_DB)
} else {
  foreach lef $::env(PARASITICS_LEFS) {
    read_lef $lef
  }
  read_def $::env(PARASITICS_DB)
}

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------
# The flow's databases hold the platform RC script's via resistance, a tenth
# of the LEF's. With PARASITICS_TECH_LEF each cut layer takes the LEF's value
# again, as sign-off's extraction does.
if {[info exists ::env(PARASITICS_TECH_LEF)] && $::env(PARASITICS_TECH_LEF) ne ""} {
  set channel [open $::env(PARASITICS_TECH_LEF) r]
  set layer ""
  set cuts 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
        $tech_layer setResistance $ohms
        incr cuts
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $channel
  if {$cuts == 0} {
    puts "ERROR top_parasitics: no cut layer resistance in $::env(PARASITICS_TECH_LEF)"
    exit 1
  }
  puts "parasitics: resistance of $cuts cut layers from [file tail $::env(PARASITICS_TECH_LEF)]"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PARASITICS_RULES)
write_spef ${out}_typ.spef

# The slow and fast corners take every capacitance 1.12 and 0.88 times the
# typical one, as the partition ECO widens its rules. Scaling the unit line
# leaves every value as extracted.
set channel [open ${out}_typ.spef r]
set text [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  puts "ERROR top_parasitics: no capacitance unit of 1 PF in ${out}_typ.spef"
  exit 1
}
foreach corner {slow fast} factor {1.12 0.88} {
  set channel [open ${out}_$corner.spef w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
  close $channel
}

set nets [llength [[ord::get_db_block] getNets]]
puts "parasitics: $nets nets extracted with [file tail $::env(PARASITICS_RULES)] to ${out}_{slow,typ,fast}.spef"
