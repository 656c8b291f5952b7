# ============================================================================
# top_region_members.tcl : new buffers join the region that they serve
# ============================================================================
# A region keeps every cell that is not its member out, and buffers added
# after synthesis belong to no region, so they would be pushed out of the
# unit that they serve and into the channels. A cell outside all regions
# joins a region when every region among its neighbours is that one; the
# step repeats so that chains of buffers follow. Repeaters between two
# regions, cells that touch no region, and cells that would fill their region
# beyond 75%, stay free.

set block [ord::get_db_block]

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}

set fill_limit 0.75
set group_of {}
set room {}
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  set used 0.0
  foreach inst [$group getInsts] {
    dict set group_of [$inst getId] $group
    set used [expr {$used + [cell_area $inst]}]
  }
  dict set room [$group getName] [expr {$fill_limit * $area - $used}]
}

# Nets with more pins than this are left out as neighbours, so that a clock
# or reset buffer is not drawn into a region by a few of its loads alone.
set max_pins 64

set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $group_of [$inst getId]]} continue
  lappend free $inst
}

# A cell between a port and a partition pin, such as a port buffer of a
# partition's scan chain, meets no region. It takes the region nearest to
# the partition pin, or the placer may park it in a channel, from where its
# wires run back out to the pin edge.
proc distance_to {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  expr {$dx + $dy}
}

set joined 0
set left {}
foreach inst $free {
  set pin NULL
  set regions_met 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        set pin $other
      } elseif {[dict exists $group_of [[$other getInst] getId]]} {
        incr regions_met
      }
    }
  }
  if {$pin eq "NULL" || $regions_met} {
    lappend left $inst
    continue
  }
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest NULL
  foreach group [$block getGroups] {
    set distance [distance_to [lindex [[$group getRegion] getBoundaries] 0] $x $y]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  if {$nearest ne "NULL" && [dict get $room [$nearest getName]] > [cell_area $inst]} {
    dict set room [$nearest getName] [expr {[dict get $room [$nearest getName]] - [cell_area $inst]}]
    $nearest addInst $inst
    dict set group_of [$inst getId] $nearest
    incr joined
  } else {
    lappend left $inst
  }
}
set free $left

set changed 1
while {$changed} {
  set changed 0
  set left {}
  foreach inst $free {
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} continue
      foreach other [$net getITerms] {
        set id [[$other getInst] getId]
        if {[dict exists $group_of $id]} {
          dict set groups [[dict get $group_of $id] getName] [dict get $group_of $id]
        }
      }
    }
    set group [lindex [dict values $groups] 0]
    if {[dict size $groups] == 1 && [dict get $room [$group getName]] > [cell_area $inst]} {
      dict set room [$group getName] [expr {[dict get $room [$group getName]] - [cell_area $inst]}]
      $group addInst $inst
      dict set group_of [$inst getId] $group
      incr joined
      set changed 1
    } else {
      lappend left $inst
    }
  }
  set free $left
}
puts "Region members: $joined cells joined a region, [llength $free] stay free"
