# ============================================================================
# pdn.tcl : partition power grid
# ============================================================================
# Metal1 rails along the rows, vertical TopMetal1 straps, which are the
# partition's supply pins, and horizontal Metal5 straps over the SRAMs. The
# SRAMs' own supplies run upright on Metal4 (VDD!, VDDARRAY!, VSS!), and the
# Metal5 straps cross them.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The Metal5 straps lie over the SRAMs alone. Over the logic they would join
# no rail, because the rails take their vias from TopMetal1, and they would
# only close Metal5 tracks in the gaps between the SRAM rows, which carry the
# front and back regions' traffic to the west column. An SRAM's VDD! pins
# reach only 38.8 um in from its pin edge, so a pair of straps every 30.24 um
# crosses them on every SRAM, whichever way up it lies.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 30.24 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
