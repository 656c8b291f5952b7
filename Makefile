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

# $(call fault_copy,NAME,FOLDER): the RTL with tests/faults/NAME.patch, in
# FOLDER/rtl, for a check that must fail on it
fault_copy = rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/ \
  && patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(2) < tests/faults/$(1).patch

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
	cp -r tests/cases/*.hex tests/cases/revision build/ci/cases/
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

# The eight-multiplier grade's configurations, whose design descriptions
# set the grade's define and run the locked benches at 8 through wrappers
GRADE_LEVELS        = partition_m8 top_m8
design_partition_m8 = dfe_partition_m8
design_top_m8       = dfe_top_m8

$(foreach level,$(GRADE_LEVELS),$(eval $(call function_targets,$(level))))

bench: $(foreach level,$(LEVELS),bench-$(level))

mutants: $(foreach level,$(LEVELS),mutants-$(level))

# ----------------------------------------------------------------------------
# Partition testbench on the partition's own bus
# ----------------------------------------------------------------------------
# Every run of the extra bench in the partition's sign-off configuration, in
# the four-state simulator. PARTITION_TB_SOURCE names the folder that holds
# the RTL, so that a copy with a planted fault can be run. The grade is
# chosen by the define DFE_MULTIPLIERS, which the defaults of the partition
# and the top follow, and the benches take their pair interval and bounds
# from their own parameter MULTIPLIERS, so both are set (see bench-grade).
MULTIPLIERS         ?= 6
grade_options        = $(call simulation_defines,DFE_MULTIPLIERS=$(MULTIPLIERS)) \
                       $(call bench_parameters,MULTIPLIERS=$(MULTIPLIERS))
PARTITION_TB_DIR    ?= build/partition_tb
PARTITION_TB_SOURCE ?= .
partition_tb_runs    = $(PYTHON) -c 'import tomllib; print("\n".join(a.lstrip("+").replace(" +", ",") for a in tomllib.load(open("signoff/dfe_partition.toml", "rb"))["extra_bench"][0]["plusargs"]))'

.PHONY: bench-partition-bus
bench-partition-bus:
	rm -rf $(PARTITION_TB_DIR)/check
	mkdir -p $(PARTITION_TB_DIR)/check
	$(PYTHON) -c 'import json; print("\n".join("$(PARTITION_TB_SOURCE)/" + name for name in json.load(open("designs/dfe_partition.json"))["files"]))' \
	  > $(PARTITION_TB_DIR)/check/files.f
	printf '%s\n' $(KIT_MODELS) tb/dfe_partition_tb.sv >> $(PARTITION_TB_DIR)/check/files.f
	@failed=0; \
	for run in $$($(partition_tb_runs)); do \
	  log=$(PARTITION_TB_DIR)/check/$$run.log; \
	  if $(call simulate_x,$(PARTITION_TB_DIR)/check/files.f,dfe_partition_tb,$(grade_options) \
	       $$(echo +$$run | sed 's/,/ +/g')) > $$log 2>&1 \
	     && [ "$$(grep -v '^$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run: $$(grep -m1 -E 'BENCH FAIL|error' $$log | cut -c1-200)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Each patch plants a former mutant survivor of the partition in a copy of
# the RTL, and the partition testbench must then fail.
PARTITION_TB_FAULTS = partition_relaunch_lost partition_ready_unreset partition_neighbour_any_beat

define partition_tb_fault
.PHONY: fault-$(1)
fault-$(1):
	rm -rf $(PARTITION_TB_DIR)/$(1)
	mkdir -p $(PARTITION_TB_DIR)/$(1)
	cp -r rtl $(PARTITION_TB_DIR)/$(1)/
	patch -s -p1 -d $(PARTITION_TB_DIR)/$(1) < tests/faults/$(1).patch
	@if $(MAKE) --no-print-directory bench-partition-bus PARTITION_TB_SOURCE=$(PARTITION_TB_DIR)/$(1) \
	     PARTITION_TB_DIR=$(PARTITION_TB_DIR)/$(1) > $(PARTITION_TB_DIR)/$(1)/check.log 2>&1; then \
	  echo "$(1) did not fail the partition testbench"; exit 1; \
	fi; \
	grep -m1 '^FAIL  ' $(PARTITION_TB_DIR)/$(1)/check.log || { tail -20 $(PARTITION_TB_DIR)/$(1)/check.log; exit 1; }
endef

$(foreach fault,$(PARTITION_TB_FAULTS),$(eval $(call partition_tb_fault,$(fault))))

# ----------------------------------------------------------------------------
# Equivalent mutant of the grid locator
# ----------------------------------------------------------------------------
# Bit 3 of sum_x inverted in 'sum_x < 0' changes nothing, because only the
# sign bit decides the comparison. The proof runs on the grid locator alone,
# and inverting the sign bit instead must fail it.
FORMAL_DIR ?= build/formal

.PHONY: prove-grid-sign fault-grid_sign_bit
prove-grid-sign:
	mkdir -p $(FORMAL_DIR)
	yosys -q -l $(FORMAL_DIR)/grid_sign.log tests/formal/grid_sign.ys > /dev/null
	grep 'Equivalence successfully proven' $(FORMAL_DIR)/grid_sign.log

fault-grid_sign_bit:
	mkdir -p $(FORMAL_DIR)
	sed 's/-portbit 3$$/-portbit 31/' tests/formal/grid_sign.ys > $(FORMAL_DIR)/grid_sign_bit.ys
	grep -q -- '-portbit 31$$' $(FORMAL_DIR)/grid_sign_bit.ys
	@if yosys -q -l $(FORMAL_DIR)/grid_sign_bit.log $(FORMAL_DIR)/grid_sign_bit.ys > /dev/null 2>&1; then \
	  echo "grid_sign_bit did not fail the proof"; exit 1; \
	fi; \
	grep -m1 'are unproven' $(FORMAL_DIR)/grid_sign_bit.log

# Pairs reach the interpolator at least one pair interval apart between
# resets, at 8 multipliers. Requiring one cycle more must fail, because the
# partition takes a pair exactly every interval.
PAIR_SPACING_SCRIPT ?= tests/formal/pair_spacing.ys

formal_gated = yosys -q -l $(FORMAL_DIR)/$(2).log -p 'script $(1); write_json $(FORMAL_DIR)/$(2)_gated.json' > /dev/null && \
  python3 tests/formal/clock_enables.py sg13g2_slgcp_1 $(FORMAL_DIR)/$(2)_gated.json $(FORMAL_DIR)/$(2).json

.PHONY: prove-pair-spacing fault-pair_spacing_longer
prove-pair-spacing:
	mkdir -p $(FORMAL_DIR)
	$(call formal_gated,$(PAIR_SPACING_SCRIPT),pair_spacing)
	yosys -q -l $(FORMAL_DIR)/pair_spacing_aiger.log \
	  -p 'read_json $(FORMAL_DIR)/pair_spacing.json; hierarchy -top pair_spacing_check; script tests/formal/aiger.ys; write_aiger -zinit $(FORMAL_DIR)/pair_spacing.aig' > /dev/null
	timeout 600 yosys-abc -c 'read_aiger $(FORMAL_DIR)/pair_spacing.aig; pdr' > $(FORMAL_DIR)/pair_spacing_pdr.log
	grep '^Property proved' $(FORMAL_DIR)/pair_spacing_pdr.log

fault-pair_spacing_longer:
	mkdir -p $(FORMAL_DIR)/pair_spacing_longer
	sed 's/PAIR_INTERVAL - 1/PAIR_INTERVAL/g' tests/formal/pair_spacing_check.sv > $(FORMAL_DIR)/pair_spacing_longer/pair_spacing_check.sv
	sed 's|tests/formal/pair_spacing_check.sv|$(FORMAL_DIR)/pair_spacing_longer/pair_spacing_check.sv|' tests/formal/pair_spacing.ys \
	  > $(FORMAL_DIR)/pair_spacing_longer/pair_spacing.ys
	grep -q 'PAIR_INTERVAL);' $(FORMAL_DIR)/pair_spacing_longer/pair_spacing_check.sv
	$(MAKE) --no-print-directory prove-pair-spacing FORMAL_DIR=$(FORMAL_DIR)/pair_spacing_longer \
	  PAIR_SPACING_SCRIPT=$(FORMAL_DIR)/pair_spacing_longer/pair_spacing.ys > $(FORMAL_DIR)/pair_spacing_longer.log 2>&1; \
	if grep -q '^Property proved' $(FORMAL_DIR)/pair_spacing_longer/pair_spacing_pdr.log; then \
	  echo "pair_spacing_longer did not fail the proof"; exit 1; \
	fi; \
	grep -m1 'was asserted in frame' $(FORMAL_DIR)/pair_spacing_longer/pair_spacing_pdr.log

# The row sum 2 enable of the interpolator held high (a surviving mutant)
# changes no output while pairs arrive one pair interval apart. The
# multipliers of the miter become free values that agree on equal operands.
# Pairs 3 cycles apart must fail the proof.
SUM_ENABLE_SCRIPT ?= tests/formal/sum_enable.ys

.PHONY: prove-sum-enable fault-sum_enable_close
prove-sum-enable:
	mkdir -p $(FORMAL_DIR)
	$(call formal_gated,$(SUM_ENABLE_SCRIPT),sum_enable)
	yosys -q -l $(FORMAL_DIR)/sum_enable_miter.log \
	  -p 'read_json $(FORMAL_DIR)/sum_enable.json; miter -equiv -flatten original mutant miter; hierarchy -top miter; write_json $(FORMAL_DIR)/sum_enable_miter.json' > /dev/null
	python3 tests/formal/free_products.py miter $(FORMAL_DIR)/sum_enable_miter.json $(FORMAL_DIR)/sum_enable_free.json
	yosys -q -l $(FORMAL_DIR)/sum_enable_aiger.log \
	  -p 'read_json $(FORMAL_DIR)/sum_enable_free.json; hierarchy -top miter; select -assert-none t:$$mul; script tests/formal/aiger.ys; setundef -zero -init; write_aiger -zinit $(FORMAL_DIR)/sum_enable.aig' > /dev/null
	timeout 1500 yosys-abc -c 'read_aiger $(FORMAL_DIR)/sum_enable.aig; pdr' > $(FORMAL_DIR)/sum_enable_pdr.log
	grep '^Property proved' $(FORMAL_DIR)/sum_enable_pdr.log

fault-sum_enable_close:
	mkdir -p $(FORMAL_DIR)/sum_enable_close
	sed 's/PAIR_INTERVAL - 1/PAIR_INTERVAL - 3/' tests/formal/spaced_interpolator.sv > $(FORMAL_DIR)/sum_enable_close/spaced_interpolator.sv
	sed 's|tests/formal/spaced_interpolator.sv|$(FORMAL_DIR)/sum_enable_close/spaced_interpolator.sv|' tests/formal/sum_enable.ys \
	  > $(FORMAL_DIR)/sum_enable_close/sum_enable.ys
	grep -q 'PAIR_INTERVAL - 3' $(FORMAL_DIR)/sum_enable_close/spaced_interpolator.sv
	$(MAKE) --no-print-directory prove-sum-enable FORMAL_DIR=$(FORMAL_DIR)/sum_enable_close \
	  SUM_ENABLE_SCRIPT=$(FORMAL_DIR)/sum_enable_close/sum_enable.ys > $(FORMAL_DIR)/sum_enable_close.log 2>&1; \
	if grep -q '^Property proved' $(FORMAL_DIR)/sum_enable_close/sum_enable_pdr.log; then \
	  echo "sum_enable_close did not fail the proof"; exit 1; \
	fi; \
	grep -m1 'was asserted in frame' $(FORMAL_DIR)/sum_enable_close/sum_enable_pdr.log

# Partition buses and core resets of the grade
include mk/formal_top.mk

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

# The routed checks (hold cells and the IR split) need both levels routed and
# signed off, so they fail until then.
checks: placed-checks-partition floorplan-partition $(if $(wildcard $(TOP_DEF)),floorplan-top) hold-buffers ir-split

# ----------------------------------------------------------------------------
# Fault demonstrations
# ----------------------------------------------------------------------------
# Each fault edits a copy of a checked layout, constraint or setting with a
# script of tests/faults, and the check must then fail on the item named.
FAULTS = build/ci/faults

# name:check:item, where the script is tests/faults/NAME.tcl, the check is
# an own check (floorplan, placed) or the placed netlist's equivalence, and
# the item is the check's FAIL line or the proof's verdict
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

fault_says = $(if $(filter equivalence,$(1)),$(equivalence_verdict) $(2),^FAIL  $(2) )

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
# Supply feed points of the partition
# ============================================================================
# Both sign-off configurations of the partition include the generated file.
FEED_POINTS ?= signoff/dfe_partition.power.toml
FEED_DIR    ?= build/ci/feed_points

.PHONY: feed-points feed-points-current fault-feed_points_edited
feed-points:
	$(PYTHON) scripts/partition_feed_points.py --output signoff/dfe_partition.power.toml

# The committed points must be what their generator writes now.
feed-points-current:
	rm -rf $(FEED_DIR)/generated
	mkdir -p $(FEED_DIR)/generated
	$(PYTHON) scripts/partition_feed_points.py --output $(FEED_DIR)/generated/dfe_partition.power.toml
	diff -u $(FEED_POINTS) $(FEED_DIR)/generated/dfe_partition.power.toml

# A point moved by hand in a copy must fail the comparison.
fault-feed_points_edited:
	rm -rf $(FEED_DIR)/fault
	mkdir -p $(FEED_DIR)/fault
	cp signoff/dfe_partition.power.toml $(FEED_DIR)/fault/
	$(PYTHON) tests/faults/feed_points_edited.py $(FEED_DIR)/fault/dfe_partition.power.toml
	@if $(MAKE) --no-print-directory feed-points-current FEED_POINTS=$(FEED_DIR)/fault/dfe_partition.power.toml \
	     FEED_DIR=$(FEED_DIR)/fault > $(FEED_DIR)/fault/check.log 2>&1; then \
	  echo "feed_points_edited did not fail the comparison"; exit 1; \
	fi; \
	grep -m1 '^-  \["TopMetal1"' $(FEED_DIR)/fault/check.log || { tail -20 $(FEED_DIR)/fault/check.log; exit 1; }

# ============================================================================
# Continuous integration
# ============================================================================
# Three chains of steps run side by side: the testbench, the metal-only
# revision's benches, the order FIFO probe, the fold's runs and their faults
# (about a minute), the shift-mode run and its fault (under half a minute),
# the packet phase probe and its faults (about 5 minutes, 8 simulations at a
# time) and the mutants, the partition's layout through
# placement with the checks on it, and the eight-multiplier grade. The
# revision's benches (about a minute) go in the first chain, which took 14
# minutes against the grade chain's 18. The partition is then finished for
# the views that the top's synthesis reads, since the top is checked on its
# synthesized netlist. The feed points and the coverage of both levels end the layout
# chain, because the mutants keep the other chain the longer one. The grade
# chain writes the updated kit, runs the grade's benches, takes the grade
# partition through placement with its checks, placed equivalence and early
# sign-off check, finishes it for the grade top's synthesis and early check,
# builds its metal-only revision with the faults of the revision's own
# checks (under a minute), and ends with the grade's mutants and coverage.
# The grade's interpolator proofs, the grade's bus and reset proofs and
# their faults (about 9 minutes) end the layout chain, which is the
# shortest. A step runs even when one before it failed, and the summary
# lists every step in order.
CI_DIR = build/ci/steps

CI_FUNCTION = model-test cases-current bench-partition bench-top bench-partition_m8_metal bench-top_m8_metal \
              $(CI_FOLD) shift-mode fault-shift_output_bit fault-stream_credit_extra $(CI_PACKET_PHASE) \
              latency-uncontended fault-west_start_late mutants-partition mutants-top
CI_GRADE    = kit-update bench-partition_m8 bench-top_m8 partition_m8-place placed-checks-partition_m8 \
              partition_m8-placed-equivalence early-partition_m8 floorplan-partition_m8 \
              fault-partition_m8_spare_removed fault-partition_m8_spare_banned \
              partition_m8-finish partition_m8-handoff partition_m8_metal fault-metal_register_outside \
              fault-metal_held_layer top_m8-synth early-top_m8 \
              mutants-partition_m8 mutants-top_m8 coverage-partition_m8 coverage-top_m8
CI_LAYOUT   = partition-place placed-checks-partition partition-placed-equivalence early-partition \
              floorplan-partition faults partition-finish partition-views top-synth early-top \
              feed-points-current fault-feed_points_edited coverage-partition coverage-top \
              prove-pair-spacing fault-pair_spacing_longer prove-sum-enable fault-sum_enable_close \
              prove-neighbour-beat fault-neighbour_beat_later fault-dealer_tail_late \
              prove-reset-quiet fault-reset_quiet_longer prove-reset-length fault-reset_length_nine \
              prove-no-relaunch fault-relaunch_late_neighbour
CI_STEPS    = $(CI_FUNCTION) $(CI_LAYOUT) $(CI_GRADE)

# Coverage needs only the sources, as the mutants do.
COVERAGE_JOBS ?= 3

.PHONY: coverage-partition coverage-top
coverage-partition coverage-top coverage-partition_m8 coverage-top_m8: coverage-%:
	signoff run signoff/$(design_$*).toml --only coverage -j $(COVERAGE_JOBS) --out $(SIGNOFF)/$(design_$*)-coverage

# $(call ci_step,TARGET): one line with the verdict and time, then the
# log's end on a failure
ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict  $(1)  $$(( $$(date +%s) - start )) s" | tee $(CI_DIR)/$(1).result; \
  if [ $$verdict = FAIL ]; then tail -15 $(CI_DIR)/$(1).log | sed 's/^/    /'; fi

.PHONY: ci-function ci-layout ci-grade
ci_chain_ci-function = $(CI_FUNCTION)
ci_chain_ci-layout   = $(CI_LAYOUT)
ci_chain_ci-grade    = $(CI_GRADE)

ci-function ci-layout ci-grade:
	@$(foreach step,$(ci_chain_$@),$(call ci_step,$(step));)

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function & \
	$(MAKE) --no-print-directory ci-grade & \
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
# Each frozen level is built to GDS with its views, which put the routed DEF
# and GDS where its sign-off configuration reads them, and is judged whole.
# Both levels are then taken to the updated kit by ECO and judged again. The
# own checks run on all four layouts. A step that fails stops the run, and
# its failure is the next work. `make release-verdicts` then judges each
# configuration against the release bars, on the same layouts.
#
# The steps form a graph, so that `make -j 3 signoff` runs independent steps
# side by side: the top's layout and the partition's ECO start once the
# partition's views exist, and each sign-off run starts once its layout and
# the runs whose verdicts its levels check reads have ended. Every layout
# step keeps its own thread count, so the results do not depend on -j.
CONFIGS = dfe_partition dfe_top dfe_partition_eco dfe_top_eco

# SIGNOFF_RECORD names the configurations whose main figures a change has
# moved. Their runs write them into runs/signoff.csv, which is then
# committed. Each named run must follow the last, since they write one file.
SIGNOFF_RECORD ?=

# Cores of each run: the frozen partition and the top's ECO run alone,
# the frozen top and the partition's ECO side by side.
SIGNOFF_JOBS_dfe_partition     ?= 12
SIGNOFF_JOBS_dfe_top           ?= 7
SIGNOFF_JOBS_dfe_partition_eco ?= 7
SIGNOFF_JOBS_dfe_top_eco       ?= 12
RELEASE_JOBS                   ?= 7

.PHONY: frozen-partition frozen-top kit eco-partition eco-top
.PHONY: $(foreach config,$(CONFIGS),signoff-$(config))
frozen-partition:
	$(MAKE) partition-finish
	$(MAKE) partition-views
frozen-top: frozen-partition
	$(MAKE) top-finish
	$(MAKE) top-views
# The kit update is written once, before either ECO, and not again while
# sign-off runs read it.
kit:
	$(MAKE) kit-update
eco-partition: frozen-partition kit
	$(MAKE) -o kit-update partition-eco
eco-top: frozen-top eco-partition
	$(MAKE) -o kit-update top-eco
	$(MAKE) -o kit-update -o top-eco-partition-views top-eco-synth

signoff-dfe_partition: frozen-partition
signoff-dfe_top: frozen-top signoff-dfe_partition
signoff-dfe_partition_eco: eco-partition signoff-dfe_partition
signoff-dfe_top_eco: eco-top signoff-dfe_top signoff-dfe_partition_eco
$(foreach config,$(CONFIGS),signoff-$(config)):
	@mkdir -p build/logs
	signoff run signoff/$(subst signoff-,,$@).toml -j $(SIGNOFF_JOBS_$(subst signoff-,,$@)) --out $(SIGNOFF)/$(subst signoff-,,$@) \
	  $(if $(filter $(subst signoff-,,$@),$(SIGNOFF_RECORD)),--record) \
	  > build/logs/$@.log 2>&1 || { tail -30 build/logs/$@.log; exit 1; }
	tail -1 build/logs/$@.log

.PHONY: frozen-checks-signed eco-checks-signed
frozen-checks-signed: signoff-dfe_top
	$(MAKE) frozen-checks
eco-checks-signed: signoff-dfe_top_eco
	$(MAKE) eco-checks

signoff: frozen-checks-signed eco-checks-signed grade-checks-signed metal-checks-signed

# ----------------------------------------------------------------------------
# Eight-multiplier grade
# ----------------------------------------------------------------------------
# The grade is built on the updated kit from synthesis on: the partition to
# GDS with its hand-off views, then the top on those views. Its sign-off
# runs follow the released ones, the partition's first, because the top's
# levels check reads the partition's verdict.
CONFIGS_GRADE = dfe_partition_m8 dfe_top_m8

SIGNOFF_JOBS_dfe_partition_m8 ?= 12
SIGNOFF_JOBS_dfe_top_m8       ?= 12

.PHONY: grade-partition grade-top grade-checks grade-checks-signed
.PHONY: $(foreach config,$(CONFIGS_GRADE),signoff-$(config))
grade-partition: kit
	$(MAKE) -o kit-update partition_m8-finish
	$(MAKE) -o kit-update partition_m8-handoff
grade-top: grade-partition
	$(MAKE) -o kit-update top_m8-finish
	$(MAKE) -o kit-update top_m8-views

signoff-dfe_partition_m8: grade-partition signoff-dfe_top_eco
signoff-dfe_top_m8: grade-top signoff-dfe_partition_m8
# The rule below names the revision's configurations too, and make expands
# a rule's targets where it reads them, so they are set here.
CONFIGS_METAL = dfe_partition_m8_metal dfe_top_m8_metal

$(foreach config,$(CONFIGS_GRADE) $(CONFIGS_METAL),signoff-$(config)):
	@mkdir -p build/logs
	signoff run signoff/$(subst signoff-,,$@).toml -j $(SIGNOFF_JOBS_$(subst signoff-,,$@)) --out $(SIGNOFF)/$(subst signoff-,,$@) \
	  $(if $(filter $(subst signoff-,,$@),$(SIGNOFF_RECORD)),--record) \
	  > build/logs/$@.log 2>&1 || { tail -30 build/logs/$@.log; exit 1; }
	tail -1 build/logs/$@.log

grade-checks-signed: signoff-dfe_top_m8
	$(MAKE) grade-checks

# ----------------------------------------------------------------------------
# Metal-only revision of the grade
# ----------------------------------------------------------------------------
# The revised partition is made from the routed grade partition by a
# metal-only ECO, and the revised top is the grade top with the revised
# partition's GDS and views. Their sign-off runs follow the grade's, the
# partition's first, and take the same cores, since they run one after the
# other.
SIGNOFF_JOBS_dfe_partition_m8_metal ?= 12
SIGNOFF_JOBS_dfe_top_m8_metal       ?= 12

.PHONY: metal-partition metal-top metal-checks-signed
.PHONY: $(foreach config,$(CONFIGS_METAL),signoff-$(config))
metal-partition: grade-partition
	$(MAKE) -o kit-update partition_m8_metal
metal-top: grade-top metal-partition
	$(MAKE) -o kit-update top_m8_metal

signoff-dfe_partition_m8_metal: metal-partition signoff-dfe_top_m8
signoff-dfe_top_m8_metal: metal-top signoff-dfe_partition_m8_metal

metal-checks-signed: signoff-dfe_top_m8_metal
	$(MAKE) metal-checks

# Own checks of the frozen layouts
.PHONY: frozen-checks eco-checks release-verdicts
# Each check runs alone (-j1), as it does from the command line.
frozen-checks:
	$(MAKE) -j1 checks PARTITION_DEF=build/partition/final/dfe_partition.def TOP_DEF=build/top/final/dfe_top.def
	$(MAKE) -j1 routed-checks scan-shift xcheck latency-check flat-timing gatesim-top probe-order-fifo-gates-top

# The same checks of the ECO layouts, with the identity of each ECO and its
# frozen layout. The RTL is unchanged, so the latency and the four-state
# reset check hold for both.
eco_routed = ROUTED_PARTITION_DEF=$(ECO_DIR)/dfe_partition.def ROUTED_TOP_DEF=$(TOP_ECO_DIR)/dfe_top.def \
  IR_PARTITION=$(SIGNOFF)/dfe_partition_eco/ir IR_TOP=$(SIGNOFF)/dfe_top_eco/ir \
  HOLD_LOGS_partition="$(logs_partition)/[2-6]_*.log $(ECO_DIR)/first.log $(ECO_DIR)/eco.log" \
  HOLD_LOGS_top="$(logs_top)/[2-6]_*.log $(TOP_ECO_DIR)/first.log $(TOP_ECO_DIR)/eco.log"
# An item that fails and stands in signoff/pending as partition_eco_ITEM is
# open, not failed: the run goes on, and the item is printed as OPEN.
eco-checks:
	$(MAKE) -j1 eco-identity-partition eco-identity-top
	@mkdir -p build/checks
	@$(MAKE) --no-print-directory -j1 routed-checks $(eco_routed) > build/checks/eco_routed.log 2>&1; status=$$?; \
	cat build/checks/eco_routed.log; \
	failed=$$(sed -n 's/^    FAIL  \([a-z_0-9]*\) .*/\1/p' build/checks/eco_routed.log); \
	[ $$status -eq 0 ] || [ -n "$$failed" ] || { echo "FAIL  eco routed checks: no failed item was printed"; exit 1; }; \
	unlisted=0; \
	for item in $$failed; do \
	  if grep -q "^partition_eco_$$item " signoff/pending; then \
	    echo "OPEN  $$item: listed in signoff/pending as partition_eco_$$item"; \
	  else \
	    echo "FAIL  $$item: not listed in signoff/pending"; unlisted=1; \
	  fi; \
	done; \
	[ $$unlisted -eq 0 ]
	$(MAKE) -j1 scan-shift SCAN_DIR=build/scan_eco SCAN_PARTITION_NETLIST=$(ECO_DIR)/dfe_partition.v \
	  SCAN_TOP_NETLIST=$(TOP_ECO_DIR)/dfe_top.v
	$(MAKE) -j1 flat-timing-eco gatesim-top-eco probe-order-fifo-gates-top_eco

