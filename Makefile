# ============================================================================
# Makefile : tests, layout, checks, sign-off and hand-off of Tieke-DFE
# ============================================================================

include tools/tools.mk

PYTHON  ?= python3
CORES   ?= 6
SIGNOFF  = build/signoff
HANDOFF  = build/handoff
LEVELS   = partition top

design_partition  = dfe_partition
design_top        = dfe_top
results_partition = build/partition/results/ihp-sg13g2/dfe_partition/base
results_top       = build/top/results/ihp-sg13g2/dfe_top/base
logs_partition    = build/partition/logs/ihp-sg13g2/dfe_partition/base

# Layouts that the checks read: the placed partition in CI, the routed
# levels under sign-off. The top is placed outside CI, so its early check
# takes the synthesized netlist until a placed DEF exists.
PARTITION_DEF ?= $(results_partition)/3_place.def
TOP_DEF       ?= $(results_top)/3_place.def
TOP_EARLY     ?= $(or $(wildcard $(TOP_DEF)),build/top/synth/dfe_top.v)

.DEFAULT_GOAL := ci

.PHONY: model-test cases cases-current bench mutants early checks faults
.PHONY: placed-checks-partition floorplan-partition floorplan-top
.PHONY: ci signoff handoff clean

# ============================================================================
# Reference model and test cases
# ============================================================================
model-test:
	$(PYTHON) -m unittest model.test_model

# The cases are committed with their generator, which writes the same files
# on every run.
cases:
	$(PYTHON) tests/cases/generate.py

