# ============================================================================
# order_fifo.mk : east merger's order FIFO under link resets
# ============================================================================
# The probe holds out_ready low, fills the partitions with the start of a
# view and a good packet, and then resets the link domain PROBE_LINK_RESETS
# times, each reset kept to the specification's rules and followed by the
# stream's restart. A case fails when the order FIFO is written while full,
# when the design's assertion fires, or when a released pair is not output
# once out_ready rises. The legal stream interleaves the modules, and the
# reordered one puts the pairs that partitions 0 and 2 can still take before
# partition 3's blocked pair. The paired stream releases one pair before each
# of the first 43 or 44 link resets, so that codes other than invalidate codes lie
# between them. The burst stream fills the partitions and the FIFO with a
# view's first 48 pairs and then pulses the link reset pin back to back, with
# no word between the pulses, and reopens the output with a view marker and
# reserved words. PROBE_DEPTH is the bench's limit, which only the fault run
# lowers. With PROBE_NETLISTS set, the probe runs on those netlists instead
# of the RTL under PROBE_SOURCE, at the one multiplier count that they were
# built for.
PROBE_DIR         ?= build/probe
PROBE_SOURCE      ?= .
PROBE_NETLISTS    ?=
PROBE_LINK_RESETS ?= 100
PROBE_DEPTH       ?= 64
PROBE_GRADES      ?= 6 8
PROBE_STREAMS     ?= legal reordered paired burst
PROBE_SEEDS       ?= 1 2 3 4

# The burst stream runs once for each seed, which also sets the link clock's
# phase.
probe_cases = $(foreach stream,$(PROBE_STREAMS),$(if $(filter burst,$(stream)),$(addprefix burst:,$(PROBE_SEEDS)),$(stream):))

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
	  for case in $(probe_cases); do \
	    stream=$${case%%:*}; seed=$${case#*:}; \
	    name=$$stream$${seed:+-$$seed}; label="$$stream stream$${seed:+, seed $$seed}"; \
	    log=$(PROBE_DIR)/check/$$name-$$grade.log; \
	    if $(call simulate_x,$(PROBE_DIR)/check/files.f,order_fifo_probe_tb, \
	         $(call simulation_defines,$(probe_defines)) \
	         $(call bench_parameters,MULTIPLIERS=$$grade ORDER_DEPTH=$(PROBE_DEPTH)) \
	         +stream=$$stream +link_resets=$(PROBE_LINK_RESETS) \
	         $${seed:++seed=$$seed +link_phase_ps=$$((seed * 2600 % 10416))}) > $$log 2>&1 \
	       && [ "$$(grep -v '^$$' $$log | tail -1)" = "PROBE PASS" ]; then \
	      echo "PASS  $$label, $$grade multipliers, $(PROBE_LINK_RESETS) link resets"; \
	    else \
	      echo "FAIL  $$label, $$grade multipliers, $(PROBE_LINK_RESETS) link resets"; failed=1; \
	    fi; \
	    grep -E '^(stalled|paired|burst|order FIFO|FIGURE|PROBE FAIL|[0-9]+ link resets)' $$log | sed 's/^/  /'; \
	    grep -c 'assertion failed' $$log | sed 's/^/  design assertions failed: /'; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# With the bench's limit at 32 entries, below what the partitions' waiting
# results alone take, every stream that stalls with the partitions full must
# fail by the bench's own count, while the design's 64 entries never fill
# and its assertion stays quiet.
.PHONY: fault-order_fifo_depth
fault-order_fifo_depth:
	rm -rf $(PROBE_DIR)/order_fifo_depth
	mkdir -p $(PROBE_DIR)/order_fifo_depth
	@if $(MAKE) --no-print-directory probe-order-fifo PROBE_DIR=$(PROBE_DIR)/order_fifo_depth \
	     PROBE_DEPTH=32 PROBE_LINK_RESETS=16 PROBE_STREAMS="legal reordered burst" > $(PROBE_DIR)/order_fifo_depth/check.log 2>&1; then \
	  echo "order_fifo_depth did not fail the probe"; exit 1; \
	fi; \
	if grep -q '^PASS  ' $(PROBE_DIR)/order_fifo_depth/check.log; then \
	  grep '^PASS  ' $(PROBE_DIR)/order_fifo_depth/check.log; exit 1; \
	fi; \
	if grep -q 'assertion failed' $(PROBE_DIR)/order_fifo_depth/check/*.log; then \
	  echo "order_fifo_depth fired the design's assertion"; exit 1; \
	fi; \
	for log in $(PROBE_DIR)/order_fifo_depth/check/*.log; do \
	  grep -m1 'PROBE FAIL: order FIFO written with 32 of 32' $$log || { echo "$$log: no write into a full FIFO"; exit 1; }; \
	done

# ============================================================================
# Checks of the dealer's invalidate fold
# ============================================================================
include mk/fold_checks.mk
