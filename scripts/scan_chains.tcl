# ============================================================================
# scan_chains.tcl : scan chain lengths traced through a netlist
# ============================================================================
# tclsh scripts/scan_chains.tcl -netlist FILE -top MODULE -chains N -out FILE
#   [-block MODULE TABLE]...
# Each chain is followed from scan_out[k] back to scan_in[k] through
# buffers, inverters and the scan data pins of scan flops. A hardened block
# (-block) adds the lengths of its own table. The table written holds one
# line a chain: index, length, inversions, first and last flop.

set netlist ""
set top ""
set chains 0
set out ""
set blocks {}

set arguments $argv
while {[llength $arguments]} {
  set arguments [lassign $arguments option]
  switch -- $option {
    -netlist { set arguments [lassign $arguments netlist] }
    -top     { set arguments [lassign $arguments top] }
    -chains  { set arguments [lassign $arguments chains] }
    -out     { set arguments [lassign $arguments out] }
    -block   { set arguments [lassign $arguments module table]; lappend blocks $module $table }
    default  { set chains 0; break }
  }
}

set failures 0

proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

proc finish {} {
  puts "scan chains: $::failures failed"
  exit [expr {$::failures > 0 ? 1 : 0}]
}

if {$netlist eq "" || $top eq "" || $chains < 1 || $out eq ""} {
  fail "usage: -netlist FILE -top MODULE -chains N -out FILE \[-block MODULE TABLE\]"
  finish
}

# ----------------------------------------------------------------------------
# Tables of hardened blocks
# ----------------------------------------------------------------------------
set block_modules {}
foreach {module table} $blocks {
  if {![file readable $table]} {
    fail "block table $table of $module is missing"
    finish
  }
  lappend block_modules $module
  set handle [open $table]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [llength $line] < 3} {
      continue
    }
    set block_length($module,[lindex $line 0]) [lindex $line 1]
    set block_inversions($module,[lindex $line 0]) [lindex $line 2]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if {![file readable $netlist]} {
  fail "netlist $netlist is missing"
  finish
}
set handle [open $netlist]
set text [read $handle]
close $handle

regsub -all {/\*.*?\*/} $text "" text
regsub -all {//[^\n]*} $text "" text

set start [string first "module $top " $text]
if {$start < 0} {
  set start [string first "module $top(" $text]
}
if {$start < 0} {
  fail "module $top is not in $netlist"
  finish
}
set end [string first "endmodule" $text $start]
set body [string range $text $start $end]

# Escaped names lose their backslash and closing space, so that a net reads
# the same wherever it is written.
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string trim $text]
}

# Pins and the nets on them, a bus connected by concatenation bit by bit
proc pin_nets {connections} {
  set pins {}
  set pattern {\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^\}]*\}|(?:\\\S+\s*|[^()\s]*))\s*\)}
  foreach {all pin net} [regexp -all -inline $pattern $connections] {
    set net [string trim $net]
    if {[string index $net 0] eq "\{"} {
      set bits [lmap bit [split [string trim $net "\{\} \n\t"] ","] { net_name $bit }]
      set width [llength $bits]
      for {set index 0} {$index < $width} {incr index} {
        lappend pins "$pin\[[expr {$width - 1 - $index}]\]" [lindex $bits $index]
      }
    } elseif {$net ne ""} {
      lappend pins $pin [net_name $net]
    }
  }
  return $pins
}

# Every statement of the module
set flops {}
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
    set driver([net_name $target]) [list assign [net_name $source]]
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_\[\]]*)\s*\((.*)\)$} $statement -> cell instance connections]} {
    continue
  }
  if {$cell in {module input output wire inout}} {
    continue
  }
  set instance [net_name $instance]
  array unset pin
  array set pin [pin_nets $connections]

  if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
    set driver($pin(X)) [list buffer $pin(A) $instance]
  } elseif {[regexp {^sg13g2_inv_} $cell]} {
    set driver($pin(Y)) [list inverter $pin(A) $instance]
  } elseif {[regexp {^sg13g2_sdf} $cell]} {
    lappend flops $instance
    set scan_data [expr {[info exists pin(SCD)] ? $pin(SCD) : "(open SCD of $instance)"}]
    if {[info exists pin(Q)]} {
      set driver($pin(Q)) [list flop $scan_data $instance]
    }
    if {[info exists pin(Q_N)]} {
      set driver($pin(Q_N)) [list flop_inverted $scan_data $instance]
    }
  } elseif {$cell in $block_modules} {
    foreach name [array names pin scan_out*] {
      regexp {\[(\d+)\]} $name -> bit
      if {![info exists block_length($cell,$bit)]} {
        fail "$instance: chain $bit of $cell has no length in its table"
        continue
      }
      set scan_data [expr {[info exists pin(scan_in\[$bit\])] ? $pin(scan_in\[$bit\]) : "(open scan_in\[$bit\] of $instance)"}]
      set driver($pin($name)) [list block $scan_data "$instance chain $bit" $block_length($cell,$bit) $block_inversions($cell,$bit)]
    }
  } else {
    foreach output {X Y Q Q_N GCLK L_HI L_LO Z A_DOUT} {
      foreach name [array names pin $output*] {
        set driver($pin($name)) [list other {} "$instance ($cell)"]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set table [open $out w]
puts $table "# chain length inversions first last"
set details [open [file rootname $out].flops w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set source "scan_in\[$chain\]"
  set length 0
  set inversions 0
  set order {}
  set ok 1
  while {$net ne $source} {
    if {![info exists driver($net)]} {
      fail "chain $chain: net $net has no driver on a scan path"
      set ok 0
      break
    }
    lassign $driver($net) kind input instance block_chain block_inverted
    switch -- $kind {
      assign   -
      buffer   { }
      inverter { incr inversions }
      flop     -
      flop_inverted {
        if {[info exists chain_of($instance)]} {
          fail "chain $chain: $instance is already on chain $chain_of($instance)"
          set ok 0
          break
        }
        set chain_of($instance) $chain
        lappend order $instance
        incr length
        if {$kind eq "flop_inverted"} {
          incr inversions
        }
      }
      block {
        lappend order $instance
        incr length $block_chain
        incr inversions $block_inverted
      }
      default {
        fail "chain $chain: net $net is driven by $instance, which is not on a scan path"
        set ok 0
        break
      }
    }
    set net $input
  }
  if {!$ok} {
    continue
  }
  if {$length == 0} {
    fail "chain $chain: no scan flop between $source and scan_out\[$chain\]"
    continue
  }
  set order [lreverse $order]
  puts $table [format "%-3d %6d %2d  %s  %s" $chain $length [expr {$inversions % 2}] [lindex $order 0] [lindex $order end]]
  puts $details "chain $chain length $length"
  foreach flop $order {
    puts $details "  $flop"
  }
  puts [format "chain %-3d %6d flops  %s .. %s" $chain $length [lindex $order 0] [lindex $order end]]
}
close $details
close $table

# Every scan flop of the netlist on exactly one chain
set off_chain [lmap flop $flops { expr {[info exists chain_of($flop)] ? [continue] : $flop} }]
if {[llength $off_chain]} {
  fail "[llength $off_chain] of [llength $flops] scan flops are on no chain, first [lindex $off_chain 0]"
}
puts "[llength $flops] scan flops in $top, [array size chain_of] on chains"

finish
