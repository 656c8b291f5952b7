# ============================================================================
# partition_floorplan.tcl : partition floorplan, pin, layer and scan check
# ============================================================================
# Reads CHECK_DEF with the LEF files of the flow (TECH_LEF, SC_LEF,
# ADDITIONAL_LEFS) and the flow settings in CHECK_CONFIG.

source [file join [file dirname [info script]] layout_checks.tcl]

require_env {CHECK_DEF CHECK_CONFIG TECH_LEF SC_LEF ADDITIONAL_LEFS}
read_layout [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] $::env(CHECK_DEF)

set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set tolerance 0.01

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells without fill, decap and tap cells, over the core less the
# macro footprints. The figure must leave room for the kit-update ECO, so it
# fails above the target.
set target 52.0
set cell_area 0.0
set macro_area 0.0
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [box_microns [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + max(0.0, min($x1, $core_x1) - max($x0, $core_x0)) \
                                      * max(0.0, min($y1, $core_y1) - max($y0, $core_y0))}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {decap|fill|tap} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
result utilization [expr {$utilization <= $target}] \
  [format "%.1f%% (target %.0f%%): %.0f um2 of cells over %.0f um2 of core less macros" \
    $utilization $target $cell_area $free_area]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin lies on the west edge, in the southern 40% of it.
set pin_limit [expr {$die_y0 + 0.4 * ($die_y1 - $die_y0)}]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  incr signal_pins
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced $bterm
    continue
  }
  lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
  if {abs($x0 - $die_x0) > $tolerance || $y1 > $pin_limit + $tolerance} {
    lappend misplaced $bterm
  }
}
result pins [expr {$signal_pins > 0 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $signal_pins pins off the west edge below y = [format %.2f $pin_limit] um: [names $misplaced]" \
                              : "$signal_pins pins on the west edge below y = [format %.2f $pin_limit] um"}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Side of a macro that its signal pins face
proc pin_side {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
    set sum [expr {$sum + ($py0 + $py1) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  expr {$sum / $count < ($y0 + $y1) / 2.0 ? "south" : "north"}
}

set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match RM_IHPSG13_1P_512x32* [$master getName]] && [regexp {g_bank\\?\[(\d)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } elseif {[string match RM_IHPSG13_1P_512x64* [$master getName]]} {
    lappend tables $inst
  }
}
set found [expr {[dict size $banks] == 4 && [lsort [dict keys $banks]] eq {0 1 2 3} && [llength $tables] == 1}]
result macros $found "[dict size $banks] calibration banks and [llength $tables] channel table found"

if {$found} {
  # A row lies against the east side of the core, within one site row.
  set row_height 3.78
  set table [lindex $tables 0]
  lassign [box_microns [$table getBBox]] tx0 ty0 tx1 ty1
  set table_side [pin_side $table]
  result channel_table [expr {abs($ty0 - $core_y0) <= $row_height && abs($tx1 - $core_x1) <= $row_height && $table_side eq "north"}] \
    [format "%s at (%.2f, %.2f), pins facing %s (south-east corner, pins north)" [$table getOrient] $tx0 $ty0 $table_side]

  foreach bank {0 1 2 3} {
    set inst [dict get $banks $bank]
    set bank_box($bank) [box_microns [$inst getBBox]]
    set facing_side($bank) [pin_side $inst]
  }
  set north_y0 [expr {min([lindex $bank_box(0) 1], [lindex $bank_box(1) 1])}]
  set middle_y1 [expr {max([lindex $bank_box(2) 3], [lindex $bank_box(3) 3])}]
  set rows [dict create \
    north  [list 0 1 south "on the north edge"] \
    middle [list 2 3 north "between the channel table and the north row"]]
  dict for {row entry} $rows {
    lassign $entry first second facing where
    lassign $bank_box($first) ax0 ay0 ax1 ay1
    lassign $bank_box($second) bx0 by0 bx1 by1
    set aligned [expr {abs($ay0 - $by0) <= $tolerance}]
    set east [expr {abs(max($ax1, $bx1) - $core_x1) <= $row_height}]
    if {$row eq "north"} {
      set placed [expr {abs(max($ay1, $by1) - $core_y1) <= $row_height}]
    } else {
      set placed [expr {min($ay0, $by0) >= $ty1 && max($ay1, $by1) <= $north_y0}]
    }
    set faces [expr {$facing_side($first) eq $facing && $facing_side($second) eq $facing}]
    result ${row}_row [expr {$aligned && $east && $placed && $faces}] \
      [format "banks %d and %d at y = %.2f and %.2f, %s and %s, pins facing %s and %s (one row %s, against the east side, pins %s)" \
        $first $second $ay0 $by0 [[dict get $banks $first] getOrient] [[dict get $banks $second] getOrient] \
        $facing_side($first) $facing_side($second) $where $facing]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5: the flow's setting, the pins and every
# routed wire.
set top_layer Metal5
set top_level [routing_level $top_layer]
set setting [flow_top_layer $::env(CHECK_CONFIG)]
result layer_setting [expr {$setting ne "" && [routing_level $setting] <= $top_level}] \
  "MAX_ROUTING_LAYER is [expr {$setting eq "" ? "not set" : $setting}] in [file tail [file dirname $::env(CHECK_CONFIG)]]/[file tail $::env(CHECK_CONFIG)] (at most $top_layer)"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins $bterm
      }
    }
  }
}
set high_wires {}
foreach wire [def_signal_wires $::env(CHECK_DEF)] {
  if {[routing_level [lindex $wire 1]] > $top_level} {
    lappend high_wires $wire
  }
}
result signal_layers [expr {![llength $high_pins] && ![llength $high_wires]}] \
  [format "%d pins and %d wire segments above %s%s" [llength $high_pins] [llength $high_wires] $top_layer \
    [expr {[llength $high_wires] ? ", first on net [lindex $high_wires 0 0]" : ""}]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
check_spares $::env(CHECK_CONFIG)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
check_chains {0 1 2 3}

finish "partition floorplan and scan check of [file tail $::env(CHECK_DEF)]"
