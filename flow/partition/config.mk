# ============================================================================
# config.mk : flow settings of the partition dfe_partition
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPTS     := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = dfe_partition
export PLATFORM    = ihp-sg13g2
export WORK_HOME   = $(PROJECT_DIR)/build/partition

# ============================================================================
# Sources, libraries and constraints
# ============================================================================
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
export VERILOG_TOP_PARAMS = MULTIPLIERS 6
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
# Width: west column 290 + halo 40 + two banks 2 x 416.64 = 1163.28 um, on the
#        0.48 um site grid 1163.52 um.
# Height: 463,000 um2 of cells synthesized, 519,000 with scan flops, about
#         597,000 once routed (tree and repair 15%); at 52% that needs
#         1,148,000 um2 beside the SRAMs' 468,989, so 1,617,000 um2 of core,
#         or 1391.04 um (368 rows).
# Margin: one row above and below and eight sites at the sides keep the
#         rails, whose edges overhang the core by half their width, inside
#         the die.
export DIE_AREA  = 0 0 1171.20 1398.60
export CORE_AREA = 3.84 3.78 1167.36 1394.82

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
