# ============================================================================
# top_tapcell.tcl : top rows cut around the partitions
# ============================================================================
# The kit's cells carry their own well ties, so no tap cells are placed. The
# rows stop 4 um short of every partition: the rail of a row closer than that
# to a partition edge gets no via stack up to the TopMetal1 straps.

cut_rows -halo_width_x 4.0 -halo_width_y 4.0
