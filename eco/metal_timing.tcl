# ============================================================================
# metal_timing.tcl : one mode at one corner, changed paths apart
# ============================================================================
# Settings come from the environment (METAL_*). The routed database is timed
# with its extracted parasitics of the corner, as sign-off times it, one
# corner a session. Every changed path runs through the outer NOR2 of a
# clamp's bit 0 (METAL_CLAMP), so those paths are reported apart. The same
# script times the base, whose clamp gates have the same names.

foreach name {METAL_DB METAL_LIBS METAL_SPEF METAL_SDC METAL_CLAMP METAL_TITLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR metal_timing: $name is not set"
    exit 1
  }
}

foreach library $::env(METAL_LIBS) {
  read_liberty $library
}
read_db $::env(METAL_DB)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(METAL_SPEF)

proc worst {check args} {
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return [list "" ""]
  }
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set failed 0
foreach check {max min} title {setup hold} {
  lassign [worst $check] slack endpoint
  puts [format "timing: %-6s %-5s all paths      %8.3f ns  %s" $::env(METAL_TITLE) $title $slack $endpoint]
  if {$slack < 0} {
    set failed 1
  }
}

# Each line names a clamp's field and gate, or (revision B) a label and a
# pin. A pin that the layout does not have is reported as absent where
# METAL_ABSENT allows it, as the base lacks the revision's new paths.
set channel [open $::env(METAL_CLAMP) r]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] field gate
  if {[string first / $gate] < 0} {
    set pin $gate/Y
    set label "$field bit 0"
  } else {
    set pin $gate
    set label $field
  }
  set absent_allowed [expr {[info exists ::env(METAL_ABSENT)] && $::env(METAL_ABSENT) ne ""}]
  if {$absent_allowed && ([get_pins -quiet $pin] eq "" || [lindex [worst max -through [get_pins $pin]] 0] eq "")} {
    puts [format "timing: %-6s %-5s %-14s %8s     %s" $::env(METAL_TITLE) "" $label "no path" $pin]
    continue
  }
  foreach check {max min} title {setup hold} {
    lassign [worst $check -through [get_pins $pin]] slack endpoint
    if {$slack eq ""} {
      puts "FAIL  timing no path through $pin"
      exit 1
    }
    puts [format "timing: %-6s %-5s %-14s %8.3f ns  %s" $::env(METAL_TITLE) $title $label $slack $endpoint]
  }
}
close $channel

if {$failed} {
  puts "FAIL  timing $::env(METAL_TITLE) has negative slack"
  exit 1
}
puts "PASS  timing $::env(METAL_TITLE)"
