# ============================================================================
# tools.mk : how synthesis, layout, simulation and equivalence are called
# ============================================================================

TOOLS_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)

THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTHESIS   = gatesyn
LAYOUT      = /usr/local/bin/laypnr
SIMULATOR   = poppy
EQUIVALENCE = eqcheck

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------
# The stock flow runs with laypnr in place of openroad, and with gatesyn's
# netlist as its synthesis result: $(call flow,LEVEL,TARGETS), with the
# level's settings in flow/LEVEL/config.mk.
THREADS_partition = 8
THREADS_top       = 4

flow = $(MAKE) --no-print-directory \
         -f $(FLOW_HOME)/Makefile -f $(abspath $(TOOLS_DIR))/orfs.mk \
         DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
         OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(or $(THREADS_$(1)),$(THREADS)) $(2)

# Targets of one level: LEVEL-synth, LEVEL-floorplan .. LEVEL-finish, each
# with the DEF of every saved stage, then LEVEL-placed-timing (worst paths of
# the placed level at the slow corner), LEVEL-image (picture of a stage) and
# LEVEL-equivalence (synthesized netlist against the RTL).
define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-finish $(1)-placed-timing $(1)-image
.PHONY: $(1)-equivalence
$(1)-synth:
	$$(call flow,$(1),gatesyn-synth)
$(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-finish:
	$$(call flow,$(1),gatesyn-synth layout-$$(subst $(1)-,,$$@))
	$$(call flow,$(1),stage-defs)
$(1)-placed-timing:
	$$(call flow,$(1),placed-timing)
$(1)-image:
	$$(call flow,$(1),layout-image)
$(1)-equivalence:
	$$(call flow,$(1),gatesyn-equivalence)
endef

$(foreach level,partition top,$(eval $(call level_targets,$(level))))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Four-state run of a testbench, which exits 1 on $error or a failed
# assertion: $(call simulate,FILELIST,TOP,SEED,ARGS).
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) $(4)

# Verilator build of the same sources: $(call verilate,ARGS).
verilate = $(SIMULATOR) verilate $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Reference of the RTL for a check against a netlist:
# $(call equivalence_reference,TOP,OUT,ARGS,SOURCES).
equivalence_reference = $(SYNTHESIS) ref --top $(1) -o $(2) $(3) $(4)

# Proof of a netlist against the reference by a job file, run in the job's
# own folder because eqcheck refuses paths through symbolic links:
# $(call equivalence,FOLDER,JOB).
equivalence = cd $(realpath $(1)) && $(EQUIVALENCE) --config $(2)
