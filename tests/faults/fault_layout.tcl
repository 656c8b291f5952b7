# ============================================================================
# fault_layout.tcl : copied layouts opened and saved by the faults
# ============================================================================

source [file join [file dirname [info script]] .. .. scripts layout_checks.tcl]

proc open_def {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}

proc save_def {} {
  write_def $::env(CHECK_DEF)
}

proc open_db {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
}

proc save_db {} {
  write_db $::env(CHECK_DB)
}

proc database_units {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# First instance whose master matches a pattern, and whose name matches another
proc instance_of {master_pattern {name_pattern *}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance of $master_pattern named $name_pattern"
}

proc move_by {inst dx dy} {
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [database_units $dx]}] [expr {$y + [database_units $dy]}]
}

# A pin's shape moved to (x, y) in microns, on its own layer or another
proc move_pin {name x y {layer_name ""}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  if {$layer_name ne ""} {
    set layer [[$block getTech] findLayer $layer_name]
  }
  set width  [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  set x0 [database_units $x]
  set y0 [database_units $y]
  odb::dbBox_create $bpin $layer $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  $bpin setPlacementStatus PLACED
}