# Each configuration against the release bars, where nothing may be open.
# Every run is made, two at a time, and the verdicts are listed together in
# the order of CONFIGS, the grade's and then the revisions' after the
# released ones.
RELEASE_CONFIGS = $(CONFIGS) $(CONFIGS_GRADE) $(CONFIGS_METAL)

.PHONY: $(foreach config,$(RELEASE_CONFIGS),release-$(config))
$(foreach config,$(RELEASE_CONFIGS),release-$(config)):
	-signoff run signoff/$(subst release-,,$@).toml --release -j $(RELEASE_JOBS) --out $(SIGNOFF)/$(subst release-,,$@)-release \
	  > $(SIGNOFF)/$(subst release-,,$@)-release.log 2>&1

release-verdicts:
	@mkdir -p $(SIGNOFF)
	$(MAKE) -j 2 $(foreach config,$(RELEASE_CONFIGS),release-$(config))
	@rm -f $(SIGNOFF)/release.txt
	@for config in $(RELEASE_CONFIGS); do \
	  echo "$$config: $$(tail -1 $(SIGNOFF)/$$config-release.log)" | tee -a $(SIGNOFF)/release.txt; \
	done
	@! grep -qv ': SIGNOFF PASS$$' $(SIGNOFF)/release.txt

clean:
	rm -rf build/partition build/top build/signoff build/handoff build/ci

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
# The routed top is linked with four copies of the routed partition, each
# level with its own parasitics, and timed in one session for each mode and
# corner. A session fails on negative slack, an unlinked cell or an
# unannotated net.
FLAT_DIR                = build/flat_timing
FLAT_MODES             ?= func shift
FLAT_CORNERS           ?= slow fast
FLAT_TOP_NETLIST       ?= build/top/final/dfe_top.v
FLAT_TOP_SPEF          ?= build/top/final/dfe_top.spef
FLAT_PARTITION_NETLIST ?= build/partition/final/dfe_partition.v
FLAT_PARTITION_SPEF    ?= build/partition/final/dfe_partition.spef

