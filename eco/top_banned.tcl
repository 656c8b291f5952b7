# ============================================================================
# top_banned.tcl : banned instances and their paths in the top
# ============================================================================
# Runs on the kit as released, whose Liberty still times the banned cells.
# Settings come from the environment (BANNED_*), and the parasitics from
# BANNED_SPEF or, without it, from the placement and BANNED_RC.

foreach name {BANNED_DEF BANNED_LEFS BANNED_LIBS BANNED_SDC BANNED_LIST BANNED_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR top_banned: $name is not set"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Layout, views and parasitics
# ----------------------------------------------------------------------------
foreach lef $::env(BANNED_LEFS) {
  read_lef $lef
}
foreach library $::env(BANNED_LIBS) {
  read_liberty $library
}
read_def $::env(BANNED_DEF)

set ::clock_tree_built 1
read_sdc $::env(BANNED_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(BANNED_SPEF)] && $::env(BANNED_SPEF) ne ""} {
  read_spef $::env(BANNED_SPEF)
  set parasitics "extracted ([file tail $::env(BANNED_SPEF)])"
} else {
  source $::env(BANNED_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "banned: parasitics $parasitics"

# ----------------------------------------------------------------------------
# Banned instances by cell
# ----------------------------------------------------------------------------
set channel [open $::env(BANNED_LIST) r]
set banned [regexp -all -inline {\S+} [read $channel]]
close $channel

set counts [dict create]
foreach cell $banned {
  dict set counts $cell 0
}
foreach instance [[ord::get_db_block] getInsts] {
  set master [[$instance getMaster] getName]
  if {[dict exists $counts $master]} {
    dict incr counts $master
  }
}
set total 0
dict for {cell count} $counts {
  puts [format "banned: %-22s %6d" $cell $count]
  incr total $count
}
puts [format "banned: %-22s %6d" total $total]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach check {max min} title {setup hold} {
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  puts [format "banned: worst %s %.3f ns (%s to %s)" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The top holds no SRAM, so the paths that leave and enter the partitions
# stand in for the partition's SRAM-output paths.
set partitions [get_cells -filter "ref_name == dfe_partition" *]
foreach {title direction} {"from a partition output" -from "into a partition input" -to} {
  set path [lindex [find_timing_paths $direction $partitions -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "banned: no setup path $title"
    continue
  }
  puts [format "banned: worst setup %s %.3f ns (%s to %s)" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Banned cells on the worst path to each of the worst endpoints
set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1]
set most 0
set with_banned 0
foreach path $paths {
  set on_path 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    if {[get_property [$pin instance] ref_name] in $banned} {
      incr on_path
    }
  }
  set most [expr {max($most, $on_path)}]
  if {$on_path} {
    incr with_banned
  }
}
puts "banned: $with_banned of the [llength $paths] worst paths hold banned cells, at most $most on one"

# ----------------------------------------------------------------------------
# Inputs of the two-input pairs
# ----------------------------------------------------------------------------
# The ECO rebuilds an AND-OR-invert cell of two pairs as an AND-OR-invert of
# one pair fed by a gate of the other. The pair with the lower setup slack
# is kept on the output gate, so the added stage lies on the faster inputs.
set table [open $::env(BANNED_TABLE) w]
puts $table [join {instance cell first_pair_slack_ns second_pair_slack_ns output_pair} \t]
foreach cell {sg13g2_a22oi_1 sg13g2_a221oi_1} {
  foreach instance [get_cells -filter "ref_name == $cell" *] {
    set slacks [dict create A 1e30 B 1e30]
    foreach pin [get_pins -of_objects $instance] {
      set name [get_property $pin lib_pin_name]
      if {[regexp {^([AB])[12]$} $name -> pair]} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          dict set slacks $pair [expr {min([dict get $slacks $pair], $slack)}]
        }
      }
    }
    set output [expr {[dict get $slacks B] < [dict get $slacks A] ? "B" : "A"}]
    puts $table [join [list [get_full_name $instance] $cell \
      [format %.4g [dict get $slacks A]] [format %.4g [dict get $slacks B]] $output] \t]
  }
}
close $table
puts "banned: pair table $::env(BANNED_TABLE)"
