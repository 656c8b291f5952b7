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

set routed [dict create]
set channel [open $::env(METAL_NETS) r]
foreach line [split [string trim [read $channel]] \n] {
  set net [$block findNet [lindex [split $line \t] 0]]
  if {$net eq "NULL"} {
    puts "FAIL  nets [lindex [split $line \t] 0] is not in the patched layout"
    exit 1
  }
  dict set routed [$net getName] $net
}
close $channel

# ============================================================================
# Held wiring
# ============================================================================
# Each wire and via keeps its exact shape, taken from the wire's own shape
# list, and a via keeps its origin.
proc hold_net {net} {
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
        set frame [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$frame xMin]}] \
          [expr {[$shape yMin] - [$frame yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
    hold_net $net
    lappend held $net
  }
}
puts "metal: [llength $held] nets held, [dict size $routed] nets to route"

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
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getUpperLayer] : [$shape getTechLayer]}]
    if {[$layer getName] ni $allowed} {
      puts "FAIL  route $name has a shape on [$layer getName]"
      exit 1
    }
  }
  set length [expr {$length + [$wire getLength] / double([$block getDefUnits])}]
}
puts [format "metal: %d nets routed, %.0f um of wire, 0 violations" [dict size $routed] $length]

# The held shapes are taken off before writing, since the routed nets are
# all that is read back, and DEF cannot carry some of the held patches.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $out/routed.def
