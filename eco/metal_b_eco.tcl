# ============================================================================
# metal_b_eco.tcl : invalidate fold built from spare cells
# ============================================================================
# Settings come from the environment (METAL_*). The routed base top is read
# from its DEF, and the patched layout is written with the wires of every
# net whose pins changed taken off, for metal_route.tcl.

foreach name {METAL_DEF METAL_LEFS METAL_REGISTERS METAL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR metal_b_eco: $name is not set"
    exit 1
  }
}
set out $::env(METAL_OUT)
file mkdir $out

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# Layers that the revision must leave as they are, with their vias
set held_layers {Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2}
source [file join [file dirname [file normalize [info script]]] metal_procs.tcl]

# Sign-off holds every net to this many loads.
set fanout_limit 8

proc fanout {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![is_register $inst]} {
    fail registers "$name is not a register of the layout"
  }
  return $inst
}

# ============================================================================
# Registers that the revision changes
# ============================================================================
# The comparison of the reference with the base netlist names them: bits 2
# and 1 of the dealer's sequence code, whose D cones gain the fold.
set channel [open $::env(METAL_REGISTERS) r]
set changed [lsort [split [string trim [read $channel]] \n]]
close $channel

set codes {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend codes [find_register "u_pair_dealer.east_sequence_code\\\[$bit\\\]\$_DFF_PN0_"]
}
set pending [find_register {u_pair_dealer.invalidate_pending$_DFF_PN0_}]
set expected [lsort [lmap code [lrange $codes 1 2] { plain_name $code }]]
if {$changed ne $expected} {
  fail registers "the comparison names [join $changed {, }], where the fold changes [join $expected {, }]"
}
puts "PASS  registers [llength $changed] changed registers, bits 2 and 1 of the dealer's sequence code"

# ============================================================================
# Nets of the fold
# ============================================================================
# The D nets of the code register carry the dealer's next code (110 on an
# invalidate, 101 on a view). Bits 2 and 1 are cleared on an invalidate
# while the flag is set; the flag is set by the invalidate pulse and
# cleared by a view code:
#
#   block     = NAND2(invalidate_pending, flag)
#   D2, D1    = AND2(next2, block), AND2(next1, block)
#   view_n    = NAND4(next2, next0, INV(next1), next2)
#   flag next = OR2(invalidate_pending, AND2(flag, view_n))
set next {}
foreach code $codes {
  lappend next [signal_net [$code findITerm D]]
}
set pulse [signal_net [$pending findITerm Q]]

# The flag takes the core reset from a leaf of the dealer's reset tree,
# one that feeds the code register, so that it resets with the code.
set code_reset [source_net [signal_net [[lindex $codes 0] findITerm RESET_B]]]
set reset_nets {}
foreach inst [$block getInsts] {
  if {[string match u_pair_dealer.* [plain_name $inst]] && [is_register $inst] && [$inst findITerm RESET_B] ne "NULL"} {
    set net [signal_net [$inst findITerm RESET_B]]
    if {$net ne "NULL" && [source_net $net] eq $code_reset && $net ni $reset_nets} {
      lappend reset_nets $net
    }
  }
}
puts "metal: [llength $reset_nets] leaves of the core reset reach the dealer's registers"

# ============================================================================
# Spare flip-flop
# ============================================================================
# The nearest free spare flip-flop to the registers that the fold joins
# holds the flag. Its clock is already a leaf of clk_core's tree.
collect_spares

# Cells whose pins the router found shut in by held wiring on an earlier
# attempt (METAL_AVOID) are passed over: a spare for the next nearest one,
# a reset leaf's driver for the next leaf.
set avoid [expr {[info exists ::env(METAL_AVOID)] ? $::env(METAL_AVOID) : ""}]
dict for {function spares} $free {
  dict set free $function [lmap inst $spares { expr {[$inst getName] in $avoid ? [continue] : $inst} }]
}
foreach name $avoid {
  puts "metal: $name passed over, its pins were shut in on an earlier attempt"
}
set taps [concat $codes [list $pending]]
set flop [nearest_spare sg13g2_dfrbp [midpoint [lmap inst $taps { centre $inst }]]]
set clock [signal_net [$flop findITerm CLK]]
if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
  fail flop "[$flop getName] has no clock net"
}
puts [format "metal: flag in %s at (%.1f, %.1f), clock net %s" [$flop getName] {*}[centre $flop] [plain_name $clock]]

# The reset leaf whose driver lies nearest the flop, with a load to spare
set reset ""
foreach net $reset_nets {
  if {[fanout $net] >= $fanout_limit || [[[driver $net] getInst] getName] in $avoid} {
    continue
  }
  set distance [distance [centre [[driver $net] getInst]] [centre $flop]]
  if {$reset eq "" || $distance < $reset_distance} {
    set reset $net
    set reset_distance $distance
  }
}
if {$reset eq ""} {
  fail fanout "every leaf of the core reset in the dealer has $fanout_limit loads"
}

