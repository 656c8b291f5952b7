# ============================================================================
# tapcell.tcl : rows cut around the SRAMs
# ============================================================================
# The kit's cells carry their own well ties, so no tap cells are placed. The
# rows stop short of each SRAM, so that no cell's Metal1 meets the SRAM's
# Metal1 obstruction at its edge.

cut_rows -halo_width_x 2.0 -halo_width_y 2.0
