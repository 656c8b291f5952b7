# ============================================================================
# fold_checks.mk : checks of the dealer's invalidate fold
# ============================================================================
FOLD_DIR = build/fold

# ============================================================================
# Order FIFO probe
# ============================================================================
# The probe's defaults (mk/order_fifo.mk) run the RTL at 6 and 8 multipliers
# with 100 link resets on the legal, reordered and paired streams.

# The dealer without its fold must write into the full order FIFO on every
# stream at both multiplier counts.
.PHONY: fault-fold_removed
fault-fold_removed:
	$(call fault_copy,fold_removed,$(FOLD_DIR)/fold_removed)
	@if $(MAKE) --no-print-directory probe-order-fifo PROBE_SOURCE=$(FOLD_DIR)/fold_removed \
	     PROBE_DIR=$(FOLD_DIR)/fold_removed > $(FOLD_DIR)/fold_removed/check.log 2>&1; then \
	  echo "fold_removed did not fail the probe"; exit 1; \
	fi; \
	if grep -q '^PASS  ' $(FOLD_DIR)/fold_removed/check.log; then \
	  grep '^PASS  ' $(FOLD_DIR)/fold_removed/check.log; exit 1; \
	fi; \
	for log in $(FOLD_DIR)/fold_removed/check/*.log; do \
	  grep -m1 -H 'PROBE FAIL: order FIFO written with 64 of 64' $$log || { echo "$$log: no write into a full FIFO"; exit 1; }; \
	done

# A fold of consecutive invalidate codes only must overflow on the paired
# stream, and hold on the two streams whose link resets release no pair.
.PHONY: fault-fold_consecutive
fault-fold_consecutive:
	$(call fault_copy,fold_consecutive,$(FOLD_DIR)/fold_consecutive)
	@if $(MAKE) --no-print-directory probe-order-fifo PROBE_GRADES=8 PROBE_SOURCE=$(FOLD_DIR)/fold_consecutive \
	     PROBE_DIR=$(FOLD_DIR)/fold_consecutive > $(FOLD_DIR)/fold_consecutive/check.log 2>&1; then \
	  echo "fold_consecutive did not fail the probe"; exit 1; \
	fi; \
	grep -E '^(PASS|FAIL)  ' $(FOLD_DIR)/fold_consecutive/check.log; \
	grep -q '^FAIL  paired stream' $(FOLD_DIR)/fold_consecutive/check.log \
	  || { echo "fold_consecutive did not fail the paired stream"; exit 1; }; \
	grep -m1 'PROBE FAIL: order FIFO written with 64 of 64' $(FOLD_DIR)/fold_consecutive/check/paired-8.log \
	  || { echo "the paired stream failed without a write into the full order FIFO"; exit 1; }; \
	grep -q '^PASS  legal stream' $(FOLD_DIR)/fold_consecutive/check.log \
	  && grep -q '^PASS  reordered stream' $(FOLD_DIR)/fold_consecutive/check.log \
	  || { echo "fold_consecutive failed a stream without releases between link resets"; exit 1; }

# ============================================================================
# Invalidation
# ============================================================================
# tb/invalidate_fold_tb.sv runs views with one link reset, with three
# separated by releases, with three back to back, with a link reset during a
# view update and during a packet write, and link resets at the end of a
# core reset and overlapping one. Every update's 64 estimates must be all
# zero after an invalidated view and all non-zero after a valid one. The
# bench runs on the RTL under FOLD_SOURCE and on a copy without the fold,
# and both must give the same estimates and output words, with fewer
# invalidate codes written by the fold.
FOLD_SOURCE ?= .
FOLD_BASE   ?= $(FOLD_DIR)/unfolded
FOLD_RUN    ?= $(FOLD_DIR)/invalidation

fold_files = $(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' $(1)

.PHONY: fold-invalidation
fold-invalidation:
	$(call fault_copy,fold_removed,$(FOLD_BASE))
	rm -rf $(FOLD_RUN)
	mkdir -p $(FOLD_RUN)
	@failed=0; \
	for run in unfolded:$(FOLD_BASE) folded:$(FOLD_SOURCE); do \
	  name=$${run%%:*}; source=$${run#*:}; \
	  $(call fold_files,$$source) > $(FOLD_RUN)/$$name.f; \
	  printf '%s\n' $(KIT_MODELS) tb/invalidate_fold_tb.sv >> $(FOLD_RUN)/$$name.f; \
	  $(call simulate_x,$(FOLD_RUN)/$$name.f,invalidate_fold_tb,$(call simulation_defines,DFE_MULTIPLIERS=8) \
	    $(call bench_parameters,MULTIPLIERS=8)) > $(FOLD_RUN)/$$name.log 2>&1; \
	  if [ "$$(grep -v '^$$' $(FOLD_RUN)/$$name.log | tail -1)" = "FOLD PASS" ]; then \
	    echo "PASS  $$name ($$source)"; \
	  else \
	    echo "FAIL  $$name ($$source)"; failed=1; \
	  fi; \
	  grep -E '^(update|flush reached|[0-9]+ flushes reached|link reset pin|FOLD FAIL|[0-9]+ updates)' $(FOLD_RUN)/$$name.log | sed 's/^/  /'; \
	  grep -E '^(ESTIMATE|OUTPUT) ' $(FOLD_RUN)/$$name.log > $(FOLD_RUN)/$$name.words; \
	done; \
	written=$$(sed -n 's/.* flushes, \([0-9]*\) invalidate codes written.*/\1/p' $(FOLD_RUN)/unfolded.log $(FOLD_RUN)/folded.log | tr '\n' ' '); \
	set -- $$written; \
	if [ $$# -eq 2 ] && [ $$2 -lt $$1 ]; then \
	  echo "PASS  invalidate codes written: $$1 without the fold, $$2 with it"; \
	else \
	  echo "FAIL  invalidate codes written: '$$written' (the fold must write fewer)"; failed=1; \
	fi; \
	estimates=$$(grep -c '^ESTIMATE' $(FOLD_RUN)/folded.words); \
	outputs=$$(grep -c '^OUTPUT' $(FOLD_RUN)/folded.words); \
	if [ $$outputs -gt 0 ] && cmp -s $(FOLD_RUN)/unfolded.words $(FOLD_RUN)/folded.words; then \
	  echo "PASS  $$estimates estimates and $$outputs output words equal with and without the fold"; \
	else \
	  echo "FAIL  estimates and output words differ from the copy without the fold:"; \
	  diff $(FOLD_RUN)/unfolded.words $(FOLD_RUN)/folded.words | head -6 | sed 's/^/  /'; failed=1; \
	fi; \
	[ $$failed -eq 0 ]