# ============================================================================
# Layers and loads of the nets whose pins change
# ============================================================================
# The next-code nets lose or gain pins and are routed again whole, so none
# may carry a held layer. The invalidate pulse and the reset leaf keep
# every wire and gain a branch from their drivers. Each tapped net must
# stay within the fanout limit.
set whole [list [lindex $next 0] [lindex $next 1] [lindex $next 2]]
set branches [list $pulse $reset]
set held [list_layers "routed whole" $whole]
list_layers "branch" $branches
set added [dict create [$pulse getName] 2 [$reset getName] 1 [[lindex $next 0] getName] 1 \
                       [[lindex $next 1] getName] 1 [[lindex $next 2] getName] 2]
set over {}
foreach net [concat $whole $branches] {
  set after [expr {[fanout $net] + [dict get $added [$net getName]]}]
  puts [format "metal: %-44s loads %d, after the edit %d" [plain_name $net] [fanout $net] $after]
  if {$after > $fanout_limit} {
    lappend over "[plain_name $net] ($after)"
  }
}
if {[llength $held]} {
  fail layers "nets that the edit routes again whole carry held layers: [join $held {; }]"
}
puts "PASS  layers no net that the edit routes again whole has a wire or via on [join $held_layers {, }]"
if {[llength $over]} {
  fail fanout "nets over $fanout_limit loads after the edit: [join $over {, }]"
}
puts "PASS  fanout every tapped net stays within $fanout_limit loads"

# ============================================================================
# Edit
# ============================================================================
# Each gate is the nearest free spare of its function to the cells that it
# joins. A used spare leaves its tie cell on the inputs that it takes.
set used {}

proc use_spare {function places role} {
  set inst [nearest_spare $function [midpoint $places]]
  lappend ::used [list $inst $function $role]
  return $inst
}

lassign $codes code0 code1 code2
lassign $next next0 next1 next2
set gate_d2   [use_spare sg13g2_and2 [list [centre $code2]] "bit 2 of the next code"]
set gate_d1   [use_spare sg13g2_and2 [list [centre $code1]] "bit 1 of the next code"]
set invert    [use_spare sg13g2_inv [list [centre $code1]] "bit 1 inverted"]
set view      [use_spare sg13g2_nand4 [list [centre $code0] [centre $code1] [centre $code2]] "not a view code"]
set block_gate [use_spare sg13g2_nand2 [list [centre $gate_d1] [centre $gate_d2] [centre $flop]] "invalidate blocked"]
set hold      [use_spare sg13g2_and2 [list [centre $view] [centre $flop]] "flag held"]
set flag_next [use_spare sg13g2_or2 [list [centre $hold] [centre $flop]] "flag set or held"]
lappend used [list $flop sg13g2_dfrbp "invalidate_written"]

set flag_q [new_net invalidate_written_q]
set flag_d [new_net invalidate_written_d]
connect $flop Q $flag_q
connect $flop D $flag_d
tap $flop RESET_B $reset

tap $block_gate A $pulse
connect $block_gate B $flag_q
connect $block_gate Y [new_net invalidate_blocked]

foreach gate [list $gate_d2 $gate_d1] code [list $code2 $code1] value [list $next2 $next1] bit {2 1} {
  connect $gate A $value
  connect $gate B [signal_net [$block_gate findITerm Y]]
  connect $gate X [new_net sequence_code_next$bit]
  connect $code D [signal_net [$gate findITerm X]]
}

connect $invert A $next1
connect $invert Y [new_net sequence_code_next1_n]
connect $view A $next2
connect $view B $next0
connect $view C [signal_net [$invert findITerm Y]]
connect $view D $next2
connect $view Y [new_net sequence_code_view_n]

connect $hold A $flag_q
connect $hold B [signal_net [$view findITerm Y]]
connect $hold X [new_net invalidate_written_held]
tap $flag_next A $pulse
connect $flag_next B [signal_net [$hold findITerm X]]
connect $flag_next X $flag_d

# Used spares keep dont_touch, as they had it.
foreach entry $used {
  [lindex $entry 0] setDoNotTouch 1
}

# ============================================================================
# Results
# ============================================================================
set channel [open $out/spares.tsv w]
puts $channel "spare\tcell\tfunction\tx_um\ty_um"
foreach entry $used {
  lassign $entry inst function role
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $role {*}[lmap value [centre $inst] { format %.2f $value }]] \t]
  puts [format "metal: spare %-22s %-16s at (%7.2f, %7.2f)  %s" [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] $role]
}
close $channel

# Pins through which every changed path runs
set channel [open $out/changed.txt w]
foreach pin [list "[$code2 getName]/D" "[$code1 getName]/D" "[$flop getName]/D" "[$flop getName]/Q"] \
        label {"code bit 2" "code bit 1" "flag D" "flag Q"} {
  puts $channel "$label\t$pin"
}
close $channel

write_nets $out/nets.txt
puts "metal: [llength $used] spares used, [dict size $rerouted] nets routed again whole, [dict size $tapped] nets tapped"
write_def $out/patched.def
