# ============================================================================
# metal_route.tcl : changed nets routed beside held wiring
# ============================================================================
# Scratch session on the patched DEF of metal_eco.tcl. Every net that keeps
# its pins becomes a special net whose wires and vias are fixed shapes, so
# that the router can neither move nor rip them up, and only the nets that
# metal_eco.tcl listed are routed, on Metal2 to Metal4 above the pins of
# Metal1. The result is read only for those nets' wiring (metal_splice.tcl).

foreach name {METAL_DEF METAL_LEFS METAL_NETS METAL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR metal_route: $name is not set"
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

# Nets routed again whole, and tapped nets with their new pins
set routed [dict create]
set branches [dict create]
set channel [open $::env(METAL_NETS) r]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name mode pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL  nets $name is not in the patched layout"
    exit 1
  }
  if {$mode eq "branch"} {
    dict set branches $name [split $pins ";"]
  } else {
    dict set routed $name $net
  }
}
close $channel

# ============================================================================
# Held wiring
# ============================================================================
# Each wire and via keeps its exact shape, taken from the wire's own shape
# list, and a via keeps its origin. Metal1 and the cuts of Via1 over a box
# of CLEAR are left out of the scratch session.
proc hold_net {net {clear {}}} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net FIXED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      set landing [expr {[$layer getName] eq "Metal1" && [overlaps $shape $clear]}]
      if {[$shape isVia]} {
        set frame [$via getBBox]
        set x [expr {[$shape xMin] - [$frame xMin]}]
        set y [expr {[$shape yMin] - [$frame yMin]}]
        if {!$landing} {
          odb::dbSBox_create $special $via $x $y NONE
          continue
        }
        # A via that lands on the pin keeps its Metal2 pad alone, so that the
        # held wire keeps its shape above Metal1.
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq [$via getTopLayer]} {
            odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
          }
        }
      } elseif {!$landing} {
        odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

proc overlaps {shape boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
      return 1
    }
  }
  return 0
}

# A tapped net keeps its wires, less their landing on its driver's pin. A
# branch net takes over the driver and the new pins, so that the router
# joins them beside the held wires, and metal_splice.tcl adds the branch's
# wiring to the tapped net. The driver serves as the branch's root because
# a register's output pin has room for a second access, where the small
# input pins of the clamp's gates were seen to have none left.
set held {}
set channel [open $out/branches.tsv w]
set index 0
dict for {name pins} $branches {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "FAIL  nets tapped net $name has no driver"
    exit 1
  }
  set box [$driver getBBox]
  hold_net $net [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  lappend held $net
  set branch [odb::dbNet_create $block metal_branch_$index]
  $branch setSigType SIGNAL
  foreach iterm [concat [list $driver] [lmap pin $pins { [$block findInst [lindex $pin 0]] findITerm [lindex $pin 1] }]] {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set routed [$branch getName] $branch
  puts $channel "$name\t[$branch getName]"
  incr index
}
close $channel

foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
    hold_net $net
    lappend held $net
  }
}
puts "metal: [llength $held] nets held, [dict size $routed] nets to route, [dict size $branches] of them branches"

# ============================================================================
# Routing
# ============================================================================
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
global_route -verbose

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -output_drc $out/route_drc.rpt -verbose 1

# ============================================================================
# Routed nets
# ============================================================================
# The router must end clean, and every routed net with two pins or more
# must have its wire, on Metal1 to Metal4 and their vias alone.
if {[file size $out/route_drc.rpt] > 0} {
  puts "FAIL  route violations in $out/route_drc.rpt"
  exit 1
}
set allowed {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}
set length 0
set used [dict create]
dict for {name net} $routed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      puts "FAIL  route $name has $pins pins and no wire"
      exit 1
    }
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [$via getBottomLayer] [[$via getBottomLayer] getUpperLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      if {[$layer getName] ni $allowed} {
        puts "FAIL  route $name has a shape on [$layer getName]"
        exit 1
      }
      dict set used [$layer getName] 1
    }
  }
  set length [expr {$length + [$wire getLength] / double([$block getDefUnits])}]
}
puts [format "metal: %d nets routed, %.0f um of wire, 0 violations" [dict size $routed] $length]

# The masks that the revision re-makes: the layers of the new wiring and of
# the wiring taken off the nets routed again whole
set channel [open $::env(METAL_NETS) r]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name mode pins layers
  if {$mode eq "whole"} {
    foreach layer $layers {
      dict set used $layer 1
    }
  }
}
close $channel
set masks [lmap layer [[[ord::get_db] getTech] getLayers] {
  expr {[dict exists $used [$layer getName]] ? [$layer getName] : [continue]}
}]
puts "metal: masks re-made [join $masks {, }]"

# The held shapes are taken off before writing, since the routed nets are
# all that is read back, and DEF cannot carry some of the held patches.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $out/routed.def
