# ============================================================================
# metal_eco.tcl : path-length clamp rebuilt from spare cells
# ============================================================================
# Settings come from the environment (METAL_*). The routed base layout is
# read from its DEF, and the patched layout is written with the wires of
# every net whose pins changed taken off, for metal_route.tcl.

foreach name {METAL_DEF METAL_LEFS METAL_REGISTERS METAL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR metal_eco: $name is not set"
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
set held_layers {Metal5 Via4 TopMetal1 TopVia1}
source [file join [file dirname [file normalize [info script]]] metal_procs.tcl]


# ============================================================================
# Registers that the revision changes
# ============================================================================
# The comparison of the reference with the base netlist names them.
set channel [open $::env(METAL_REGISTERS) r]
set changed [lsort [split [string trim [read $channel]] \n]]
close $channel
puts "metal: [llength $changed] registers differ from the reference"

# ============================================================================
# Path-length clamp
# ============================================================================
# Each bit of a path length leaves the clamp as NOR2(q17, inner[i]), with
# inner[i] = NOR2(q[i], q16) of the final-sum register q, so bit i is set
# when q16 or q[i] is and q17 is not. The revised bit 0 must also be clear
# when q16 or all of q[15:1] is set. Two forms serve, and each field takes
# the one whose spares lie nearer:
#
#   inner taps:    new bit 0 = NOR2(q17, NAND2(NOT inner0, NAND4 of four NOR4 of inner[15:1]))
#   register taps: new bit 0 = NOR2(q17, NAND2(NOT inner0, NOR2(q16, NOR4 of four NAND4 of q[15:1])))
#
# The clamp's outer NOR2 of bit 0 keeps its output net, which runs to the
# result entries and the port register, and only its inner input moves.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]
      && [regexp {^u_bicubic_interpolator\.final_(first|second)\[(\d+)\]} [plain_name $inst] -> field bit]} {
    dict set registers $field $bit $inst
  }
}

set clamps [dict create]
set reached {}
foreach field {first second} {
  if {![dict exists $registers $field]} {
    fail clamp "no final-sum register final_$field"
  }
  foreach bit {16 17} {
    set q$bit [signal_net [[dict get $registers $field $bit] findITerm Q]]
  }
  set inner [dict create]
  for {set bit 0} {$bit < 16} {incr bit} {
    set q [signal_net [[dict get $registers $field $bit] findITerm Q]]
    set gates [loads $q]
    if {[llength $gates] != 1 || ![string match sg13g2_nor2_* [cell_of [lindex $gates 0]]]
        || [source_net [signal_net [other_input [lindex $gates 0]]]] ne $q16} {
      fail clamp "final_$field\[$bit\] does not feed one NOR2 with bit 16"
    }
    dict set inner $bit [lindex $gates 0]
  }
  set inner_zero [signal_net [[[dict get $inner 0] getInst] findITerm Y]]
  set outer [loads $inner_zero]
  if {[llength $outer] != 1 || ![string match sg13g2_nor2_* [cell_of [lindex $outer 0]]]
      || [source_net [signal_net [other_input [lindex $outer 0]]]] ne $q17} {
    fail clamp "bit 0 of final_$field has no outer NOR2 with bit 17"
  }
  set outer [lindex $outer 0]
  set output [signal_net [[$outer getInst] findITerm Y]]
  dict set clamps $field [dict create inner $inner inner_zero $inner_zero outer $outer output $output]
  set fed [registers_fed $output]
  lappend reached {*}$fed
  puts "metal: clamp of final_$field bit 0: [plain_name [$outer getInst]] at [format {(%.1f, %.1f)} {*}[centre [$outer getInst]]], output [plain_name $output] to [llength $fed] registers"
}

# The changed registers must be exactly those that the two bit-0 outputs
# reach, or the edit below would not cover the revision.
foreach register $changed {
  if {$register ni $reached} {
    fail registers "$register differs from the reference but no clamp's bit 0 reaches it"
  }
}
foreach register $reached {
  if {$register ni $changed} {
    fail registers "$register is fed by a clamp's bit 0 but equals the reference"
  }
}
puts "PASS  registers [llength $changed] changed registers, each fed by a clamp's bit 0 alone"

