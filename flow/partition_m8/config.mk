# ============================================================================
# config.mk : flow settings of the eight-multiplier grade partition
# ============================================================================

# The grade keeps every setting of the released partition but those below.
include $(dir $(lastword $(MAKEFILE_LIST)))../partition/config.mk

export WORK_HOME          = $(PROJECT_DIR)/build/partition_m8
export VERILOG_TOP_PARAMS = MULTIPLIERS 8

# The grade is built on the updated kit from synthesis on (make kit-update),
# so its netlist never holds a banned cell.
export PLATFORM_DIR   = $(PROJECT_DIR)/build/kit_update/platform/ihp-sg13g2
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                        sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_o21ai_1

# ============================================================================
# Floorplan
# ============================================================================
# The first layout on the planned 1,500.00 x 1,213.38 um outline (run g01)
# reached 648,833 um2 of cells at global route, 1.208 times the synthesized
# 537,035 um2, where the plan had taken the ECO layout's 1.2865. Without the
# kit-update reserve the repairs add far less, so that outline read 48.8%.
# The outline is sized again from the measured area, aimed at 51.5% to keep
# room under the 52% limit for detailed routing.
# Core:   648,833 / 0.515 = 1,259,870 um2 of free core, and 1,728,852 um2
#         with the 468,982 um2 of SRAMs.
# Aspect: the die is 300 + 2.5 P wide and 2 H + 105.76 high for a partition
#         of P x H, so the die's 1.6:1 gives P = 1.28 H - 52.31.
# Size:   (P - 7.68) (H - 7.56) = 1,728,852 gives H = 1,189.56 um, so
#         315 rows of 3.78 um (1,190.70 um), and P = 1,470.33 um, so 3,064
#         sites of 0.48 um (1,470.72 um).
# Width:  west column 589.76 + halo 40 + two banks 2 x 416.64, with the
#         released margins of one row and eight sites.
# Check:  core 1,463.04 x 1,183.14 = 1,730,981 um2, less the SRAMs
#         1,261,999 um2, for 648,833 um2 of cells: 51.4%.
export DIE_AREA  = 0 0 1470.72 1190.70
export CORE_AREA = 3.84 3.78 1466.88 1186.92

# The released setting, named again because the floorplan check reads it
# from this file
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Placement
# ============================================================================
# Spare cells for metal-only changes, made after global placement
# (spare_cells.tcl). Every cluster holds the common kinds at drive 2 where
# the library has one, and about one in three also the rarer NOR4, XOR2 and
# MUX2. Every cell has a cluster within 150 um and a full cluster within
# 250 um, which keeps the spares near 4,900 um2 under the 52% limit: full
# clusters within 150 um of every cell would take about 6,000 um2, with
# 6,579 um2 of headroom at the grade's 51.5%.
export SPARE_CELLS      = sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 \
                          sg13g2_nand4_1 sg13g2_and2_2 sg13g2_or2_2
export SPARE_RARE_CELLS = sg13g2_nor4_2 sg13g2_xor2_1 sg13g2_mux2_2
export SPARE_REACH      = 150
export SPARE_FULL_REACH = 250
export SPARE_TIE_LOW    = sg13g2_tielo
export SPARE_TIE_HIGH   = sg13g2_tiehi
export SPARE_TIE_FANOUT = 8
export SPARE_FLOP       = sg13g2_dfrbp_1
export SPARE_FLOPS      = 8
export SPARE_CLOCK      = clk_core

# A change to the path-length clamp behind the interpolator's final sums
# needs a 15-input AND and a gate or two for each path length: four NAND4
# into a NOR4, then a NOR2 and an AND2 for the overflow and bit 0, about
# seven gates. Each path length's registers get a full cluster that holds
# them, with one more of each for a second change.
export SPARE_ANCHORS      = u_bicubic_interpolator.final_first* u_bicubic_interpolator.final_second*
export SPARE_ANCHOR_CELLS = sg13g2_nand4_1 5 sg13g2_nor4_2 2 sg13g2_nor2_2 2 sg13g2_and2_2 2 sg13g2_inv_2 2

# ============================================================================
# Clock tree and repair
# ============================================================================
# No kit-update reserve is kept, since the grade has no ECO. The margins
# come from the correlation with sign-off measured on the routed partition
# (the kit-update ECO's own timing read up to 0.041 ns too good in setup and
# 0.012 ns in hold).
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.02

# The SRAM inputs keep the released 0.15 ns of hold margin, because
# sign-off's fast corner with its minimum RC reads them about 30 ps shorter
# than the flow. Their clock pins take the clock's 0.05 ns of hold
# uncertainty plus the 0.13 ns between the two margins (post_cts.tcl).
export SRAM_HOLD_UNCERTAINTY = 0.18
