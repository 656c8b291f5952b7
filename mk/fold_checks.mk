# ============================================================================
# fold_checks.mk : RTL and netlist checks of revision B
# ============================================================================
FOLD_DIR = build/fold

# ============================================================================
# Order FIFO probe
# ============================================================================
# The probe of the order FIFO on revision B's RTL, at 8 multipliers with 100
# link resets while out_ready is low, on the legal, the reordered and the
# paired stream. It must pass, where the grade's RTL fails.
FOLD_LINK_RESETS = 100
FOLD_STREAMS     = legal reordered paired
fold_probe       = PROBE_GRADES=8 PROBE_LINK_RESETS=$(FOLD_LINK_RESETS) PROBE_STREAMS="$(FOLD_STREAMS)"

.PHONY: probe-order-fifo-b probe-order-fifo-b-gates
probe-order-fifo-b: revision-b-rtl
	$(MAKE) --no-print-directory probe-order-fifo $(fold_probe) PROBE_SOURCE=$(REVISION_B_DIR) \
	  PROBE_DIR=$(FOLD_DIR)/probe

# The same probe on the top's netlist, with revision A's partition netlist in
# all four instances. Until the revised top is routed, FOLD_TOP_NETLIST may
# name the reference netlist (build/top_m8_metal_b/synth/dfe_top.v).
FOLD_TOP_NETLIST       ?= $(METAL_B_WORK)/final/dfe_top.v
FOLD_PARTITION_NETLIST ?= $(METAL_B_PARTITION)/final/dfe_partition.v

probe-order-fifo-b-gates:
	$(MAKE) --no-print-directory probe-order-fifo $(fold_probe) PROBE_DIR=$(FOLD_DIR)/probe_gates \
	  PROBE_NETLISTS="$(FOLD_TOP_NETLIST) $(FOLD_PARTITION_NETLIST)"

# The routed base top, without the fold, must fail the netlist run on every
# stream.
.PHONY: fault-fold_gates_base
fault-fold_gates_base:
	rm -rf $(FOLD_DIR)/fold_gates_base
	mkdir -p $(FOLD_DIR)/fold_gates_base
	@if $(MAKE) --no-print-directory probe-order-fifo-b-gates FOLD_TOP_NETLIST=$(GRADE_TOP_NETLIST) \
	     FOLD_DIR=$(FOLD_DIR)/fold_gates_base > $(FOLD_DIR)/fold_gates_base/check.log 2>&1; then \
	  echo "fold_gates_base did not fail the probe"; exit 1; \
	fi; \
	for stream in $(FOLD_STREAMS); do \
	  grep -q "^FAIL  $$stream stream" $(FOLD_DIR)/fold_gates_base/check.log \
	    || { echo "the base top's netlist did not fail the $$stream stream"; tail -20 $(FOLD_DIR)/fold_gates_base/check.log; exit 1; }; \
	  grep -m1 'PROBE FAIL: order FIFO written' $(FOLD_DIR)/fold_gates_base/probe_gates/check/$$stream-8.log; \
	done

# ----------------------------------------------------------------------------
# Faults of the fold
# ----------------------------------------------------------------------------
# $(call fold_copy,NAME,FOLDER): revision B's RTL with tests/faults/NAME.patch,
# in FOLDER/rtl.
fold_copy = rm -rf $(2) && mkdir -p $(2) && cp -r $(REVISION_B_DIR)/rtl $(2)/ \
  && patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(2) < tests/faults/$(1).patch

