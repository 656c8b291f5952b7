# ============================================================================
# placed_checks.tcl : constraints, macros and supplies of a placed level
# ============================================================================
# Reads the placed database CHECK_DB with the slow-corner libraries
# (SLOW_LIB_FILES), the flow's constraints of that stage (CHECK_SDC), the
# project's constraints of every mode (CHECK_MODE_SDCS) and the flow's logs
# up to that stage (CHECK_LOGS).

source [file join [file dirname [info script]] layout_checks.tcl]

require_env {CHECK_DB CHECK_SDC CHECK_MODE_SDCS CHECK_LOGS SLOW_LIB_FILES}
set logs [lsort [glob -nocomplain {*}$::env(CHECK_LOGS)]]
require_files [concat $::env(SLOW_LIB_FILES) [list $::env(CHECK_DB) $::env(CHECK_SDC)] $::env(CHECK_MODE_SDCS) $logs]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
result inputs 1 "[file tail $::env(CHECK_DB)] of [$block getName], [llength $logs] flow logs"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Warnings of the timer that a constraint matched nothing or did nothing
set unmatched {(not found|does nothing|is empty|no objects|matched no)}

proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\n$message"
  }
  return $text
}

proc unmatched_lines {text pattern} {
  set lines {}
  foreach line [split $text \n] {
    if {[regexp -nocase "(WARNING|ERROR).*$pattern" $line]} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

# The flow's own reading of the constraints, stage by stage: the timer's
# warnings alone, since other steps also report files not found
set flow_lines {}
foreach log $logs {
  set channel [open $log r]
  foreach line [unmatched_lines [read $channel] "STA-\\d+\\].*$unmatched"] {
    lappend flow_lines "[file tail $log]: $line"
  }
  close $channel
}
result flow_sdc_warnings [expr {![llength $flow_lines]}] \
  [expr {[llength $flow_lines] ? "[llength $flow_lines] in the flow's logs, first: [lindex $flow_lines 0]" \
                               : "no constraint of the flow matched nothing"}]

# The stage's constraints, as the flow times the level
set lines [unmatched_lines [read_constraints $::env(CHECK_SDC)] $unmatched]
result stage_sdc [expr {![llength $lines]}] \
  [expr {[llength $lines] ? "[file tail $::env(CHECK_SDC)]: [lindex $lines 0]" : "[file tail $::env(CHECK_SDC)] read cleanly"}]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set problems [lmap line [split $text \n] {
  if {![regexp {^Warning: (.*)$} $line -> problem]} continue
  set problem
}]
result endpoints [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "every endpoint constrained, every register clocked, no loop"}]

# The project's constraints of every mode, read on top of the stage's, so
# that an object that the placed netlist lacks shows up
foreach sdc $::env(CHECK_MODE_SDCS) {
  set lines [unmatched_lines [read_constraints $sdc] $unmatched]
  result mode_sdc [expr {![llength $lines]}] \
    [expr {[llength $lines] ? "[file tail $sdc]: [lindex $lines 0]" : "[file tail $sdc] matches the placed netlist"}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "$name is turned [$inst getOrient]"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend problems "$name leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getId] > [$inst getId] && [overlaps [box_microns [$inst getBBox]] [box_microns [$other getBBox]]]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_microns [$inst getBBox]]
  foreach macro $macros {
    if {[overlaps $box [box_microns [$macro getBBox]]]} {
      incr covered
      break
    }
  }
}
if {$covered} {
  lappend problems "$covered cells on macros"
}
result macros [expr {[llength $macros] > 0 && ![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "[llength $macros] macros placed in the core, apart and clear of cells"}]

set failed [catch {check_placement -verbose} message]
result placement [expr {!$failed}] [expr {$failed ? $message : "every cell legal"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    result grid_$net_name 0 "no supply net $net_name"
    continue
  }
  set failed [catch {check_power_grid -net $net_name} connected]
  result grid_$net_name [expr {!$failed && $connected == 1}] \
    [expr {!$failed && $connected == 1 ? "every shape of $net_name connected" : "$net_name grid broken: $connected"}]
}

set open {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} || ![llength [$bterm getBPins]]} continue
  $bterm getName
}]
result supply_pins [expr {![llength $open] && [llength $ports] >= 2}] \
  [expr {[llength $open] ? "[llength $open] of $supply_pins supply pins open, first [lindex $open 0]" \
                         : "$supply_pins supply pins on VDD and VSS, supply ports [join $ports {, }]"}]

finish "placed checks of [file tail $::env(CHECK_DB)]"
