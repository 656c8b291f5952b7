# ============================================================================
# port_registers.tcl : port registers beside their pins
# ============================================================================
# Every data input is captured, and every data output launched, by a
# register next to its pin. Global placement pulls these registers towards
# the logic behind them, so each is put back beside its pin, east of the
# port buffer; detailed placement legalizes them and the repairs buffer the
# longer nets behind them. Ports that reach no register directly are
# reported.

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set offset [expr {round(12.0 * $dbu)}]

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Registers that a net reaches through buffers alone, on their data pins
proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[registers_after [[$inst findITerm X] getNet]]
    } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

# The register that drives a net through buffers alone
proc register_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      return [register_before [[$inst findITerm A] getNet]]
    }
    if {[is_register $inst]} {
      return $inst
    }
  }
  return {}
}

set moved 0
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(bus_|result_)} $name]} continue
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_after $net]
  } else {
    set registers [register_before $net]
  }
  if {![llength $registers]} {
    lappend unregistered $name
    continue
  }
  set pin [$bterm getBBox]
  set y [$pin yMin]
  set x [expr {[$pin xMax] + $offset}]
  foreach inst $registers {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr moved
  }
}
puts "Port registers: $moved placed beside their pins"
if {[llength $unregistered]} {
  puts "Ports without a register of their own: [join $unregistered {, }]"
}
