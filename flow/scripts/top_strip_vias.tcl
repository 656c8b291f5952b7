# ============================================================================
# top_strip_vias.tcl : fewer strap via stacks beside the channel's mouth
# ============================================================================
# Each TopMetal1 strap of the west strip drops a via stack onto every rail of
# its net, and the stack's pads close the Metal2 to Metal5 tracks under the
# strap. Where STRIP_WINDOW (bottom and top in um) is set, the rails between
# those heights keep the stacks of one strap of each net, the one nearest the
# strip's centre, and lose those of the others. The straps themselves run on
# whole, fed from the TopMetal2 straps above.

if {![info exists ::env(STRIP_WINDOW)] || $::env(STRIP_WINDOW) eq ""} {
  return
}
lassign $::env(STRIP_WINDOW) window_y0 window_y1

set block [ord::get_db_block]
set units [$block getDefUnits]

# ----------------------------------------------------------------------------
# West strip by query
# ----------------------------------------------------------------------------
set strip_x0 [[$block getCoreArea] xMin]
set strip_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_partition"} continue
  set x [[$inst getBBox] xMin]
  if {$strip_x1 eq "" || $x < $strip_x1} {
    set strip_x1 $x
  }
}
if {$strip_x1 eq ""} {
  error "no dfe_partition instance bounds the west strip"
}
set strip_middle [expr {($strip_x0 + $strip_x1) / 2.0}]
set y0 [expr {round($window_y0 * $units)}]
set y1 [expr {round($window_y1 * $units)}]

# ----------------------------------------------------------------------------
# Straps of each net
# ----------------------------------------------------------------------------
set top_metal1 [[$block getTech] findLayer TopMetal1]
set dropped_total 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      if {[$box getDY] < [$box getDX] || [$box xMax] > $strip_x1} continue
      lappend straps [list [expr {abs([$box xCenter] - $strip_middle)}] [$box xMin] [$box xMax]]
    }
  }
  if {[llength $straps] < 2} {
    error "the west strip has [llength $straps] TopMetal1 strap(s) of $net_name"
  }
  set straps [lsort -real -index 0 $straps]
  set kept [lindex $straps 0]

  # Stacks below TopMetal1 under every other strap, inside the window. Their
  # vias come with patches of Metal5 between cuts of unequal enclosure,
  # which would be left unconnected.
  set dropped 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set level [expr {[$layer getRoutingLevel] - [$top_metal1 getRoutingLevel]}]
      if {$level > 0 || ($level == 0 && ![$box isVia])} continue
      if {[$box yCenter] < $y0 || [$box yCenter] > $y1} continue
      foreach strap [lrange $straps 1 end] {
        lassign $strap distance x0 x1
        if {[$box xCenter] > $x0 && [$box xCenter] < $x1 && [$box getDX] < 2 * ($x1 - $x0)} {
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
  }
  incr dropped_total $dropped
  puts [format "%s: stacks of the strap at %.2f um kept, %d shapes dropped under %d other straps between %.2f and %.2f um" \
    $net_name [expr {([lindex $kept 1] + [lindex $kept 2]) / 2.0 / $units}] $dropped \
    [expr {[llength $straps] - 1}] $window_y0 $window_y1]
}
if {$dropped_total == 0} {
  error "STRIP_WINDOW $::env(STRIP_WINDOW) drops no shape"
}