# The grade is timed on the updated kit, whose platform replaces the
# installed one.
PDK_ROOT      ?= /opt/pdk
FLAT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_LEVEL    ?= top
FLAT_SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLAT_SRAMS     = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
FLAT_LEFS      = $(FLAT_PLATFORM)/lef/sg13g2_tech.lef $(FLAT_PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_DIR)/lef/$(sram).lef)

flat_libs_slow = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
flat_libs_fast = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
flat_sdc_func  = constraints/dfe_top.sdc
flat_sdc_shift = constraints/dfe_top_shift.sdc

# $(call flat_session,MODE,CORNER)
flat_session = $(call flow_check,$(FLAT_LEVEL),own-check CHECK_SCRIPT=scripts/flat_timing.tcl \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(flat_sdc_$(1)) FLAT_LIBS="$(flat_libs_$(2))" \
  FLAT_LEFS="$(FLAT_LEFS)" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF))

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  if $(call flat_session,$(mode),$(corner)) > $(FLAT_DIR)/$(mode)_$(corner).log 2>&1; then :; else failed=1; fi; \
	  echo "$(mode) $(corner):"; grep -E '^(PASS|FAIL)  ' $(FLAT_DIR)/$(mode)_$(corner).log | sed 's/^/  /'; \
	  grep -q '^flat timing of .*: 0 failed' $(FLAT_DIR)/$(mode)_$(corner).log || failed=1;)) \
	[ $$failed -eq 0 ]

