#!/usr/bin/env tclsh
# ============================================================================
# metal_splice.tcl : routed nets spliced into the patched DEF
# ============================================================================
# The patched DEF keeps every held wire as an ordinary net. Each net that
# the scratch session routed again whole takes that session's statement,
# which must join exactly the pins that the patched DEF gives it. A tapped
# net keeps its statement and gains the wiring of its branch, whose pins
# must all be its own.

set options [dict create -patched "" -routed "" -nets "" -branches "" -out ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "FAIL  splice unknown option $name"
    exit 1
  }
  dict set options $name $value
}
foreach name {-patched -routed -nets -branches} {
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

proc require {table name side} {
  if {![dict exists $table $name]} {
    puts "FAIL  splice $name is not in the $side DEF"
    exit 1
  }
}

set replaced [dict create]
set channel [open [dict get $options -nets] r]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name mode
  if {$mode ne "whole"} {
    continue
  }
  require $patched $name patched
  require $routed $name routed
  lassign [dict get $patched $name] start end statement
  set new [lindex [dict get $routed $name] 2]
  if {[pins $statement] ne [pins $new]} {
    puts "FAIL  splice $name joins other pins in the routed DEF"
    exit 1
  }
  dict set replaced $start [list $end $new]
}
close $channel

# A branch's paths follow the tapped net's own, each starting anew.
set branched 0
set channel [open [dict get $options -branches] r]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name branch
  require $patched $name patched
  require $routed $branch routed
  lassign [dict get $patched $name] start end statement
  set wiring [lindex [dict get $routed $branch] 2]
  foreach pin [pins $wiring] {
    if {$pin ni [pins $statement]} {
      puts "FAIL  splice branch $branch of $name joins $pin, which is not on $name"
      exit 1
    }
  }
  if {![regexp {\+ ROUTED (.*);\s*$} $wiring -> paths] || ![regexp {\+ ROUTED } $statement]} {
    puts "FAIL  splice $name or its branch $branch has no routed wiring"
    exit 1
  }
  set statement [regsub {\s*;\s*$} $statement ""]
  dict set replaced $start [list $end "$statement\n      NEW [string trimright $paths] ;"]
  incr branched
}
close $channel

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
puts "metal: [expr {[dict size $replaced] - $branched}] routed nets and $branched branches spliced into [dict get $options -out]"
