# ============================================================================
# pdn.tcl : partition power grid
# ============================================================================
# Metal1 rails along the rows, horizontal Metal5 straps across the logic and
# the SRAMs, and vertical TopMetal1 straps, which are the partition's supply
# pins. The SRAMs' own supplies run upright on Metal4 (VDD!, VDDARRAY!,
# VSS!), and the Metal5 straps cross them.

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

# The Metal5 straps form a grid of their own: in one grid with the rails,
# the generator refuses to stack the rails' vias through them (PDN-0179).
# An SRAM's VDD! pins reach only 38.8 um in from its pin edge, so a pair of
# straps every 30.24 um (eight rows) crosses them on every SRAM, whichever
# way up it lies. Each strap runs along the middle of a row, clear of the
# other net's rail vias.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.6 -pitch 30.24 -offset 9.45
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