# A flag that is never cleared leaves every view after the first link reset
# valid, which the run must find.
.PHONY: fault-fold_flag_kept
fault-fold_flag_kept:
	$(call fault_copy,fold_flag_kept,$(FOLD_DIR)/fold_flag_kept)
	@if $(MAKE) --no-print-directory fold-invalidation FOLD_SOURCE=$(FOLD_DIR)/fold_flag_kept \
	     FOLD_RUN=$(FOLD_DIR)/fold_flag_kept/run > $(FOLD_DIR)/fold_flag_kept/check.log 2>&1; then \
	  echo "fold_flag_kept did not fail the invalidation run"; exit 1; \
	fi; \
	grep -q '^PASS  unfolded' $(FOLD_DIR)/fold_flag_kept/check.log || { echo "the copy without the fold failed too"; exit 1; }; \
	grep -m1 'FOLD FAIL: update' $(FOLD_DIR)/fold_flag_kept/check.log \
	  || { tail -20 $(FOLD_DIR)/fold_flag_kept/check.log; exit 1; }

# ============================================================================
# Four-state check of the flag
# ============================================================================
# The flag without its reset must fail the four-state check, which samples it.
.PHONY: fault-xcheck_fold_unreset
fault-xcheck_fold_unreset:
	$(call fault_copy,xcheck_fold_unreset,$(FOLD_DIR)/xcheck_fold_unreset)
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' \
	  $(FOLD_DIR)/xcheck_fold_unreset
	@if $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(FOLD_DIR)/xcheck_fold_unreset/run \
	     XCHECK_DESIGN=$(FOLD_DIR)/xcheck_fold_unreset/design.json > $(FOLD_DIR)/xcheck_fold_unreset/check.log 2>&1; then \
	  echo "xcheck_fold_unreset did not fail the four-state check"; exit 1; \
	fi; \
	grep -m1 'pair_dealer fold' $(FOLD_DIR)/xcheck_fold_unreset/check.log \
	  || { tail -20 $(FOLD_DIR)/xcheck_fold_unreset/check.log; exit 1; }

# ============================================================================
# Mutants of the fold
# ============================================================================
# Each mutant of tests/faults/NAME.patch, in $(FOLD_DIR)/mutants/NAME, runs
# through the grade's locked top bench, the probe, the invalidation run and
# the four-state check at 8 multipliers. A mutant fails the sweep only when
# it survives all four and is not in FOLD_EQUIVALENT, whose mutants differ
# from the RTL only between a core reset and the first view code, when the
# estimator's sums are already invalid.
FOLD_MUTANTS    = fold_flag_unset fold_flag_kept fold_flag_unreset fold_flag_reset_high fold_gate_inverted \
                  fold_clear_on_drain fold_set_every_code fold_code_dropped fold_consecutive
FOLD_EQUIVALENT = fold_flag_reset_high
FOLD_DESIGN     = designs/dfe_top_m8.json
FOLD_BENCH     ?= $(FOLD_DIR)/bench

fold_copy_design = $(PYTHON) -c 'import json, sys; d = json.load(open("$(FOLD_DESIGN)")); \
  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(1)
