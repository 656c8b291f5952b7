# ============================================================================
# pin_placement.tcl : partition pins on the south part of the west edge
# ============================================================================
# Every signal pin lies on the west edge, within the southern 40% of it. The
# groups run from south to north in the order of the data flow: test and
# clock first, then the bus from the dealer, then the results, which leave
# from the back end above.

set block     [ord::get_db_block]
set die       [$block getDieArea]
set dbu       [$block getDefUnits]
set die_x     [expr {[$die xMin] / double($dbu)}]
set die_y     [expr {[$die yMin] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]

set track     0.42
set pin_zone  [expr {$die_y + 0.4 * ($die_top - $die_y)}]

set pin_groups {
  {scan_in[*]}
  {scan_out[*]}
  {scan_en scan_mode}
  {rst_core_n}
  {clk_core}
  {bus_valid bus_kind[*] bus_data[*] bus_ready}
  {result_ready result_valid result_data[*]}
}

# Ports of one pattern in the order of their bit index
proc ports_by_index {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> index_a
    regexp {\[(\d+)\]$} $b -> index_b
    expr {[info exists index_a] && [info exists index_b] ? $index_a - $index_b : [string compare $a $b]}
  }}} $names
}

# Pins sit on every eighth Metal3 track where the zone allows, else on the
# widest pitch that fits, with four spare tracks between groups and ten
# pitches clear of the corner.
set pin_count 0
foreach group $pin_groups {
  foreach pattern $group {
    incr pin_count [llength [get_ports $pattern]]
  }
}
set group_gap [expr {4 * $track}]
set gaps      [expr {[llength $pin_groups] * $group_gap}]
for {set tracks 8} {$tracks > 2} {incr tracks -1} {
  set pin_pitch [expr {$tracks * $track}]
  if {$die_y + ($pin_count + 10) * $pin_pitch + $gaps <= $pin_zone} break
}

set y [expr {$die_y + 10 * $pin_pitch}]
foreach group $pin_groups {
  foreach pattern $group {
    foreach name [ports_by_index $pattern] {
      place_pin -pin_name $name -layer Metal3 -location [list $die_x $y] -force_to_die_boundary
      set y [expr {$y + $pin_pitch}]
    }
  }
  set y [expr {$y + $group_gap}]
}

if {$y > $pin_zone} {
  error "partition pins reach y = $y um, beyond the southern 40% of the west edge ($pin_zone um)"
}
puts [format "Partition pins: %d on the west edge, %.2f um apart, up to y = %.2f um of %.2f um" \
  $pin_count $pin_pitch $y $pin_zone]