# The flat check must fail when a level's parasitics are missing.
.PHONY: plant-flat_missing_spef fault-flat_missing_spef
plant-flat_missing_spef:
	$(call flow_check,top,own-check CHECK_SCRIPT=tests/faults/flat_missing_spef.tcl \
	  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF))

fault-flat_missing_spef:
	@mkdir -p $(FAULTS)
	cp $(FLAT_PARTITION_SPEF) $(FAULTS)/flat_missing_spef.spef
	$(MAKE) --no-print-directory plant-flat_missing_spef FLAT_PARTITION_SPEF=$(FAULTS)/flat_missing_spef.spef
	@if $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	     FLAT_PARTITION_SPEF=$(FAULTS)/flat_missing_spef.spef > $(FAULTS)/flat_missing_spef.check.log 2>&1; then \
	  echo "flat_missing_spef did not fail inputs"; exit 1; \
	fi; \
	grep -m1 'FAIL  inputs ' $(FAULTS)/flat_missing_spef.check.log || { tail -20 $(FAULTS)/flat_missing_spef.check.log; exit 1; }

# ============================================================================
# Scan shift simulation
# ============================================================================
# Each chain of a routed level is traced in its netlist from scan_in to
# scan_out. The simulator then shifts a pseudo-random stream through every
# chain with scan_en and scan_mode high and compares each scan_out with its
# scan_in after exactly the traced length. The top runs with the
# partition's netlist in all four instances.
SCAN_DIR               ?= build/scan
SCAN_PARTITION_NETLIST ?= build/partition/final/dfe_partition.v
SCAN_TOP_NETLIST       ?= build/top/final/dfe_top.v

