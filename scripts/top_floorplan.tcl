# ============================================================================
# top_floorplan.tcl : top cluster, keep-out, pin, layer and scan check
# ============================================================================
# Reads CHECK_DEF with the LEF files of the flow (TECH_LEF, SC_LEF,
# ADDITIONAL_LEFS with the partition's abstract) and the flow settings in
# CHECK_CONFIG.

source [file join [file dirname [info script]] layout_checks.tcl]

require_env {CHECK_DEF CHECK_CONFIG TECH_LEF SC_LEF ADDITIONAL_LEFS}
read_layout [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] $::env(CHECK_DEF)

set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set tolerance 0.01

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 1.6:1, within the rounding of the width to the site grid
set aspect [expr {$die_width / $die_height}]
result aspect [expr {abs($aspect - 1.6) <= 0.005}] \
  [format "%.2f x %.2f um, %.3f:1 (1.6:1)" $die_width $die_height $aspect]

# ----------------------------------------------------------------------------
# Partition cluster
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfe_partition"} {
    dict set partitions [$inst getName] $inst
  }
}
set places {
  u_partition0 {R0   west north}
  u_partition1 {MY   east north}
  u_partition2 {MX   west south}
  u_partition3 {R180 east south}
}
set found [expr {[lsort [dict keys $partitions]] eq [lsort [dict keys $places]]}]
result partitions $found "[dict size $partitions] partitions: [lsort [dict keys $partitions]]"

if {$found} {
  set centre_x 0.0
  set centre_y 0.0
  dict for {name inst} $partitions {
    set box($name) [box_microns [$inst getBBox]]
    lassign $box($name) x0 y0 x1 y1
    set centre_x [expr {$centre_x + ($x0 + $x1) / 8.0}]
    set centre_y [expr {$centre_y + ($y0 + $y1) / 8.0}]
  }

  set wrong {}
  dict for {name place} $places {
    lassign $place orientation column row
    lassign $box($name) x0 y0 x1 y1
    set here_column [expr {($x0 + $x1) / 2.0 < $centre_x ? "west" : "east"}]
    set here_row    [expr {($y0 + $y1) / 2.0 > $centre_y ? "north" : "south"}]
    set turned [[dict get $partitions $name] getOrient]
    if {$turned ne $orientation || $here_column ne $column || $here_row ne $row} {
      lappend wrong "$name $turned $here_row-$here_column (plan $orientation $row-$column)"
    }
  }
  result partition_places [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "u_partition0 R0 NW, u_partition1 MY NE, u_partition2 MX SW, u_partition3 R180 SE"}]

  # Plain channels between the partitions, at most 40 um and open
  set limit 40.0
  set gaps [list \
    horizontal-west [expr {[lindex $box(u_partition0) 1] - [lindex $box(u_partition2) 3]}] \
    horizontal-east [expr {[lindex $box(u_partition1) 1] - [lindex $box(u_partition3) 3]}] \
    vertical-north  [expr {[lindex $box(u_partition1) 0] - [lindex $box(u_partition0) 2]}] \
    vertical-south  [expr {[lindex $box(u_partition3) 0] - [lindex $box(u_partition2) 2]}]]
  set wide {}
  set text {}
  foreach {channel gap} $gaps {
    lappend text [format "%s %.2f" $channel $gap]
    if {$gap <= 0.0 || $gap > $limit + $tolerance} {
      lappend wide $channel
    }
  }
  result channels [expr {![llength $wide]}] "[join $text {, }] um (0 to $limit um)"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# North-east corner, 20% of the width by 25% of the height: no cell or
# macro, a placement blockage over its part of the core, and a routing
# blockage on every routing layer.
set keepout [list [expr {$die_x1 - 0.2 * $die_width}] [expr {$die_y1 - 0.25 * $die_height}] $die_x1 $die_y1]
set keepout_text [format "(%.2f, %.2f) to (%.2f, %.2f)" {*}$keepout]

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [box_microns [$inst getBBox]] $keepout]} {
    lappend inside $inst
  }
}
result keepout_cells [expr {![llength $inside]}] \
  [expr {[llength $inside] ? "[llength $inside] cells or macros in $keepout_text: [names $inside]" : "nothing placed in $keepout_text"}]

lassign $keepout kx0 ky0 kx1 ky1
set keepout_core [list [expr {max($kx0, $core_x0)}] [expr {max($ky0, $core_y0)}] \
                       [expr {min($kx1, $core_x1)}] [expr {min($ky1, $core_y1)}]]
set placement_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  lappend placement_blockages [box_microns [$blockage getBBox]]
}
set open_area [uncovered $keepout_core $placement_blockages]
set routing_open {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      lappend obstructions [box_microns [$obstruction getBBox]]
    }
  }
  if {[uncovered $keepout $obstructions] > 0.01} {
    lappend routing_open [$layer getName]
  }
}
result keepout_blockages [expr {$open_area <= 0.01 && ![llength $routing_open]}] \
  [format "%.0f um2 of the core without a placement blockage, routing open on %s" $open_area \
    [expr {[llength $routing_open] ? [join $routing_open {, }] : "no layer"}]]

