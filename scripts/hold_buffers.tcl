# ============================================================================
# hold_buffers.tcl : hold-repair cell area against the cell area
# ============================================================================

source [file join [file dirname [info script]] layout_checks.tcl]

require_env {CHECK_DEF CHECK_LOGS TECH_LEF SC_LEF ADDITIONAL_LEFS}
read_layout [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] $::env(CHECK_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold cells in the layout
# ----------------------------------------------------------------------------
# Hold repair names every buffer it inserts holdN, and later resizing keeps
# the name, so the name alone marks a hold cell. Fill, decap and tap cells
# and the macros count in neither sum.
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {decap|fill|tap} [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Hold cells that the flow reports
# ----------------------------------------------------------------------------
# The count of named cells is held to the repair's own reports in the stage
# logs, so that a change of naming cannot pass as a layout without hold
# cells. Later stages may remove or merge a few, so the layout may hold
# fewer than were inserted, never more, and none only if none were inserted.
set logs [lsort [glob -nocomplain {*}$::env(CHECK_LOGS)]]
require_files $logs
set inserted 0
set reports 0
foreach log $logs {
  set channel [open $log r]
  while {[gets $channel line] >= 0} {
    if {[regexp {RSZ-0032\]\s+Inserted\s+(\d+)\s+hold buffers} $line -> count]} {
      incr inserted $count
      incr reports
    }
  }
  close $channel
}
set consistent [expr {$hold_count <= $inserted && ($hold_count > 0 || $inserted == 0)}]
result hold_naming $consistent \
  "$hold_count holdN cells in the layout, $inserted inserted by $reports repairs in [llength $logs] stage logs"

# ----------------------------------------------------------------------------
# Share of the cell area
# ----------------------------------------------------------------------------
set limit 10.0
set share [expr {$cell_area > 0.0 ? 100.0 * $hold_area / $cell_area : 100.0}]
result hold_area [expr {$cell_area > 0.0 && $share < $limit}] \
  [format "%.2f%% (under %.0f%%): %d hold cells, %.0f um2 of %.0f um2 of standard cells" \
    $share $limit $hold_count $hold_area $cell_area]

finish "hold cell check of [file tail $::env(CHECK_DEF)]"