# ============================================================================
# Layers of the nets whose pins would change
# ============================================================================
# A net that loses a pin is routed again whole, and so is a tapped net of
# the clamp, whose wires are short. A tapped register output keeps every
# wire and via and gains a branch on Metal2 to Metal4 from its driver, so
# its layers are listed but bind nothing. An edit at the clamp's output
# would give its bit-0 net a new driver. The inner bit-0 net, which both
# forms route again whole, must have no wire or via on a held layer, and
# inner taps are made only where no inner net has one.
set output_held {}
set inner_zero_held {}
set forms [dict create]
dict for {field clamp} $clamps {
  lappend output_held {*}[list_layers "clamp output" [list [dict get $clamp output]]]
  lappend inner_zero_held {*}[list_layers "inner bit 0" [list [dict get $clamp inner_zero]]]
  set inner_nets {}
  set register_nets {}
  for {set bit 1} {$bit < 16} {incr bit} {
    lappend inner_nets [signal_net [[[dict get $clamp inner $bit] getInst] findITerm Y]]
  }
  for {set bit 1} {$bit <= 16} {incr bit} {
    lappend register_nets [signal_net [[dict get $registers $field $bit] findITerm Q]]
  }
  set inner_held [list_layers "inner" $inner_nets]
  set register_held [list_layers "register" $register_nets]
  dict set forms $field [expr {[llength $inner_held] ? {register} : {inner register}}]
  puts "metal: final_$field: [llength $inner_held] of 15 inner nets and [llength $register_held] of 16\
    register outputs on held layers"
}
puts "metal: an edit at the clamp's outputs would route again 2 nets whole, [llength $output_held] of them on held layers"
if {[llength $inner_zero_held]} {
  fail layers "the clamp's inner bit-0 nets carry held layers, whose masks the revision would re-make: [join $inner_zero_held {; }]"
}
puts "PASS  layers no net that the edit routes again whole has a wire or via on [join $held_layers {, }]"

# ============================================================================
# Spare cells
# ============================================================================
# A spare is free while its output is open. Each gate of the new logic
# takes the nearest free spare of its function to the cells that it joins.
collect_spares


# ============================================================================
# Edit
# ============================================================================
# A used spare leaves its tie cell on the inputs that it takes, and keeps
# the tie on an input that the logic leaves free (a NOR4 input held low).
# The spares carry dont_touch, which is lifted for the reconnection alone.
set used {}

proc use_spare {function place field role} {
  set inst [nearest_spare $function $place]
  lappend ::used [list $inst $function $field $role]
  return $inst
}

# Four gates of one function take bits 15 to 1 of a field at the PLACES
# given by bit: the four nearest to their middle, each bit to the nearest
# one with an input left, shortest pairs first. Returns the gates, each
# with its bits.
proc group_bits {function places field} {
  set gates {}
  for {set group 0} {$group < 4} {incr group} {
    lappend gates [use_spare $function [midpoint [dict values $places]] $field "bits 15 to 1"]
  }
  set pairs {}
  dict for {bit place} $places {
    foreach gate $gates {
      lappend pairs [list [distance [centre $gate] $place] $bit $gate]
    }
  }
  set members [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair length bit gate
    if {![dict exists $members $bit] && [llength [lsearch -all -index 1 [dict values $members] $gate]] < 4} {
      dict set members $bit [list $bit $gate]
    }
  }
  lmap gate $gates {
    list $gate [lsort -integer [lmap member [dict values $members] { expr {[lindex $member 1] eq $gate ? [lindex $member 0] : [continue]} }]]
  }
}

proc role {gate text} {
  set ::used [lmap entry $::used { expr {[lindex $entry 0] eq $gate ? [lreplace $entry 3 3 $text] : $entry} }]
}

# Each form picks its spares and returns the Manhattan length of the wires
# that it adds, or with APPLY set also makes its connections.
proc inner_taps {field clamp apply} {
  set inner [dict get $clamp inner]
  set outer [dict get $clamp outer]
  set places [dict create]
  for {set bit 1} {$bit < 16} {incr bit} {
    dict set places $bit [centre [[dict get $inner $bit] getInst]]
  }
  set groups [group_bits sg13g2_nor4 $places $field]
  set keep [use_spare sg13g2_nand4 [midpoint [lmap group $groups { centre [lindex $group 0] }]] $field "any bit of 15 to 1 clear"]
  set inner_zero [[dict get $inner 0] getInst]
  set set_gate [use_spare sg13g2_inv [midpoint [list [centre $inner_zero] [centre $keep]]] $field "bit 0 or 16 set"]
  set clear [use_spare sg13g2_nand2 [midpoint [list [centre $keep] [centre $set_gate] [centre [$outer getInst]]]] \
    $field "inner input of bit 0"]

  set length 0
  foreach group $groups {
    lassign $group gate bits
    foreach bit $bits {
      set length [expr {$length + [distance [centre $gate] [dict get $places $bit]]}]
    }
    set length [expr {$length + [distance [centre $gate] [centre $keep]]}]
  }
  set length [expr {$length + [distance [centre $set_gate] [centre $inner_zero]] + [distance [centre $set_gate] [centre $clear]]
    + [distance [centre $keep] [centre $clear]] + [distance [centre $clear] [centre [$outer getInst]]]}]
  if {!$apply} {
    return $length
  }

  foreach group $groups pin {A B C D} index {0 1 2 3} {
    lassign $group gate bits
    role $gate "inner bits [join $bits {, }]"
    foreach bit $bits input [lrange {A B C D} 0 [llength $bits]-1] {
      connect $gate $input [signal_net [[[dict get $inner $bit] getInst] findITerm Y]]
    }
    connect $gate Y [new_net reserve_${field}_group$index]
    connect $keep $pin [signal_net [$gate findITerm Y]]
  }
  connect $keep Y [new_net reserve_${field}_keep]
  finish_bit_zero $field $clamp $set_gate $clear $keep
  return $length
}