# The committed cases must be what their generator writes now.
cases-current:
	rm -rf build/ci/cases
	mkdir -p build/ci/cases
	cp tests/cases/*.hex build/ci/cases/
	$(PYTHON) tests/cases/generate.py
	diff -r -q -x generate.py -x __pycache__ build/ci/cases tests/cases

# ============================================================================
# Testbench and mutants at both levels
# ============================================================================
# Each sign-off run has its own folder, since a run empties its folder.
define function_targets
.PHONY: bench-$(1) mutants-$(1) early-$(1)
bench-$(1):
	signoff run signoff/$(design_$(1)).toml --only lock,design,bench --out $(SIGNOFF)/$(design_$(1))-bench

mutants-$(1):
	signoff run signoff/$(design_$(1)).toml --only mutants -j $(CORES) --out $(SIGNOFF)/$(design_$(1))-mutants
endef

$(foreach level,$(LEVELS),$(eval $(call function_targets,$(level))))

bench: $(foreach level,$(LEVELS),bench-$(level))

mutants: $(foreach level,$(LEVELS),mutants-$(level))

# ============================================================================
# Constraints before routing
# ============================================================================
early-partition:
	signoff run signoff/dfe_partition.toml --early $(PARTITION_DEF) --out $(SIGNOFF)/dfe_partition-early

early-top:
	signoff run signoff/dfe_top.toml --early $(TOP_EARLY) --out $(SIGNOFF)/dfe_top-early

early: early-partition early-top

# ============================================================================
# Own checks
# ============================================================================
# The placed partition against its constraints, macros and supplies
placed-checks-partition:
	$(call flow_check,partition,own-check CHECK_SCRIPT=scripts/placed_checks.tcl \
	  CHECK_DB=$(results_partition)/3_place.odb CHECK_SDC=$(results_partition)/3_place.sdc \
	  CHECK_MODE_SDCS="constraints/dfe_partition.sdc constraints/dfe_partition_shift.sdc" \
	  CHECK_LOGS="$(logs_partition)/2_*.log $(logs_partition)/3_*.log")

# Floorplan, pins, macros, layers and scan chains of each level
floorplan-partition:
	$(call flow_check,partition,own-check CHECK_SCRIPT=scripts/partition_floorplan.tcl \
	  CHECK_DEF=$(PARTITION_DEF) CHECK_CONFIG=flow/partition/config.mk)

floorplan-top:
	$(call flow_check,top,own-check CHECK_SCRIPT=scripts/top_floorplan.tcl \
	  CHECK_DEF=$(TOP_DEF) CHECK_CONFIG=flow/top/config.mk)

checks: placed-checks-partition floorplan-partition $(if $(wildcard $(TOP_DEF)),floorplan-top)

# ----------------------------------------------------------------------------
# Fault demonstrations
# ----------------------------------------------------------------------------
# Each fault edits a copy of a checked layout, constraint or setting with a
# script of tests/faults, and the check must then fail on the item named.
FAULTS = build/ci/faults

# name:check:item, where the script is tests/faults/NAME.tcl, the check is
# an own check (floorplan, placed) or the placed netlist's equivalence, and
# the item is the check's FAIL line or eqcheck's verdict
PARTITION_FAULTS = \
  partition_bank_flipped:floorplan:middle_row \
  partition_table_moved:floorplan:channel_table \
  partition_pin_north:floorplan:pins \
  partition_pin_high:floorplan:signal_layers \
  partition_layer_setting:floorplan:layer_setting \
  partition_extra_cells:floorplan:utilization \
  partition_plain_register:floorplan:scan_registers \
  partition_chain_cut:floorplan:chain_1 \
  partition_synchronizer_tail:floorplan:chain_0 \
  partition_missing_def:floorplan:inputs \
  placed_macro_overlap:placed:macros \
  placed_supply_open:placed:supply_pins \
  placed_input_delay:placed:endpoints \
  placed_unmatched_port:placed:mode_sdc \
  placed_flow_warning:placed:flow_sdc_warnings \
  placed_gate_swapped:equivalence:NOT-EQUIVALENT

TOP_FAULTS = \
  top_partition_turned:floorplan:partition_places \
  top_channel_wide:floorplan:channels \
  top_keepout_cell:floorplan:keepout_cells \
  top_keepout_open:floorplan:keepout_blockages \
  top_pin_edge:floorplan:pins \
  top_aspect:floorplan:aspect \
  top_missing_def:floorplan:inputs

# Copies that a fault edits, and the check that then reads them
fault_inputs = CHECK_DEF=$(FAULTS)/$(1).def CHECK_CONFIG=$(FAULTS)/$(1).mk CHECK_DB=$(FAULTS)/$(1).odb \
  CHECK_SDC=$(FAULTS)/$(1).sdc CHECK_MODE_SDCS="$(FAULTS)/$(1).func.sdc" CHECK_LOGS="$(FAULTS)/$(1).log"

fault_check = $(if $(filter equivalence,$(1)), \
  stage-equivalence EQUIVALENCE_STAGE=$(3) EQUIVALENCE_DB=$(FAULTS)/$(3).odb, \
  own-check CHECK_SCRIPT=scripts/$(if $(filter placed,$(1)),placed_checks,$(2)_floorplan).tcl $(call fault_inputs,$(3)))

fault_says = $(if $(filter equivalence,$(1)),Verdict: $(2),^FAIL  $(2) )

# The checked files themselves, for a fault planted in a copy of the project
plant_inputs = CHECK_DEF=$(2) CHECK_CONFIG=flow/$(1)/config.mk CHECK_DB=$(results_$(1))/3_place.odb \
  CHECK_SDC=$(results_$(1))/3_place.sdc CHECK_MODE_SDCS=constraints/$(design_$(1)).sdc \
  CHECK_LOGS=$(logs_$(1))/2_1_floorplan.log

# $(call fault_target,LEVEL,NAME,CHECK,ITEM,DEF): fault-NAME plants the fault
# in copies and expects the failure, plant-NAME plants it in the checked
# files for sign-off's own fault runs.
define fault_target
.PHONY: plant-$(2)
plant-$(2):
	$$(call flow_check,$(1),own-check CHECK_SCRIPT=tests/faults/$(2).tcl $$(call plant_inputs,$(1),$(5)))

.PHONY: fault-$(2)
fault-$(2):
	@mkdir -p $(FAULTS)
	@rm -f $(FAULTS)/$(2).*
	cp $(5) $(FAULTS)/$(2).def
	cp flow/$(1)/config.mk $(FAULTS)/$(2).mk
	$(if $(filter placed equivalence,$(3)), \
	  cp $(results_$(1))/3_place.odb $(FAULTS)/$(2).odb && \
	  cp $(results_$(1))/3_place.sdc $(FAULTS)/$(2).sdc && \
	  cp constraints/$(design_$(1)).sdc $(FAULTS)/$(2).func.sdc && \
	  cp $(logs_$(1))/2_1_floorplan.log $(FAULTS)/$(2).log)
	$$(call flow_check,$(1),own-check CHECK_SCRIPT=tests/faults/$(2).tcl $$(call fault_inputs,$(2))) \
	  > $(FAULTS)/$(2).edit.log 2>&1 || { tail -5 $(FAULTS)/$(2).edit.log; exit 1; }
	$$(call flow_check,$(1),$$(call fault_check,$(3),$(1),$(2))) > $(FAULTS)/$(2).check.log 2>&1; \
	if [ $$$$? -ne 0 ] && grep -q "$$(call fault_says,$(3),$(4))" $(FAULTS)/$(2).check.log; then \
	  grep -m1 -o "$$(call fault_says,$(3),$(4)).*" $(FAULTS)/$(2).check.log | cut -c1-160; \
	else \
	  echo "$(2) did not fail $(4)"; tail -20 $(FAULTS)/$(2).check.log; exit 1; \
	fi
endef

fault_fields = $(call $(1),$(2),$(word 1,$(subst :, ,$(3))),$(word 2,$(subst :, ,$(3))),$(word 3,$(subst :, ,$(3))),$(4))
$(foreach entry,$(PARTITION_FAULTS),$(eval $(call fault_fields,fault_target,partition,$(entry),$(PARTITION_DEF))))
$(foreach entry,$(TOP_FAULTS),$(eval $(call fault_fields,fault_target,top,$(entry),$(TOP_DEF))))

fault_names = $(foreach entry,$(1),$(word 1,$(subst :, ,$(entry))))

# The top's faults need its placed DEF.
faults:
	@failed=0; \
	mkdir -p $(FAULTS); \
	for fault in $(call fault_names,$(PARTITION_FAULTS) $(if $(wildcard $(TOP_DEF)),$(TOP_FAULTS))); do \
	  if $(MAKE) --no-print-directory -s fault-$$fault > $(FAULTS)/run-$$fault.log 2>&1; then \
	    echo "PASS  $$fault: $$(tail -1 $(FAULTS)/run-$$fault.log | sed 's/  */ /g')"; \
	  else \
	    echo "FAIL  $$fault"; sed 's/^/    /' $(FAULTS)/run-$$fault.log | tail -20; failed=$$((failed + 1)); \
	  fi; \
	done; \
	$(if $(wildcard $(TOP_DEF)),,echo "Top faults not run: $(TOP_DEF) does not exist";) \
	[ $$failed -eq 0 ]

