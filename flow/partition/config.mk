# ============================================================================
# config.mk : flow settings of the partition dfe_partition
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPTS     := $(PROJECT_DIR)/flow/scripts

include $(PROJECT_DIR)/tools/layout_settings.mk

export DESIGN_NAME = dfe_partition
export PLATFORM    = ihp-sg13g2
export WORK_HOME   = $(PROJECT_DIR)/build/partition

# ============================================================================
# Sources, libraries and constraints
# ============================================================================
# Interpolator multipliers, 6 in the frozen design (6, 7 or 8)
MULTIPLIERS ?= 6

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
export VERILOG_TOP_PARAMS = MULTIPLIERS $(MULTIPLIERS)
export SDC_FILE           = $(PROJECT_DIR)/constraints/dfe_partition.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/dfe_partition.v

# Flat netlist whose cells keep their unit's path, for the unit regions
export SYNTH_HIERARCHICAL  = 1

# Clocks of the equivalence check
export EQUIVALENCE_CLOCKS  = clk_core

# SRAM views from the kit
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export LIB_FILES      = $(TYP_LIB_FILES)

# ============================================================================
# Floorplan
# ============================================================================
# The die is a 1.6:1 rectangle of width W = 200 (west strip) + 2 P + 40
# (channel) + 0.2 W (east column), so W = 300 + 2.5 P, and height
# 2 H + 40 (channel) + about 40 of margins, for a partition of P x H. At the
# measured cell area this gives P = 1,400 um and H = 1,147 um, here on the
# site and row grid: 2,917 sites by 304 rows, 1400.16 x 1149.12 um.
# Width: west column 519.20 + halo 40 + two banks 2 x 416.64, with the
#        margins below.
# Height: 302 rows of core; 1,589,600 um2 of core less 469,000 um2 of SRAMs
#         leaves 1,120,600 um2 for about 600,000 um2 of routed cells (54%).
# Margin: one row above and below and eight sites at the sides keep the
#         rails, whose edges overhang the core by half their width, inside
#         the die.
export DIE_AREA  = 0 0 1400.16 1149.12
export CORE_AREA = 3.84 3.78 1396.32 1145.34

export MAKE_TRACKS         = $(SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL       = $(SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS      = $(SCRIPTS)/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macro_placement.tcl
export MACRO_PLACE_HALO    = 0 0
export TAPCELL_TCL         = $(SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(SCRIPTS)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.70
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/post_global_place.tcl

# Global placement weights nets by timing but adds no buffers, which would
# need room outside the unit regions; the repairs after it buffer instead.
export GPL_KEEP_OVERFLOW     = 0
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/post_detail_place.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================
# One tree carries the registers and the SRAM clock pins, which each get a
# leaf of their own at the registers' latency, so that the read path and the
# SRAM input hold are set by the tree. The tree's skew is bounded, since the
# builder otherwise spends it on the data paths and clocks the SRAMs early.
# The leaves aim at 0.15 ns of slew at the slow corner, about 0.1 ns at
# typical where sign-off allows 0.15 ns, because the libraries' own aim of
# 84 ps took eight-fold leaf buffers and doubled the tree's area. Both bounds
# are the layout tool's own options (tools/layout_settings.mk).
export CTS_CLUSTER_SIZE       = 8
export CTS_ARGS               = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_BOUNDS_$(DESIGN_NAME))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPTS)/post_cts.tcl

# The constraints are read again on the built tree, where the flow has
# already dropped SDC_FILE.
export PARTITION_SDC          = $(SDC_FILE)

# The SRAM inputs need about 0.95 ns of hold at the slow corner. Hold is
# repaired with buffers alone, because the kit update bans every delay cell.
# The hold margin is 0.15 ns because sign-off's fast corner, with its
# minimum RC, reads the SRAM input paths about 30 ps shorter than the flow.
# The setup margin is the reserve for the kit update's slower cells and
# wires, with the SRAM-output paths' 0.3 ns taken for all.
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0.3
export DONT_USE_CELLS         = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# ============================================================================
# Routing and fill
# ============================================================================
# The setup repair's finishing pass is left out. Before detailed routing it
# resizes every cell for slack and area together, also where every path
# meets the margin, and it can take the area past the 52% utilization.
export SKIP_LAST_GASP = 1

# Fill cells alone, since the decap cells break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
