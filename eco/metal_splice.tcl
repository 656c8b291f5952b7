#!/usr/bin/env tclsh
# ============================================================================
# metal_splice.tcl : routed nets spliced into the patched DEF
# ============================================================================
# The patched DEF keeps every held wire as an ordinary net. Each net that
# the scratch session routed takes that session's statement, which must
# join exactly the pins that the patched DEF gives it.

set options [dict create -patched "" -routed "" -nets "" -out ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL  splice unknown option $name"
    exit 1
  }
  dict set options $name $value
}
foreach name {-patched -routed -nets} {
  if {![file readable [dict get $options $name]]} {
    puts "FAIL  splice [dict get $options $name] is missing"
    exit 1
  }
}

# Statements of the NETS section by net name, each with its line numbers in
# the file
proc read_nets {path} {
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  set nets [dict create]
  set inside 0
  set start -1
  set number -1
  foreach line $lines {
    incr number
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {$start < 0 && [regexp {^\s*- (\S+)} $line -> name]} {
      set start $number
    }
    if {$start >= 0 && [string index [string trimright $line] end] eq ";"} {
      dict set nets $name [list $start $number [join [lrange $lines $start $number] \n]]
      set start -1
    }
  }
  return [list $lines $nets]
}

proc pins {statement} {
  set head [lindex [split $statement +] 0]
  lsort [regexp -all -inline {\( \S+ \S+ \)} $head]
}

lassign [read_nets [dict get $options -patched]] lines patched
lassign [read_nets [dict get $options -routed]] routed_lines routed

set channel [open [dict get $options -nets] r]
set names [lmap line [split [string trim [read $channel]] \n] { lindex [split $line \t] 0 }]
close $channel

set replaced [dict create]
foreach name $names {
  foreach {side table} [list patched $patched routed $routed] {
    if {![dict exists $table $name]} {
      puts "FAIL  splice $name is not in the $side DEF"
      exit 1
    }
  }
  lassign [dict get $patched $name] start end statement
  set new [lindex [dict get $routed $name] 2]
  if {[pins $statement] ne [pins $new]} {
    puts "FAIL  splice $name joins other pins in the routed DEF"
    exit 1
  }
  dict set replaced $start [list $end $new]
}

set channel [open [dict get $options -out] w]
set number 0
while {$number < [llength $lines]} {
  if {[dict exists $replaced $number]} {
    lassign [dict get $replaced $number] end statement
    puts $channel $statement
    set number [expr {$end + 1}]
    continue
  }
  if {$number < [llength $lines] - 1 || [lindex $lines $number] ne ""} {
    puts $channel [lindex $lines $number]
  }
  incr number
}
close $channel
puts "metal: [dict size $replaced] routed nets spliced into [dict get $options -out]"