KIT_VERILOG      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS  = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
KIT_MODELS       = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_CELL_MODELS) \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

scan_chains_partition   = 4
scan_chains_top         = 20
scan_netlists_partition = $(SCAN_PARTITION_NETLIST)
scan_netlists_top       = $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)

define scan_target
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	rm -rf $(SCAN_DIR)/$(1)
	mkdir -p $(SCAN_DIR)/$(1)
	@for netlist in $(scan_netlists_$(1)); do \
	  test -f $$$$netlist || { echo "SCAN FAIL $$$$netlist does not exist"; exit 1; }; \
	done
	$(PYTHON) tests/scan/trace_chains.py --top $(design_$(1)) --chains $(scan_chains_$(1)) \
	  $(foreach model,$(KIT_CELL_MODELS),--cells $(model)) --output $(SCAN_DIR)/$(1)/chains.txt \
	  --members $(SCAN_DIR)/$(1)/members.txt $(scan_netlists_$(1)) > $(SCAN_DIR)/$(1)/trace.log 2>&1 \
	  || { cat $(SCAN_DIR)/$(1)/trace.log; exit 1; }
	cat $(SCAN_DIR)/$(1)/trace.log
	printf '%s\n' $(KIT_MODELS) $(scan_netlists_$(1)) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/files.f
	$$(call simulate_netlist,$(SCAN_DIR)/$(1)/files.f,scan_shift_tb,LEVEL='"$(1)"',+chains=$(SCAN_DIR)/$(1)/chains.txt) \
	  > $(SCAN_DIR)/$(1)/shift.log 2>&1 || { tail -30 $(SCAN_DIR)/$(1)/shift.log; exit 1; }
	grep '^chain' $(SCAN_DIR)/$(1)/shift.log
	grep '^SCAN PASS' $(SCAN_DIR)/$(1)/shift.log
endef

$(foreach level,$(LEVELS),$(eval $(call scan_target,$(level))))

.PHONY: scan-shift
scan-shift: scan-shift-partition scan-shift-top