# Every net that the database holds with routing must be among the nets
# whose wires were read, or a routed layout could pass unread.
set signal_wires [def_signal_wires $::env(CHECK_DEF)]
set read_nets [lsort -unique [lmap wire $signal_wires { lindex $wire 0 }]]
set routed_nets 0
set unread {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  incr routed_nets
  if {[lsearch -sorted -exact $read_nets [$net getName]] < 0} {
    lappend unread [$net getName]
  }
}
result routed_wires [expr {![llength $unread]}] \
  [expr {[llength $unread] ? "[llength $unread] of $routed_nets routed nets without a wire read: [join [lrange $unread 0 3] {, }]" \
                           : "[llength $signal_wires] wire segments of [llength $read_nets] nets read, $routed_nets nets routed in the database"}]

set crossing {}
foreach wire $signal_wires {
  if {[overlaps [lrange $wire 2 5] $keepout]} {
    lappend crossing [lindex $wire 0]
  }
}
set crossing [lsort -unique $crossing]
result keepout_wires [expr {![llength $crossing]}] \
  [expr {[llength $crossing] ? "[llength $crossing] signal nets routed through the keep-out: [join [lrange $crossing 0 3] {, }]" \
                             : "no signal wire in the keep-out"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The link stream and its clock on the west edge, the output stream on the
# east edge below the keep-out, and clock, resets and scan on the south edge
proc edge_of {name} {
  switch -glob -- $name {
    in_*     { return west }
    clk_link { return west }
    out_*    { return east }
    scan_*   { return south }
    rst_*    { return south }
    clk_core { return south }
  }
  return none
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  incr signal_pins
  set name [$bterm getName]
  set edge [edge_of $name]
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
  switch -- $edge {
    west  { set placed [expr {abs($x0 - $die_x0) <= $tolerance}] }
    east  { set placed [expr {abs($x1 - $die_x1) <= $tolerance && $y1 <= $ky0}] }
    south { set placed [expr {abs($y0 - $die_y0) <= $tolerance}] }
    default { set placed 0 }
  }
  if {!$placed} {
    lappend misplaced "$name (edge $edge)"
  }
}
result pins [expr {$signal_pins > 0 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $signal_pins pins off their edge: [join [lrange $misplaced 0 3] {, }]" \
                              : "$signal_pins pins on their edges, output pins below y = [format %.2f $ky0] um"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Top-level signals stay on Metal1 to TopMetal1.
set top_layer TopMetal1
set top_level [routing_level $top_layer]
set setting [flow_top_layer $::env(CHECK_CONFIG)]
result layer_setting [expr {$setting ne "" && [routing_level $setting] <= $top_level}] \
  "MAX_ROUTING_LAYER is [expr {$setting eq "" ? "not set" : $setting}] (at most $top_layer)"
set high_wires {}
foreach wire $signal_wires {
  if {[routing_level [lindex $wire 1]] > $top_level} {
    lappend high_wires $wire
  }
}
result signal_layers [expr {![llength $high_wires]}] "[llength $high_wires] signal wire segments above $top_layer"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The channels lie within the partition cluster's bounding box.
set cluster_box {}
if {$found} {
  set cluster_box [list Inf Inf -Inf -Inf]
  foreach name [dict keys $partitions] {
    lassign $box($name) x0 y0 x1 y1
    lassign $cluster_box cx0 cy0 cx1 cy1
    set cluster_box [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
  }
}
check_spares $::env(CHECK_CONFIG) $cluster_box

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 3 run through the top's registers, and chains 4m + 4 to
# 4m + 7 through partition m, from the top's pins to its pins.
check_chains {0 1 2 3}

set broken {}
for {set partition 0} {$partition < 4} {incr partition} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $partition + 4 + $chain}]
    set inst "u_partition$partition"
    set loads [scan_loads [port_net "scan_in\[$port\]"]]
    if {$loads ne [list [list block "$inst/scan_in\[$chain\]"]]} {
      lappend broken "scan_in\[$port\]"
    }
    set instance [$block findInst $inst]
    set net NULL
    if {$instance ne "NULL"} {
      set net [[$instance findITerm "scan_out\[$chain\]"] getNet]
    }
    if {$net eq "NULL" || [scan_loads $net] ne [list [list port "scan_out\[$port\]"]]} {
      lappend broken "scan_out\[$port\]"
    }
  }
}
result partition_chains [expr {![llength $broken]}] \
  [expr {[llength $broken] ? "[llength $broken] partition chain ends not joined: [join [lrange $broken 0 3] {, }]" \
                           : "chains 4 to 19 joined to the partitions' scan pins"}]

finish "top floorplan and scan check of [file tail $::env(CHECK_DEF)]"
