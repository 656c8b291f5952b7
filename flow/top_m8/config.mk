# ============================================================================
# config.mk : flow settings of the eight-multiplier grade top
# ============================================================================

# The grade partition's abstract, timing views and GDS, as its own flow
# hands them off. They are read before the released settings, which derive
# the die from the abstract's size.
GRADE_PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
PARTITION_VIEWS := $(GRADE_PROJECT)/build/partition_m8/abstract
PARTITION_GDS   := $(GRADE_PROJECT)/build/partition_m8/final/dfe_partition.gds

# The grade keeps every setting of the released top but those below.
include $(GRADE_PROJECT)/flow/top/config.mk

export WORK_HOME          = $(PROJECT_DIR)/build/top_m8
export VERILOG_TOP_PARAMS = MULTIPLIERS 8

# The grade is built on the updated kit from synthesis on (make kit-update),
# so its netlist never holds a banned cell.
export PLATFORM_DIR   = $(PROJECT_DIR)/build/kit_update/platform/ihp-sg13g2
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                        sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_o21ai_1

# ============================================================================
# Floorplan
# ============================================================================
# The released rules give the grade die from the partition abstract's size,
# so they stand unchanged. For the grade partition's 1,470.72 x 1,190.70 um:
# Width:   300 + 2.5 x 1,470.72 = 3,976.80 um.
# Height:  2 x 1,190.70 + 40 + 60 + 2 x 2.88 = 2,487.16 um, and 1.6 times
#          that is 3,979.46 um, which is wider and sets the width, rounded up
#          to 8,291 sites: 3,979.68 x 2,487.30 um.
# Cluster: columns at 199.68 and 1,710.24 um, so the cluster ends at
#          3,180.96 um. The keep-out's west edge, 0.8 W on the site grid, is
#          3,183.36 um, 2.40 um east of the north-east partition, whose pin
#          zone ends 94.5 um below the keep-out.

# The packed west stream makes the collector 2.3 times larger, so the dealer
# and the collector fill the strip around the channel's mouth, where the
# link stream's 55 pins would otherwise enter and run north to the FIFO.
export LINK_PINS = fifo

# Beside the channel's mouth the dealer's and the collector's own nets fill
# the strip's vertical tracks, and under four of its six TopMetal1 straps
# the via stacks leave 11 or 12 of 19 tracks a gcell edge (run g13). The
# rails of these rows are fed by the middle strap of each net alone.
export STRIP_WINDOW = 1160 1325
export POST_PDN_TCL = $(SCRIPTS)/top_strip_vias.tcl

# Signals route on Metal2 to TopMetal1 outside the partitions, as in the
# released top. The layers stand here too, because the floorplan check reads
# them from this file.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ============================================================================
# Placement
# ============================================================================
# Spare cells for metal-only changes, made after global placement
# (spare_cells.tcl), in full clusters over the strip, the column and the
# reset control's place in the south band. The channels' repeaters are left
# to the clusters at the ends of the strip and the column, so none goes into
# a channel.
export SPARE_CELLS         = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 \
                             sg13g2_nand4_1 sg13g2_nor4_2 sg13g2_and2_2 sg13g2_or2_2 \
                             sg13g2_xor2_1 sg13g2_mux2_2
export SPARE_REACH         = 150
export SPARE_TIE_LOW       = sg13g2_tielo
export SPARE_TIE_HIGH      = sg13g2_tiehi
export SPARE_TIE_FANOUT    = 8
export SPARE_FLOP          = sg13g2_dfrbp_1
export SPARE_FLOPS         = 5
export SPARE_CLOCK         = clk_core
export SPARE_SKIP_CHANNELS = 1

# The strip's cells move up to 6 um between global placement and the
# routed layout (the link FIFO's at its east edge), where the partition's
# move under 4 um, so the top covers its cells within 142 um.
export SPARE_DRIFT = 8

# ============================================================================
# Clock tree and repair
# ============================================================================
# No kit-update reserve is kept, since the grade has no ECO. The setup
# margin covers the released top's flow reading 0.16 ns better than
# sign-off on the same routed layout (run t15: +1.37 against +1.211 ns).
# Hold keeps 0.1 ns, because the top's own extraction read hold up to
# 0.087 ns better than sign-off's (run e03).
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN  = 0.1

# Detailed routing can take an end below that margin (run r08). A margin of
# 0.15 ns at that repair took 570 hold buffers against 37 and left 523
# overflow edges on r08's build, so the ends that detailed routing takes
# below 0.05 ns are repaired on the routed wiring instead.
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/top_routed_hold.tcl
export ROUTED_HOLD_MARGIN    = 0.05
export ROUTED_HOLD_RULES     = $(PROJECT_DIR)/build/kit_update/openrcx/IHP_rcx_patterns.rules
