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

set joined 0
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
