# ============================================================================
# checks.mk : own checks and stage equivalence inside the flow
# ============================================================================
# Read after the flow's own Makefile and orfs.mk, so that the project's
# checks take the flow's libraries, LEF files and folders.

CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# One of the project's scripts of OpenROAD commands (CHECK_SCRIPT), run by
# laypnr with the flow's variables and the CHECK_* variables of the command
# line in its environment.
.PHONY: own-check
own-check:
	$(OPENROAD_EXE) -threads $(NUM_CORES) -no_splash -exit $(CHECK_SCRIPT)

# ----------------------------------------------------------------------------
# Equivalence of a saved stage and the synthesized netlist
# ----------------------------------------------------------------------------
# With gatesyn-equivalence (RTL against the synthesized netlist) this proves
# the stage equal to the RTL. laypnr writes both netlists from the flow's
# databases. The scan chains are stitched in layout and the synthesized
# netlist ties the scan outputs low, so the proof holds scan_en at 0 and
# takes the scan outputs off both sides. Layout keeps every register and its
# name, so registers are paired one to one (mode strict). The chains give
# registers readers that the synthesized netlist lacks, which eqcheck's
# control rule refuses, so that rule is off here; the RTL proof keeps it.
EQUIVALENCE_STAGE   ?= 3_place
EQUIVALENCE_DB      ?= $(RESULTS_DIR)/$(EQUIVALENCE_STAGE).odb
STAGE_EQUIVALENCE    = $(realpath $(WORK_HOME))/equivalence_$(EQUIVALENCE_STAGE)
EQUIVALENCE_REMOVED ?= scan_out
EQUIVALENCE_HELD    ?= scan_en

# A comparison that expects differences (EQUIVALENCE_DIFFERENT = 1) takes
# eqcheck's exit 1 too, and EQUIVALENCE_REPORTED raises the number of
# differing points that its report lists (16 by default).
EQUIVALENCE_DIFFERENT ?=
EQUIVALENCE_REPORTED  ?=

# The reference is the synthesized netlist, or another saved database (the
# routed level, against its ECO)
EQUIVALENCE_REFERENCE       ?= 1_synth
EQUIVALENCE_REFERENCE_DB    ?= $(RESULTS_DIR)/1_synth.odb

.PHONY: stage-equivalence
stage-equivalence:
	test -f $(EQUIVALENCE_REFERENCE_DB)
	test -f $(EQUIVALENCE_DB)
	rm -rf $(STAGE_EQUIVALENCE)
	mkdir -p $(STAGE_EQUIVALENCE)/in
	for stage in $(EQUIVALENCE_REFERENCE):$(EQUIVALENCE_REFERENCE_DB) $(EQUIVALENCE_STAGE):$(EQUIVALENCE_DB); do \
	  ODB_FILE=$${stage#*:} NETLIST_FILE=$(STAGE_EQUIVALENCE)/in/$${stage%%:*}.v \
	    REMOVED_PORTS="$(EQUIVALENCE_REMOVED)" \
	    $(OPENROAD_EXE) -exit -no_splash $(CHECKS_DIR)/write_netlist.tcl > $(STAGE_EQUIVALENCE)/$${stage%%:*}.log 2>&1 \
	    || { tail -5 $(STAGE_EQUIVALENCE)/$${stage%%:*}.log; exit 1; }; \
	done
	{ echo "input_paths:"; \
	  echo "  - ['in/$(EQUIVALENCE_REFERENCE).v']"; \
	  echo "  - ['in/$(EQUIVALENCE_STAGE).v']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]"; \
	  echo "mode: strict"; \
	  echo "control_rule: off"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(foreach clock,$(EQUIVALENCE_CLOCKS),'$(clock)'))]"; \
	  echo "constants: {$(subst |, ,$(subst $() ,$(comma) ,$(foreach port,$(EQUIVALENCE_HELD),$(port):|0)))}"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  $(if $(EQUIVALENCE_REPORTED),echo "max_reported_differences: $(EQUIVALENCE_REPORTED)";) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(STAGE_EQUIVALENCE)/job.yaml
	cd $(STAGE_EQUIVALENCE) && eqcheck --config job.yaml > run.log 2>&1 \
	  || { status=$$?; [ -n "$(EQUIVALENCE_DIFFERENT)" ] && [ $$status -eq 1 ]; } || { tail -5 run.log; exit 1; }
	tail -1 $(STAGE_EQUIVALENCE)/run.log