# ============================================================================
# Continuous integration
# ============================================================================
# Two chains of steps run side by side: the testbench and its mutants, and
# the partition's layout through placement with the checks on it. The
# partition is then finished for the views that the top's synthesis reads,
# since the top is checked on its synthesized netlist. A step runs even when
# one before it failed, and the summary lists every step in order.
CI_DIR = build/ci/steps

CI_FUNCTION = model-test cases-current bench-partition bench-top mutants-partition mutants-top
CI_LAYOUT   = partition-place placed-checks-partition partition-placed-equivalence early-partition \
              floorplan-partition faults partition-finish partition-views top-synth early-top
CI_STEPS    = $(CI_FUNCTION) $(CI_LAYOUT)

# $(call ci_step,TARGET): one line with the verdict and time, then the
# log's end on a failure
ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict  $(1)  $$(( $$(date +%s) - start )) s" | tee $(CI_DIR)/$(1).result; \
  if [ $$verdict = FAIL ]; then tail -15 $(CI_DIR)/$(1).log | sed 's/^/    /'; fi

.PHONY: ci-function ci-layout
ci-function ci-layout:
	@$(foreach step,$(if $(filter ci-function,$@),$(CI_FUNCTION),$(CI_LAYOUT)),$(call ci_step,$(step));)

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function & \
	$(MAKE) --no-print-directory ci-layout; \
	wait; \
	echo "CI steps in $$(( $$(date +%s) - start )) s:"; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.result ]; then line=$$(cat $(CI_DIR)/$$step.result); else line="FAIL  $$step  not run"; fi; \
	  echo "  $$line"; \
	  case "$$line" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Sign-off of every level from the sources to GDS
# ============================================================================
# Each level is built to GDS with its views, which put the routed DEF and GDS
# where its sign-off configuration reads them, and is judged whole. The own
# checks then run on the routed layouts. A step that fails stops the run, and
# its failure is the next work.
signoff:
	$(MAKE) partition-finish
	$(MAKE) partition-views
	signoff run signoff/dfe_partition.toml -j $(CORES) --out $(SIGNOFF)/dfe_partition
	$(MAKE) top-finish
	$(MAKE) top-views
	signoff run signoff/dfe_top.toml -j $(CORES) --out $(SIGNOFF)/dfe_top
	$(MAKE) checks PARTITION_DEF=build/partition/final/dfe_partition.def TOP_DEF=build/top/final/dfe_top.def

# ============================================================================
# Hand-off views of both levels
# ============================================================================
# GDS, netlist and parasitics of each routed level, its LEF and Liberty
# views, and its constraints of both modes
define handoff_target
.PHONY: handoff-$(1)
handoff-$(1):
	mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/final/$(design_$(1)).gds build/$(1)/final/$(design_$(1)).v \
	   build/$(1)/final/$(design_$(1)).spef $(HANDOFF)/$(1)/
	cp build/$(1)/abstract/$(design_$(1)).lef build/$(1)/abstract/$(design_$(1))_slow.lib \
	   build/$(1)/abstract/$(design_$(1))_typ.lib build/$(1)/abstract/$(design_$(1))_fast.lib $(HANDOFF)/$(1)/
	cp constraints/$(design_$(1)).sdc constraints/$(design_$(1))_shift.sdc $(HANDOFF)/$(1)/
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_target,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))
	ls -l $(HANDOFF)/*

clean:
	rm -rf build/partition build/top build/signoff build/handoff build/ci
