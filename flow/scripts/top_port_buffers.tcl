# ============================================================================
# top_port_buffers.tcl : port buffers that join their units' regions
# ============================================================================
# The flow's own port buffering comes too late for the regions to take the
# new buffers in, so the ports are buffered here, ahead of global placement.

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

buffer_ports

# The later buffer removal and repairs would take the port buffers out again
# and leave flops on the ports, so they are kept. Their nets can still be
# buffered beyond them.
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
puts "Port buffers kept: [llength $port_buffers]"

source [file join [file dirname [info script]] top_region_members.tcl]