proc register_taps {field clamp apply} {
  set inner [dict get $clamp inner]
  set outer [dict get $clamp outer]
  set flops [dict get $::registers $field]
  set places [dict create]
  for {set bit 1} {$bit < 16} {incr bit} {
    dict set places $bit [centre [dict get $flops $bit]]
  }
  set groups [group_bits sg13g2_nand4 $places $field]
  set ones [use_spare sg13g2_nor4 [midpoint [lmap group $groups { centre [lindex $group 0] }]] $field "bits 15 to 1 all set"]
  set keep [use_spare sg13g2_nor2 [midpoint [list [centre $ones] [centre [dict get $flops 16]]]] $field \
    "bit 16 and bits 15 to 1 not all set"]
  set inner_zero [[dict get $inner 0] getInst]
  set set_gate [use_spare sg13g2_inv [midpoint [list [centre $inner_zero] [centre $keep]]] $field "bit 0 or 16 set"]
  set clear [use_spare sg13g2_nand2 [midpoint [list [centre $keep] [centre $set_gate] [centre [$outer getInst]]]] \
    $field "inner input of bit 0"]

  set length 0
  foreach group $groups {
    lassign $group gate bits
    foreach bit $bits {
      set length [expr {$length + [distance [centre $gate] [dict get $places $bit]]}]
    }
    set length [expr {$length + [distance [centre $gate] [centre $ones]]}]
  }
  set length [expr {$length + [distance [centre $keep] [centre $ones]] + [distance [centre $keep] [centre [dict get $flops 16]]]
    + [distance [centre $set_gate] [centre $inner_zero]] + [distance [centre $set_gate] [centre $clear]]
    + [distance [centre $keep] [centre $clear]] + [distance [centre $clear] [centre [$outer getInst]]]}]
  if {!$apply} {
    return $length
  }

  # A NAND4 of three bits takes one of them twice.
  foreach group $groups pin {A B C D} index {0 1 2 3} {
    lassign $group gate bits
    role $gate "register bits [join $bits {, }]"
    foreach input {A B C D} position {0 1 2 3} {
      set bit [lindex $bits [expr {min($position, [llength $bits] - 1)}]]
      tap $gate $input [signal_net [[dict get $flops $bit] findITerm Q]]
    }
    connect $gate Y [new_net reserve_${field}_group$index]
    connect $ones $pin [signal_net [$gate findITerm Y]]
  }
  connect $ones Y [new_net reserve_${field}_ones]
  tap $keep A [signal_net [[dict get $flops 16] findITerm Q]]
  connect $keep B [signal_net [$ones findITerm Y]]
  connect $keep Y [new_net reserve_${field}_keep]
  finish_bit_zero $field $clamp $set_gate $clear $keep
  return $length
}

# Both forms end alike: NAND2(NOT inner0, KEEP) becomes the outer NOR2's
# inner input.
proc finish_bit_zero {field clamp set_gate clear keep} {
  connect $set_gate A [dict get $clamp inner_zero]
  connect $set_gate Y [new_net reserve_${field}_set]
  connect $clear A [signal_net [$set_gate findITerm Y]]
  connect $clear B [signal_net [$keep findITerm Y]]
  connect $clear Y [new_net reserve_${field}_inner]
  set outer [dict get $clamp outer]
  connect [$outer getInst] [[$outer getMTerm] getName] [signal_net [$clear findITerm Y]]
}

dict for {field clamp} $clamps {
  set lengths [dict create]
  foreach form [dict get $forms $field] {
    set free_before $free
    set used_before $used
    dict set lengths $form [${form}_taps $field $clamp 0]
    set free $free_before
    set used $used_before
    puts [format "metal: final_%-6s %-9s taps would add about %5.0f um of wire" $field $form [dict get $lengths $form]]
  }
  set form [lindex [lsort -real -stride 2 -index 1 $lengths] 0]
  puts "metal: final_$field takes $form taps"
  ${form}_taps $field $clamp 1
}

# Used spares keep dont_touch, as they had it.
foreach entry $used {
  [lindex $entry 0] setDoNotTouch 1
}

# ============================================================================
# Results
# ============================================================================
set channel [open $out/spares.tsv w]
puts $channel "spare\tcell\tfield\tfunction\tx_um\ty_um"
foreach entry $used {
  lassign $entry inst function field role
  puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $field $role {*}[lmap value [centre $inst] { format %.2f $value }]] \t]
  puts [format "metal: spare %-22s %-16s %-6s at (%7.2f, %7.2f)  %s" [$inst getName] [[$inst getMaster] getName] $field {*}[centre $inst] $role]
}
close $channel

# The outer NOR2 of each bit 0, through which every changed path runs
set channel [open $out/clamp.txt w]
dict for {field clamp} $clamps {
  puts $channel "$field\t[[[dict get $clamp outer] getInst] getName]"
}
close $channel

write_nets $out/nets.txt
puts "metal: [llength $used] spares used, [dict size $rerouted] nets routed again whole, [dict size $tapped] nets tapped"
write_def $out/patched.def
