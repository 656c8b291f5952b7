# ============================================================================
# metal_image.tcl : picture of the revision's edit
# ============================================================================
# Settings come from the environment (METAL_*). The revised layout is drawn
# around the changed registers (the clamps of revision A) with the spares
# used and the nets routed again whole highlighted. A tapped register output is left plain, since its old wiring
# would hide the branch. Highlights need the GUI, so the script runs as
# 'openroad -gui' on an offscreen display and ends the session itself.

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Spares in the first colour, nets in the second
set xs {}
set ys {}
set channel [open $::env(METAL_SPARES) r]
set header [split [gets $channel] \t]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  gui::highlight_inst [lindex $fields 0] 0
  lappend xs [lindex $fields [lsearch $header x_um]]
  lappend ys [lindex $fields [lsearch $header y_um]]
}
close $channel

set channel [open $::env(METAL_NETS) r]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name mode
  if {$mode eq "whole"} {
    gui::highlight_net $name 1
  }
}
close $channel

# The spares and the gates or registers that they serve, with a margin
foreach gate [split [string trim $::env(METAL_CLAMP_GATES)]] {
  set box [[$block findInst $gate] getBBox]
  lappend xs [expr {[$box xMin] / double($dbu)}]
  lappend ys [expr {[$box yMin] / double($dbu)}]
}
set margin 40
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

save_image -area $area -resolution [expr {[info exists ::env(METAL_RESOLUTION)] ? $::env(METAL_RESOLUTION) : 0.25}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(METAL_IMAGE)
exit