fold_design    = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"], sep="\n")' $(1)
fold_bench_top = $(PYTHON) -c 'import json; print(json.load(open("$(FOLD_DESIGN)"))["bench"]["top"])'
fold_plusargs  = $(PYTHON) -c 'import json; print("\n".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("$(FOLD_DESIGN)"))["bench"]["plusargs"]))'

# Every run of the grade's top bench in the four-state simulator on the
# copy under FOLD_SOURCE, whose design.json names its RTL
.PHONY: fold-bench
fold-bench:
	rm -rf $(FOLD_BENCH)
	mkdir -p $(FOLD_BENCH)
	$(call fold_design,$(FOLD_SOURCE)/design.json) > $(FOLD_BENCH)/files.f
	printf '%s\n' $(KIT_MODELS) >> $(FOLD_BENCH)/files.f
	@failed=0; \
	for run in $$($(fold_plusargs)); do \
	  log=$(FOLD_BENCH)/$$(echo $$run | tr / _).log; \
	  if $(call simulate_x,$(FOLD_BENCH)/files.f,$$($(fold_bench_top)),$(call simulation_defines,DFE_MULTIPLIERS=8) \
	       $$(echo +$$run | sed 's/,/ +/g')) > $$log 2>&1 \
	     && grep -q '^BENCH PASS' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run: $$(grep -m1 -E 'BENCH FAIL|FAIL|error' $$log | cut -c1-200)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: fold-mutants
fold-mutants:
	@survivors=0; \
	for mutant in $(FOLD_MUTANTS); do \
	  copy=$(FOLD_DIR)/mutants/$$mutant; \
	  $(call fault_copy,$$mutant,$$copy) || exit 1; \
	  $(call fold_copy_design,$$copy); \
	  killed=""; \
	  $(MAKE) --no-print-directory fold-bench FOLD_SOURCE=$$copy FOLD_BENCH=$$copy/bench \
	    > $$copy/bench.log 2>&1 || killed="$$killed bench($$(grep -c '^FAIL  ' $$copy/bench.log) of 9)"; \
	  $(MAKE) --no-print-directory probe-order-fifo PROBE_GRADES=8 PROBE_SOURCE=$$copy \
	    PROBE_DIR=$$copy > $$copy/probe.log 2>&1 \
	    || killed="$$killed probe($$(grep '^FAIL  ' $$copy/probe.log | cut -d' ' -f3 | tr '\n' ' ' | sed 's/ $$//'))"; \
	  $(MAKE) --no-print-directory fold-invalidation FOLD_SOURCE=$$copy FOLD_RUN=$$copy/invalidation \
	    > $$copy/invalidation.log 2>&1 || killed="$$killed invalidation"; \
	  $(MAKE) --no-print-directory xcheck MULTIPLIERS=8 XCHECK_DIR=$$copy/xcheck XCHECK_DESIGN=$$copy/design.json \
	    > $$copy/xcheck.log 2>&1 || killed="$$killed xcheck"; \
	  if [ -n "$$killed" ]; then \
	    echo "KILLED      $$mutant:$$killed"; \
	  elif echo " $(FOLD_EQUIVALENT) " | grep -q " $$mutant "; then \
	    echo "EQUIVALENT  $$mutant"; \
	  else \
	    echo "SURVIVED    $$mutant"; survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	[ $$survivors -eq 0 ]

# ============================================================================
# Steps for CI
# ============================================================================
CI_FOLD = probe-order-fifo fault-fold_removed fault-order_fifo_depth fault-fold_consecutive fold-invalidation \
          fault-fold_flag_kept fault-xcheck_fold_unreset

# ============================================================================
# Order FIFO probe on the routed tops
# ============================================================================
# Each routed top runs with its partition's netlist in all four instances.
probe_gates_top          = 6 build/top/final/dfe_top.v build/partition/final/dfe_partition.v
probe_gates_top_eco      = 6 $(TOP_ECO_DIR)/dfe_top.v $(ECO_DIR)/dfe_partition.v
probe_gates_top_m8       = 8 $(GRADE_TOP_NETLIST) $(GRADE_NETLIST)
probe_gates_top_m8_metal = 8 $(METAL_TOP_FINAL)/dfe_top.v $(METAL_FINAL)/dfe_partition.v

PROBE_GATES_LEVELS = top top_eco top_m8 top_m8_metal

.PHONY: $(addprefix probe-order-fifo-gates-,$(PROBE_GATES_LEVELS))
$(addprefix probe-order-fifo-gates-,$(PROBE_GATES_LEVELS)): probe-order-fifo-gates-%:
	$(MAKE) --no-print-directory probe-order-fifo PROBE_DIR=$(FOLD_DIR)/gates_$* \
	  PROBE_GRADES=$(word 1,$(probe_gates_$*)) PROBE_NETLISTS="$(wordlist 2,3,$(probe_gates_$*))"
