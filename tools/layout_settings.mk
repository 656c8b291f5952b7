# ============================================================================
# layout_settings.mk : laypnr's own options in the levels' settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Bounds that laypnr's tree builder takes beyond OpenROAD's options. The
# partition's leaves aim at 0.15 ns of slew at the slow corner.
CTS_BOUNDS_dfe_partition = -max_skew 0.15 -max_slew 0.15
CTS_BOUNDS_dfe_top       = -max_skew 0.15
