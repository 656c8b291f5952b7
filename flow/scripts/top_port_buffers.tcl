# ============================================================================
# top_port_buffers.tcl : port buffers that join their units' regions
# ============================================================================
# The flow's own port buffering comes too late for the regions to take the
# new buffers in, so the ports are buffered here, ahead of global placement.

buffer_ports
source [file join [file dirname [info script]] top_region_members.tcl]