# A scan flop whose enable is tied low must fail the partition's shift.
.PHONY: plant-partition_scan_enable_open fault-partition_scan_enable_open
plant-partition_scan_enable_open:
	$(PYTHON) tests/faults/partition_scan_enable_open.py $(SCAN_PARTITION_NETLIST)

fault-partition_scan_enable_open:
	rm -rf $(SCAN_DIR)/fault
	mkdir -p $(SCAN_DIR)/fault
	cp $(SCAN_PARTITION_NETLIST) $(SCAN_DIR)/fault/dfe_partition.v
	$(MAKE) --no-print-directory plant-partition_scan_enable_open SCAN_PARTITION_NETLIST=$(SCAN_DIR)/fault/dfe_partition.v
	@if $(MAKE) --no-print-directory scan-shift-partition SCAN_DIR=$(SCAN_DIR)/fault \
	     SCAN_PARTITION_NETLIST=$(SCAN_DIR)/fault/dfe_partition.v > $(SCAN_DIR)/fault/check.log 2>&1; then \
	  echo "partition_scan_enable_open did not fail the shift"; exit 1; \
	fi; \
	grep -m1 'SCAN FAIL' $(SCAN_DIR)/fault/check.log || { tail -20 $(SCAN_DIR)/fault/check.log; exit 1; }

# ============================================================================
# Four-state check of control after reset
# ============================================================================
# The RTL of dfe_top runs in four states, with no register initialized,
# through the power-up reset and the first 6,000 words of the workload case.
# The valid, ready, credit, pointer and state registers of the top's units
# and the handshake ports of both levels must be known at every clock edge
# after the reset pins rise. The grade runs with MULTIPLIERS=8, and
# XCHECK_BENCH names the testbench, so that a copy with a planted fault can
# be run. XCHECK_DESIGN names the design description whose sources run.
XCHECK_DIR    ?= build/xcheck
XCHECK_BENCH  ?= tests/xcheck/xcheck_tb.sv
XCHECK_DESIGN ?= design.json
XCHECK_DEFINES ?=

