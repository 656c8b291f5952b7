# ============================================================================
# layout_image.tcl : picture of a saved stage from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, without the supply grid, which would hide them
if {![info exists ::env(IMAGE_MARKED)] || $::env(IMAGE_MARKED) eq ""} {
  save_image -resolution 2.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE_FILE)
  exit
}

# Marked cells (spare cells, say) highlighted over the placement without
# wires, each group labelled with the second field of its names
# (spare_07_inv_0 is in group 07)
select -type Inst -name $::env(IMAGE_MARKED) -highlight 0
gui::clear_selections
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset Misc/Instances/Names Misc/Instances/Pins} {
  gui::set_display_controls $option visible false
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set groups {}
foreach inst [$block getInsts] {
  if {![string match $::env(IMAGE_MARKED) [$inst getName]]} continue
  set group [lindex [split [$inst getName] _] 1]
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
dict for {group corners} $groups {
  set x [tcl::mathfunc::max {*}[lmap corner $corners { lindex $corner 0 }]]
  set y [tcl::mathfunc::max {*}[lmap corner $corners { lindex $corner 1 }]]
  gui::add_label [expr {$x + 2.0}] [expr {$y + 2.0}] $group "bottom left" yellow 20
}

set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1600 $::env(IMAGE_FILE)
exit
