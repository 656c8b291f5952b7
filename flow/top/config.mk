# ============================================================================
# config.mk : flow settings of the top level dfe_top
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPTS     := $(PROJECT_DIR)/flow/scripts

include $(PROJECT_DIR)/tools/layout_settings.mk

export DESIGN_NAME = dfe_top
export PLATFORM    = ihp-sg13g2
export WORK_HOME   = $(PROJECT_DIR)/build/top

# ============================================================================
# Sources, libraries and constraints
# ============================================================================
# The partition is a hardened block, so only the top's own units and the
# wrappers that they use are synthesized here.
export VERILOG_FILES       = $(PROJECT_DIR)/rtl/common/dfe_clock_gate.sv \
                             $(PROJECT_DIR)/rtl/common/dfe_sync.sv \
                             $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE            = $(PROJECT_DIR)/constraints/dfe_top.sdc
export TOP_SDC_FILE        = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/dfe_top.v

# The units stay whole, so that every cell carries its unit's name and the
# floorplan can fence the units by query.
export SYNTH_KEEP_MODULES = link_fifo stream_decoder pair_dealer west_collector \
                            east_merger scatter_estimator output_stage reset_control

# Abstract, timing views and layout of the routed partition, as its flow
# hands them off
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/partition/abstract
PARTITION_LEF    = $(PARTITION_VIEWS)/dfe_partition.lef
PARTITION_GDS   ?= $(PROJECT_DIR)/build/partition/final/dfe_partition.gds

export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_GDS  = $(PARTITION_GDS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PARTITION_VIEWS)/dfe_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PARTITION_VIEWS)/dfe_partition_fast.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(PARTITION_VIEWS)/dfe_partition_typ.lib
export LIB_FILES      = $(TYP_LIB_FILES)

# ============================================================================
# Floorplan
# ============================================================================
# The die is W = 300 + 2.5 P wide for a partition width P (west strip 200 um,
# two partitions, one 40 um channel and an east column of 0.2 W), and W / 1.6
# high. A partition taller than that allows sets the height instead: two
# partitions, the 40 um channel and a 60 um south band for the clock, reset
# and scan entries, with W = 1.6 H and the extra width in the east column.
# Until the partition has an outline, the plan's 1,200 x 970 um is used.
CORE_MARGIN_UM := 2.88
PARTITION_SIZE := $(or $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_LEF) 2>/dev/null),1200 970)
DIE_SIZE       := $(shell echo $(PARTITION_SIZE) | awk '{ \
                    w = 300 + 2.5 * $$1; \
                    h = 2 * $$2 + 40 + 60 + 2 * $(CORE_MARGIN_UM); \
                    if (1.6 * h > w) w = 1.6 * h; \
                    w = 0.48 * int(w / 0.48 + 0.999); \
                    printf "%.2f %.2f", w, w / 1.6 }')

export DIE_AREA  = 0 0 $(DIE_SIZE)
export CORE_AREA = $(shell echo $(DIE_SIZE) | awk '{ m = $(CORE_MARGIN_UM); printf "%.2f %.2f %.2f %.2f", m, m, $$1 - m, $$2 - m }')

export MAKE_TRACKS          = $(SCRIPTS)/make_tracks.tcl
export POST_FLOORPLAN_TCL   = $(SCRIPTS)/top_scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(SCRIPTS)/top_floorplan.tcl
export TAPCELL_TCL          = $(SCRIPTS)/top_tapcell.tcl
export PDN_TCL              = $(SCRIPTS)/top_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(SCRIPTS)/top_pins.tcl

# Signals route on Metal2 to TopMetal1 outside the partitions, with Metal1
# left to the cells; TopMetal2 carries the top's supply only.
export FASTROUTE_TCL     = $(SCRIPTS)/top_fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ============================================================================
# Placement
# ============================================================================
# Global placement is timing-driven but keeps no buffers of its own, since
# the unit regions would push them out. The port buffers are added ahead of
# it and join their units' regions; after it the regions are released.
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_KEEP_OVERFLOW     = 0
export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = $(SCRIPTS)/top_port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/top_post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/top_place_repair.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================
# clk_core balances the four partition clock pins, each at the insertion
# delay that the partition's timing view gives, against the top's own
# registers; clk_link stays in the west strip. The kit's fanout limit of 8
# binds the leaves, and the skew limit keeps the port registers near the
# mean arrival that the port budgets count from (a bound of the layout
# tool's own, in tools/layout_settings.mk).
export CTS_CLUSTER_SIZE       = 8
export CTS_ARGS               = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_BOUNDS_$(DESIGN_NAME))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPTS)/top_post_cts.tcl

# Hold is repaired with buffers alone, because the kit update bans every
# delay cell. The setup margin is the reserve for the kit update's slower
# cells and wires, with some room for the routed wires.
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.3
export DONT_USE_CELLS         = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# ============================================================================
# Routing and fill
# ============================================================================
# The global route counts every TopMetal1 track, and the placer keeps the
# reserves of the floorplan. The partitions' abstracts hide the gates and
# drivers behind their pins from the antenna check, so diodes are then
# placed at every crossing of a partition edge.
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/top_global_route.tcl

# Fill cells alone, since the decap cells break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