.PHONY: xcheck
xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))' > $(XCHECK_DIR)/files.f
	printf '%s\n' $(KIT_MODELS) $(XCHECK_BENCH) >> $(XCHECK_DIR)/files.f
	$(call simulate_x,$(XCHECK_DIR)/files.f,xcheck_tb,$(grade_options) $(call simulation_defines,$(XCHECK_DEFINES)) \
	  +stimulus=tests/cases/workload.stim.hex) \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || { grep -E -m 12 'unknown:|XCHECK|error' $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep 'words in' $(XCHECK_DIR)/xcheck.log
	grep '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# ============================================================================
# Four-state gate-level runs of the top
# ============================================================================
# Every run of the top's testbench on both routed netlists, each partition as
# its netlist, in four states from X. It stands in for sign-off's gate-level
# runs of the top, which simulate the partitions as RTL in two states from
# random starts: where the reset net starts low there, it never falls, and the
# RTL's asynchronous resets do not act on registers whose clocks are gated.
# The bench, its files and its runs are those of GATESIM_DESIGN, whose grade
# description runs the top's testbench at 8 through its wrapper. A run's log
# is named by its arguments, with a case folder's slashes as underscores.
GATESIM_DIR       ?= build/gatesim
GATESIM_NETLISTS  ?= $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
GATESIM_DESIGN    ?= design.json
gatesim_top        = $(PYTHON) -c 'import json; print(json.load(open("$(GATESIM_DESIGN)"))["bench"]["top"])'
gatesim_files      = $(PYTHON) -c 'import json; print(*json.load(open("$(GATESIM_DESIGN)"))["bench"]["files"])'
gatesim_plusargs   = $(PYTHON) -c 'import json; print("\n".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("$(GATESIM_DESIGN)"))["bench"]["plusargs"]))'

.PHONY: gatesim-top fault-gatesim_output_open
gatesim-top:
	rm -rf $(GATESIM_DIR)
	mkdir -p $(GATESIM_DIR)
	@for netlist in $(GATESIM_NETLISTS); do \
	  test -f $$netlist || { echo "GATESIM FAIL $$netlist does not exist"; exit 1; }; \
	done
	printf '%s\n' $(KIT_MODELS) $(GATESIM_NETLISTS) $$($(gatesim_files)) > $(GATESIM_DIR)/files.f
	@failed=0; \
	for run in $$($(gatesim_plusargs)); do \
	  log=$(GATESIM_DIR)/$$(echo $$run | tr / _).log; \
	  $(call simulate_netlist,$(GATESIM_DIR)/files.f,$$($(gatesim_top)),,$$(echo +$$run | sed 's/,/ +/g')) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then echo "PASS  $$run"; \
	  else echo "FAIL  $$run: $$(grep -m1 -E 'FAIL|Error|error' $$log | cut -c1-200)"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "GATESIM PASS every run on $(GATESIM_NETLISTS)"

# An output bit left undriven in the top's netlist must fail every run.
fault-gatesim_output_open:
	mkdir -p $(FAULTS)
	sed 's/\.X(out_data\[0\]))/.X(out_data_open))/' $(SCAN_TOP_NETLIST) > $(FAULTS)/gatesim_output_open.v
	cmp -s $(SCAN_TOP_NETLIST) $(FAULTS)/gatesim_output_open.v && { echo "out_data[0] driver not found"; exit 1; } || true
	if $(MAKE) --no-print-directory gatesim-top GATESIM_DIR=$(FAULTS)/gatesim \
	     GATESIM_NETLISTS="$(FAULTS)/gatesim_output_open.v $(SCAN_PARTITION_NETLIST)" > $(FAULTS)/gatesim_output_open.log 2>&1; then \
	  echo "gatesim_output_open did not fail"; exit 1; \
	fi
	grep -m1 '^FAIL  ' $(FAULTS)/gatesim_output_open.log

# ============================================================================
# Own checks of the routed layouts
# ============================================================================
# Hold cells, the IR split between the levels, and the floorplan checks run
# on the routed DEF of each level and on the ir reports of its sign-off run.
ROUTED_PARTITION_DEF ?= build/partition/final/dfe_partition.def
ROUTED_TOP_DEF       ?= build/top/final/dfe_top.def
IR_PARTITION         ?= $(SIGNOFF)/dfe_partition/ir
IR_TOP               ?= $(SIGNOFF)/dfe_top/ir
CHECK_FAULTS          = build/checks/faults

logs_top    = build/top/logs/ihp-sg13g2/dfe_top/base
routed_partition = $(ROUTED_PARTITION_DEF)
routed_top       = $(ROUTED_TOP_DEF)

.PHONY: hold-buffers hold-buffers-partition hold-buffers-top ir-split
.PHONY: routed-floorplan-partition routed-floorplan-top routed-checks

# The checks read one layout each, so two threads serve.
ROUTED_THREADS = THREADS_partition=2 THREADS_top=2
hold-buffers-partition hold-buffers-top plant-partition_hold_upsized: THREADS_partition = 2
hold-buffers-partition hold-buffers-top plant-partition_hold_upsized: THREADS_top = 2

# The stage logs hold the repair's own count of inserted hold cells, and an
# ECO's logs add its own repairs.
HOLD_LOGS_partition ?= $(logs_partition)/[2-6]_*.log
HOLD_LOGS_top       ?= $(logs_top)/[2-6]_*.log

hold-buffers-partition hold-buffers-top: hold-buffers-%:
	$(call flow_check,$*,own-check CHECK_SCRIPT=scripts/hold_buffers.tcl \
	  CHECK_DEF=$(routed_$*) CHECK_LOGS="$(HOLD_LOGS_$*)")

hold-buffers: hold-buffers-partition hold-buffers-top

ir-split:
	$(PYTHON) scripts/ir_split.py --partition $(IR_PARTITION) --top $(IR_TOP)

routed-floorplan-partition:
	$(MAKE) --no-print-directory floorplan-partition PARTITION_DEF=$(ROUTED_PARTITION_DEF) $(ROUTED_THREADS)

routed-floorplan-top:
	$(MAKE) --no-print-directory floorplan-top TOP_DEF=$(ROUTED_TOP_DEF) $(ROUTED_THREADS)

# Every check runs, and each gives one line.
ROUTED_CHECKS = routed-floorplan-partition routed-floorplan-top hold-buffers-partition hold-buffers-top ir-split

routed-checks:
	@mkdir -p build/checks
	@failed=0; \
	for check in $(ROUTED_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/checks/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict  $$check"; grep -E '^(PASS|FAIL)  ' build/checks/$$check.log | sed 's/^/    /'; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Faults of the routed checks
# ----------------------------------------------------------------------------
# plant-NAME edits the checked files, for sign-off's copy of the project.
# fault-NAME edits copies under build/checks/faults and expects the check
# to fail on the item named.
.PHONY: plant-partition_hold_upsized plant-top_keepout_wire plant-ir_top_drop
plant-partition_hold_upsized:
	$(call flow_check,partition,own-check CHECK_SCRIPT=tests/faults/partition_hold_upsized.tcl \
	  CHECK_DEF=$(ROUTED_PARTITION_DEF))

plant-top_keepout_wire:
	tclsh tests/faults/top_keepout_wire.tcl $(ROUTED_TOP_DEF)

plant-ir_top_drop:
	tclsh tests/faults/ir_top_drop.tcl $(IR_TOP)/VDD.log

# $(call check_fault,NAME,CHECK,SETTING,ITEM): the check with a copy's
# setting must fail and print the item.
check_fault = if $(MAKE) --no-print-directory $(2) $(3) > $(CHECK_FAULTS)/$(1).check.log 2>&1; then \
    echo "$(1) did not fail $(4)"; tail -20 $(CHECK_FAULTS)/$(1).check.log; exit 1; \
  fi; \
  grep -m1 '^FAIL  $(4) ' $(CHECK_FAULTS)/$(1).check.log || { tail -20 $(CHECK_FAULTS)/$(1).check.log; exit 1; }

.PHONY: fault-partition_hold_upsized fault-top_keepout_wire fault-ir_top_drop
fault-partition_hold_upsized:
	rm -rf $(CHECK_FAULTS)/$(subst fault-,,$@)*
	mkdir -p $(CHECK_FAULTS)
	cp $(ROUTED_PARTITION_DEF) $(CHECK_FAULTS)/partition_hold_upsized.def
	$(MAKE) --no-print-directory plant-partition_hold_upsized ROUTED_PARTITION_DEF=$(CHECK_FAULTS)/partition_hold_upsized.def \
	  > $(CHECK_FAULTS)/partition_hold_upsized.edit.log 2>&1
	@$(call check_fault,partition_hold_upsized,hold-buffers-partition,ROUTED_PARTITION_DEF=$(CHECK_FAULTS)/partition_hold_upsized.def,hold_area)

fault-top_keepout_wire:
	rm -rf $(CHECK_FAULTS)/$(subst fault-,,$@)*
	mkdir -p $(CHECK_FAULTS)
	cp $(ROUTED_TOP_DEF) $(CHECK_FAULTS)/top_keepout_wire.def
	$(MAKE) --no-print-directory plant-top_keepout_wire ROUTED_TOP_DEF=$(CHECK_FAULTS)/top_keepout_wire.def
	@$(call check_fault,top_keepout_wire,routed-floorplan-top,ROUTED_TOP_DEF=$(CHECK_FAULTS)/top_keepout_wire.def,keepout_wires)

fault-ir_top_drop:
	rm -rf $(CHECK_FAULTS)/$(subst fault-,,$@)*
	mkdir -p $(CHECK_FAULTS)/ir_top_drop
	cp $(IR_TOP)/*.log $(CHECK_FAULTS)/ir_top_drop/
	$(MAKE) --no-print-directory plant-ir_top_drop IR_TOP=$(CHECK_FAULTS)/ir_top_drop
	@$(call check_fault,ir_top_drop,ir-split,IR_TOP=$(CHECK_FAULTS)/ir_top_drop,top_VDD)

# ============================================================================
# Latency from the FIFO read
# ============================================================================
# The testbench runs at a low rate (latency case) and at the full rate
# (workload case) under a monitor that counts core cycles from each pair's
# FIFO read to the load of its result into the output register. Every result
# that no stalled output can have held back must take at most RELEASE_BOUND
# cycles. LATENCY_SOURCE names the folder that holds the RTL, so that a copy
# with a planted fault can be checked.
LATENCY_DIR    ?= build/latency
LATENCY_SOURCE ?= .
LATENCY_CASES   = latency workload
RELEASE_BOUND  ?= 42

.PHONY: latency-check
latency-check:
	rm -rf $(LATENCY_DIR)/check
	mkdir -p $(LATENCY_DIR)/check
	$(PYTHON) -c 'import json; print("\n".join("$(LATENCY_SOURCE)/" + name for name in json.load(open("design.json"))["files"]))' \
	  > $(LATENCY_DIR)/check/files.f
	printf '%s\n' $(KIT_MODELS) tb/dfe_top_tb.sv tb/latency_check_tb.sv >> $(LATENCY_DIR)/check/files.f
	@failed=0; \
	for name in $(LATENCY_CASES); do \
	  $(call simulate,$(LATENCY_DIR)/check/files.f,latency_check_tb,1,--threads $(SIMULATION_THREADS) \
	    --build-threads $(SIMULATION_THREADS) $(grade_options) \
	    +test=$$name +release_bound=$(RELEASE_BOUND)) \
	    > $(LATENCY_DIR)/check/$$name.log 2>&1 || failed=1; \
	  echo "$$name:"; grep -E '^(FIGURE max_release|latency from release|LATENCY|BENCH)' $(LATENCY_DIR)/check/$$name.log | head -8 | sed 's/^/  /'; \
	  grep -q '^LATENCY PASS' $(LATENCY_DIR)/check/$$name.log || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Six cycles planted before the output register must fail the check, while
# the testbench's port bound of 46 cycles still passes.
.PHONY: fault-latency_delay
fault-latency_delay:
	$(call fault_copy,latency_delay,$(LATENCY_DIR)/fault)
	@if $(MAKE) --no-print-directory latency-check LATENCY_SOURCE=$(LATENCY_DIR)/fault \
	     LATENCY_DIR=$(LATENCY_DIR)/fault > $(LATENCY_DIR)/fault/check.log 2>&1; then \
	  echo "latency_delay did not fail the latency check"; exit 1; \
	fi; \
	grep -m1 'LATENCY FAIL: pair released' $(LATENCY_DIR)/fault/check.log || { tail -20 $(LATENCY_DIR)/fault/check.log; exit 1; }

# Without contention the latency case at a low rate takes 37 cycles at
# 6 multipliers and 36 at 8 (specification, section 16.5). Holding it to
# those figures fails any cycle added on the pair path, such as a result
# that waits in a stage register with the stream free.
UNCONTENDED_BOUND_6 = 37
UNCONTENDED_BOUND_8 = 36

.PHONY: latency-uncontended fault-west_start_late
latency-uncontended:
	@failed=0; \
	for grade in 6 8; do \
	  bound=$$( [ $$grade = 6 ] && echo $(UNCONTENDED_BOUND_6) || echo $(UNCONTENDED_BOUND_8) ); \
	  echo "$$grade multipliers, bound $$bound cycles:"; \
	  $(MAKE) --no-print-directory latency-check LATENCY_CASES=latency MULTIPLIERS=$$grade RELEASE_BOUND=$$bound \
	    LATENCY_DIR=$(LATENCY_DIR)/uncontended$$grade || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# A result of partition 0 that always waits a cycle in the collector's stage
# register must fail the check at both multiplier counts.
fault-west_start_late:
	$(call fault_copy,west_start_late,$(LATENCY_DIR)/west_start_late)
	@if $(MAKE) --no-print-directory latency-uncontended LATENCY_SOURCE=$(LATENCY_DIR)/west_start_late \
	     LATENCY_DIR=$(LATENCY_DIR)/west_start_late > $(LATENCY_DIR)/west_start_late/check.log 2>&1; then \
	  echo "west_start_late did not fail the check"; exit 1; \
	fi; \
	for grade in 6 8; do \
	  grep -m1 'LATENCY FAIL: pair released' $(LATENCY_DIR)/west_start_late/uncontended$$grade/check/latency.log \
	    || { echo "no latency failure at $$grade multipliers"; exit 1; }; \
	done

# ============================================================================
# Order FIFO of the east merger under link resets
# ============================================================================
include mk/order_fifo.mk

# ============================================================================
# Latency and rate after a packet or an output stall
# ============================================================================
include mk/packet_phase.mk

# ============================================================================
# Benches at another multiplier count
# ============================================================================
# Every run of the top's testbench on the RTL in the four-state simulator,
# with the figures that each prints. TOP_TB_SOURCE names the folder that
# holds the RTL.
TOP_TB_DIR    ?= build/top_tb
TOP_TB_SOURCE ?= .

.PHONY: bench-top-rtl
bench-top-rtl:
	rm -rf $(TOP_TB_DIR)/check
	mkdir -p $(TOP_TB_DIR)/check
	$(PYTHON) -c 'import json; print("\n".join("$(TOP_TB_SOURCE)/" + name for name in json.load(open("design.json"))["files"]))' \
	  > $(TOP_TB_DIR)/check/files.f
	printf '%s\n' $(KIT_MODELS) tb/dfe_top_tb.sv >> $(TOP_TB_DIR)/check/files.f
	@failed=0; \
	for run in $$($(gatesim_plusargs)); do \
	  log=$(TOP_TB_DIR)/check/$$run.log; \
	  if $(call simulate_x,$(TOP_TB_DIR)/check/files.f,dfe_top_tb,$(grade_options) \
	       $$(echo +$$run | sed 's/,/ +/g')) > $$log 2>&1 \
	     && [ "$$(grep -v '^$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run: $$(grep -m1 -E 'BENCH FAIL|error' $$log | cut -c1-200)"; failed=1; \
	  fi; \
	  grep -E '^(FIGURE|throughput window)' $$log | sed 's/^/  /'; \
	done; \
	[ $$failed -eq 0 ]

# The partition testbench, the top's testbench and the latency check at
# another multiplier count, on the repository's RTL with the grade's define:
# make bench-grade MULTIPLIERS=8.
GRADE_DIR = build/grade$(MULTIPLIERS)

.PHONY: bench-grade
bench-grade:
	@failed=0; \
	$(MAKE) --no-print-directory bench-partition-bus PARTITION_TB_DIR=$(GRADE_DIR)/partition_tb || failed=1; \
	$(MAKE) --no-print-directory bench-top-rtl TOP_TB_DIR=$(GRADE_DIR)/top_tb || failed=1; \
	$(MAKE) --no-print-directory latency-check LATENCY_DIR=$(GRADE_DIR)/latency || failed=1; \
	[ $$failed -eq 0 ] && echo "BENCHES PASS at $(MULTIPLIERS) multipliers"

# With the packed west stream, every west result reported as partition 0's
# must fail the top's testbench at 8 multipliers in its scatter estimates
# (design review, finding G2).
GRADE_FAULT_DIR = build/grade8/grade_partition2_report

.PHONY: fault-grade_partition2_report
fault-grade_partition2_report:
	rm -rf $(GRADE_FAULT_DIR)
	mkdir -p $(GRADE_FAULT_DIR)
	cp -r rtl $(GRADE_FAULT_DIR)/
	patch -s -p1 -d $(GRADE_FAULT_DIR) < tests/faults/grade_partition2_report.patch
	@if $(MAKE) --no-print-directory bench-top-rtl MULTIPLIERS=8 TOP_TB_SOURCE=$(GRADE_FAULT_DIR) \
	     TOP_TB_DIR=$(GRADE_FAULT_DIR) > $(GRADE_FAULT_DIR)/check.log 2>&1; then \
	  echo "grade_partition2_report did not fail the top testbench"; exit 1; \
	fi; \
	grep -m1 '^FAIL  ' $(GRADE_FAULT_DIR)/check.log || { tail -20 $(GRADE_FAULT_DIR)/check.log; exit 1; }

# ============================================================================
# Eight-multiplier grade top
# ============================================================================
include mk/grade_top.mk

# ============================================================================
# Kit update, ECOs, hand-off, multiplier counts and the metal-only revision
# ============================================================================
include mk/eco.mk mk/top_eco.mk mk/handoff.mk mk/multipliers.mk mk/grade.mk mk/grade_checks.mk mk/revision.mk \
        mk/metal.mk

# ============================================================================
# Top level of the metal-only revision
# ============================================================================
include mk/metal_top.mk

# ============================================================================
# Design checks in scan shift mode
# ============================================================================
include mk/shift_mode.mk

# ============================================================================
# Credits of the west stream
# ============================================================================
include mk/west_stream.mk