# A fold of consecutive invalidate codes only must overflow on the paired
# stream, and hold on the two streams whose link resets release no pair.
.PHONY: fault-fold_consecutive
fault-fold_consecutive: revision-b-rtl
	$(call fold_copy,fold_consecutive,$(FOLD_DIR)/fold_consecutive)
	@if $(MAKE) --no-print-directory probe-order-fifo $(fold_probe) PROBE_SOURCE=$(FOLD_DIR)/fold_consecutive \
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
# bench runs on revision B's RTL and on the grade's RTL under FOLD_BASE, and
# both must give the same estimates and output words, with fewer invalidate
# codes written by revision B, so that the fold has acted. FOLD_SOURCE names
# revision B's copy, so that a copy with a planted fault can be checked.
FOLD_SOURCE ?= $(REVISION_B_DIR)
FOLD_BASE   ?= .
FOLD_RUN    ?= $(FOLD_DIR)/invalidation

fold_files = $(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' $(1)

.PHONY: fold-invalidation
fold-invalidation: revision-b-rtl
	rm -rf $(FOLD_RUN)
	mkdir -p $(FOLD_RUN)
	@failed=0; \
	for run in base:$(FOLD_BASE) revision_b:$(FOLD_SOURCE); do \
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
	written=$$(sed -n 's/.* flushes, \([0-9]*\) invalidate codes written.*/\1/p' $(FOLD_RUN)/base.log $(FOLD_RUN)/revision_b.log | tr '\n' ' '); \
	set -- $$written; \
	if [ $$# -eq 2 ] && [ $$2 -lt $$1 ]; then \
	  echo "PASS  invalidate codes written: $$1 by the grade's RTL, $$2 by revision B"; \
	else \
	  echo "FAIL  invalidate codes written: '$$written' (revision B must write fewer than the grade's RTL)"; failed=1; \
	fi; \
	estimates=$$(grep -c '^ESTIMATE' $(FOLD_RUN)/revision_b.words); \
	outputs=$$(grep -c '^OUTPUT' $(FOLD_RUN)/revision_b.words); \
	if [ $$outputs -gt 0 ] && cmp -s $(FOLD_RUN)/base.words $(FOLD_RUN)/revision_b.words; then \
	  echo "PASS  $$estimates estimates and $$outputs output words equal on both RTLs"; \
	else \
	  echo "FAIL  estimates and output words differ from the grade's RTL:"; \
	  diff $(FOLD_RUN)/base.words $(FOLD_RUN)/revision_b.words | head -6 | sed 's/^/  /'; failed=1; \
	fi; \
	[ $$failed -eq 0 ]

# A flag that is never cleared leaves every view after the first link reset
# valid, which the run must find.
.PHONY: fault-fold_flag_kept
fault-fold_flag_kept: revision-b-rtl
	$(call fold_copy,fold_flag_kept,$(FOLD_DIR)/fold_flag_kept)
	@if $(MAKE) --no-print-directory fold-invalidation FOLD_SOURCE=$(FOLD_DIR)/fold_flag_kept \
	     FOLD_RUN=$(FOLD_DIR)/fold_flag_kept/run > $(FOLD_DIR)/fold_flag_kept/check.log 2>&1; then \
	  echo "fold_flag_kept did not fail the invalidation run"; exit 1; \
	fi; \
	grep -q '^PASS  base' $(FOLD_DIR)/fold_flag_kept/check.log || { echo "the grade's RTL failed too"; exit 1; }; \
	grep -m1 'FOLD FAIL: update' $(FOLD_DIR)/fold_flag_kept/check.log \
	  || { tail -20 $(FOLD_DIR)/fold_flag_kept/check.log; exit 1; }

# ============================================================================
# Locked top bench on a copy of revision B
# ============================================================================
# Every run of designs/dfe_top_m8_metal_b.json's bench, with its revision
# cases, in the four-state simulator on the RTL under FOLD_SOURCE. A run's
# log is named by its arguments, with a case folder's slashes as underscores.
FOLD_DESIGN = designs/dfe_top_m8_metal_b.json
FOLD_BENCH ?= $(FOLD_DIR)/bench

fold_design = $(PYTHON) -c 'import json, sys; d = json.load(open("$(FOLD_DESIGN)")); \
  print(*(f.replace("$(REVISION_B_DIR)", sys.argv[1]) for f in d["files"]), *d["bench"]["files"], sep="\n")' $(1)
fold_copy_design = $(PYTHON) -c 'import json, sys; d = json.load(open("$(FOLD_DESIGN)")); \
  d["files"] = [f.replace("$(REVISION_B_DIR)", sys.argv[1]) for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' $(1) $(2)
fold_bench_top = $(PYTHON) -c 'import json; print(json.load(open("$(FOLD_DESIGN)"))["bench"]["top"])'
fold_plusargs  = $(PYTHON) -c 'import json; print("\n".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("$(FOLD_DESIGN)"))["bench"]["plusargs"]))'

.PHONY: fold-bench
fold-bench: revision-b-rtl
	rm -rf $(FOLD_BENCH)
	mkdir -p $(FOLD_BENCH)
	$(call fold_design,$(FOLD_SOURCE)) > $(FOLD_BENCH)/files.f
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

# ============================================================================
# Mutants of the fold
# ============================================================================
# Each mutant of tests/faults/NAME.patch, in $(FOLD_DIR)/mutants/NAME, runs
# through the locked bench, the probe, the invalidation run and revision B's
# four-state check of control after reset, which samples the flag. A mutant
# fails the sweep only when it survives all four and is not in
# FOLD_EQUIVALENT, whose mutants differ from revision B only between a core
# reset and the first view code, when the estimator's sums are already
# invalid.
FOLD_MUTANTS    = fold_flag_unset fold_flag_kept fold_flag_unreset fold_flag_reset_high fold_gate_inverted \
                  fold_clear_on_drain fold_set_every_code fold_code_dropped fold_consecutive
FOLD_EQUIVALENT = fold_flag_reset_high

.PHONY: fold-mutants
fold-mutants: revision-b-rtl
	@survivors=0; \
	for mutant in $(FOLD_MUTANTS); do \
	  copy=$(FOLD_DIR)/mutants/$$mutant; \
	  $(call fold_copy,$$mutant,$$copy) || exit 1; \
	  killed=""; \
	  $(MAKE) --no-print-directory fold-bench FOLD_SOURCE=$$copy FOLD_BENCH=$$copy/bench \
	    > $$copy/bench.log 2>&1 || killed="$$killed bench($$(grep -c '^FAIL  ' $$copy/bench.log) of 9)"; \
	  $(MAKE) --no-print-directory probe-order-fifo $(fold_probe) PROBE_SOURCE=$$copy \
	    PROBE_DIR=$$copy > $$copy/probe.log 2>&1 \
	    || killed="$$killed probe($$(grep '^FAIL  ' $$copy/probe.log | cut -d' ' -f3 | tr '\n' ' ' | sed 's/ $$//'))"; \
	  $(MAKE) --no-print-directory fold-invalidation FOLD_SOURCE=$$copy FOLD_RUN=$$copy/invalidation \
	    > $$copy/invalidation.log 2>&1 || killed="$$killed invalidation"; \
	  $(call fold_copy_design,$$copy,$$copy/design.json); \
	  $(MAKE) --no-print-directory xcheck MULTIPLIERS=8 XCHECK_DIR=$$copy/xcheck XCHECK_DESIGN=$$copy/design.json \
	    XCHECK_DEFINES=DFE_INVALIDATE_FOLD > $$copy/xcheck.log 2>&1 || killed="$$killed xcheck"; \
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
# Sign-off bench of revision B
# ============================================================================
.PHONY: bench-top_m8_metal_b
bench-top_m8_metal_b: revision-b-rtl
	signoff run signoff/dfe_top_m8_metal_b.toml --only lock,design,bench -j $(REVISION_BENCH_JOBS) \
	  --out $(SIGNOFF)/dfe_top_m8_metal_b-bench

# ============================================================================
# Steps for CI
# ============================================================================
CI_FOLD = probe-order-fifo-b fault-fold_consecutive fold-invalidation fault-fold_flag_kept bench-top_m8_metal_b
