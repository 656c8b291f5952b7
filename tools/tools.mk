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
THREADS_partition    = 8
THREADS_top          = 4
THREADS_partition_m8 = 8
THREADS_top_m8       = 8

flow = $(MAKE) --no-print-directory \
         -f $(FLOW_HOME)/Makefile -f $(abspath $(TOOLS_DIR))/orfs.mk \
         DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
         OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(or $(THREADS_$(1)),$(THREADS)) $(2)

# Targets of one level: LEVEL-synth, LEVEL-floorplan .. LEVEL-finish (with
# LEVEL-grt for the global route alone), each with the DEF of every saved
# stage and with synthesis in a call of its own first, so that make -j never
# starts the layout before its netlist; then LEVEL-placed-timing (worst
# paths of the placed level at the slow corner), LEVEL-image (picture of a stage),
# LEVEL-equivalence (synthesized netlist against the RTL) and LEVEL-views
# (hand-off layout, netlist and views of the finished level). The grade
# levels (partition_m8, top_m8) take their settings from flow/LEVEL too.
LAYOUT_LEVELS = partition top partition_m8 top_m8

define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish $(1)-placed-timing $(1)-image
.PHONY: $(1)-equivalence $(1)-views
$(1)-synth:
	$$(call flow,$(1),gatesyn-synth)
$(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish:
	$$(call flow,$(1),gatesyn-synth)
	$$(call flow,$(1),layout-$$(subst $(1)-,,$$@))
	$$(call flow,$(1),stage-defs)
$(1)-placed-timing:
	$$(call flow,$(1),placed-timing)
$(1)-image:
	$$(call flow,$(1),layout-image)
$(1)-views:
	$$(call flow,$(1),layout-views)
$(1)-equivalence:
	$$(call flow,$(1),gatesyn-equivalence)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_targets,$(level))))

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

# Start of the log line that gives a proof's verdict, as in
# "Verdict: NOT-EQUIVALENT"
equivalence_verdict = Verdict:

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# A level's flow with the project's checks of checks.mk added:
# $(call flow_check,LEVEL,TARGETS). Its target own-check runs CHECK_SCRIPT
# in laypnr, with the flow's libraries, LEF files and folders in the
# environment.
flow_check = $(call flow,$(1),-f $(abspath $(TOOLS_DIR))/checks.mk $(2))

# LEVEL-placed-equivalence proves the placed netlist, scan chains and
# repairs included, equal to the RTL: the RTL against the synthesized
# netlist (LEVEL-equivalence), then the synthesized netlist against the
# placed one (LEVEL-stage-equivalence).
define check_targets
.PHONY: $(1)-placed-equivalence $(1)-stage-equivalence
$(1)-placed-equivalence: $(1)-equivalence $(1)-stage-equivalence
$(1)-stage-equivalence:
	$$(call flow_check,$(1),stage-equivalence EQUIVALENCE_STAGE=3_place)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call check_targets,$(level))))

# Every tool of this page and the flow are installed.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@test -f $(FLOW_HOME)/Makefile || { echo "the flow is not installed in $(FLOW_HOME)"; exit 1; }
	@echo "$(SYNTHESIS), $(LAYOUT), $(SIMULATOR), $(EQUIVALENCE) and the flow in $(FLOW_HOME) are installed"

# ----------------------------------------------------------------------------
# Scan shift and four-state runs
# ----------------------------------------------------------------------------
# Both run in four states from X, with specify blocks off: the kit's timing
# checks fire on every zero-delay edge, and an SRAM model's notifier would
# then fill its words with X. A routed netlist runs on the kit's cell models:
# $(call simulate_netlist,FILELIST,TOP,PARAMETERS,ARGS), with PARAMETERS as
# NAME=VALUE words. RTL: $(call simulate_x,FILELIST,TOP,ARGS).
SIMULATION_THREADS ?= 2

simulate_netlist = $(call simulate,$(1),$(2),1,-nospecify --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) $(foreach parameter,$(3),-G$(parameter)) $(4))

simulate_x = $(call simulate,$(1),$(2),1,-nospecify --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) $(3))

# Parameters of a testbench's top, as NAME=VALUE words, for ARGS above:
# $(call bench_parameters,PARAMETERS).
bench_parameters = $(foreach parameter,$(1),-G$(parameter))

# Macros of the sources, as NAME=VALUE words, for ARGS above:
# $(call simulation_defines,DEFINES).
simulation_defines = $(foreach define,$(1),-D$(define))

# Fixed text of the log line that reports a failed assertion, as in
# "ERROR: rtl/top/link_fifo.sv:258: [ProcAssertFail] concurrent assertion failed"
simulation_assertion_failed = [ProcAssertFail]

# ----------------------------------------------------------------------------
# Scripts on a routed database
# ----------------------------------------------------------------------------
# One of the project's OpenROAD scripts, run by laypnr with its settings in
# the environment: $(call layout_script,SCRIPT,THREADS).
layout_script = $(LAYOUT) -threads $(2) -no_splash -exit $(1)
