# ============================================================================
# order_fifo.mk : east merger's order FIFO under link resets
# ============================================================================
# The probe holds out_ready low, fills the partitions with the start of a
# view and a good packet, and then resets the link domain PROBE_LINK_RESETS
# times, each reset kept to the specification's rules and followed by the
# stream's restart. Every link reset writes an invalidate code behind the
# results that wait for the output. A case fails when the order FIFO is
# written while full, when the design's assertion fires, or when a released
# pair is not output once out_ready rises. The legal stream interleaves the
# modules, and the reordered one puts the pairs that partitions 0 and 2 can
# still take before partition 3's blocked pair. The paired stream releases
# one pair before each of the first 40 link resets. PROBE_DEPTH is the
# bench's limit, which only the fault run lowers. With PROBE_NETLISTS set,
# the probe runs on those netlists instead of the RTL under PROBE_SOURCE,
# at the one multiplier count that they were built for.
PROBE_DIR         ?= build/probe
PROBE_SOURCE      ?= .
PROBE_NETLISTS    ?=
PROBE_LINK_RESETS ?= 32
PROBE_DEPTH       ?= 64
PROBE_GRADES      ?= 6 8
PROBE_STREAMS     ?= legal reordered

probe_sources = $(if $(PROBE_NETLISTS),printf '%s\n' $(PROBE_NETLISTS), \
  $(PYTHON) -c 'import json; print("\n".join("$(PROBE_SOURCE)/" + name for name in json.load(open("design.json"))["files"]))')
probe_defines  = $(if $(PROBE_NETLISTS),PROBE_NETLIST,DFE_MULTIPLIERS=$$grade)

.PHONY: probe-order-fifo
probe-order-fifo:
	rm -rf $(PROBE_DIR)/check
	mkdir -p $(PROBE_DIR)/check
	@for netlist in $(PROBE_NETLISTS); do \
	  test -f $$netlist || { echo "FAIL  $$netlist does not exist"; exit 1; }; \
	done
	$(probe_sources) > $(PROBE_DIR)/check/files.f
	printf '%s\n' $(KIT_MODELS) tb/order_fifo_probe_tb.sv >> $(PROBE_DIR)/check/files.f
	@failed=0; \
	for grade in $(PROBE_GRADES); do \
	  for stream in $(PROBE_STREAMS); do \
	    log=$(PROBE_DIR)/check/$$stream-$$grade.log; \
	    if $(call simulate_x,$(PROBE_DIR)/check/files.f,order_fifo_probe_tb, \
	         $(call simulation_defines,$(probe_defines)) \
	         $(call bench_parameters,MULTIPLIERS=$$grade ORDER_DEPTH=$(PROBE_DEPTH)) \
	         +stream=$$stream +link_resets=$(PROBE_LINK_RESETS)) > $$log 2>&1 \
	       && [ "$$(grep -v '^$$' $$log | tail -1)" = "PROBE PASS" ]; then \
	      echo "PASS  $$stream stream, $$grade multipliers, $(PROBE_LINK_RESETS) link resets"; \
	    else \
	      echo "FAIL  $$stream stream, $$grade multipliers, $(PROBE_LINK_RESETS) link resets"; failed=1; \
	    fi; \
	    grep -E '^(stalled|paired|order FIFO|FIGURE|PROBE FAIL|[0-9]+ link resets)' $$log | sed 's/^/  /'; \
	    grep -c 'assertion failed' $$log | sed 's/^/  design assertions failed: /'; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# With the bench's limit at 48 entries, 16 link resets must fail every case
# by the bench's own count, while the design's 64 entries never fill and its
# assertion stays quiet.
.PHONY: fault-order_fifo_depth
fault-order_fifo_depth:
	rm -rf $(PROBE_DIR)/order_fifo_depth
	mkdir -p $(PROBE_DIR)/order_fifo_depth
	@if $(MAKE) --no-print-directory probe-order-fifo PROBE_DIR=$(PROBE_DIR)/order_fifo_depth \
	     PROBE_DEPTH=48 PROBE_LINK_RESETS=16 > $(PROBE_DIR)/order_fifo_depth/check.log 2>&1; then \
	  echo "order_fifo_depth did not fail the probe"; exit 1; \
	fi; \
	if grep -q '^PASS  ' $(PROBE_DIR)/order_fifo_depth/check.log; then \
	  grep '^PASS  ' $(PROBE_DIR)/order_fifo_depth/check.log; exit 1; \
	fi; \
	if grep -q 'assertion failed' $(PROBE_DIR)/order_fifo_depth/check/*.log; then \
	  echo "order_fifo_depth fired the design's assertion"; exit 1; \
	fi; \
	for log in $(PROBE_DIR)/order_fifo_depth/check/*.log; do \
	  grep -m1 'PROBE FAIL: order FIFO written with 48 of 48' $$log || { echo "$$log: no write into a full FIFO"; exit 1; }; \
	done

# ============================================================================
# Checks of revision B
# ============================================================================
include mk/fold_checks.mk
