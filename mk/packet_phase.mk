# ============================================================================
# packet_phase.mk : latency and rate after a packet in mid-view
# ============================================================================
# The probe sends one legal view at the link's full rate with out_ready
# high: a view marker, P pairs, a good one-word coefficient packet to
# partition 0 and the rest of the view's 2,048 pairs. A case fails when a
# result takes more than PACKET_PHASE_BOUND cycles from its pair's release to
# the output register, or when the pairs after the packet are released below
# the workload's rate. Each P of PACKET_PHASE_PAIRS runs at each grade, so
# that the first pair after the packet goes to each partition in turn.
# PACKET_PHASE_SOURCE names the folder that holds the RTL, so that a copy
# with a planted fault can be run.
PACKET_PHASE_DIR    ?= build/packet_phase
PACKET_PHASE_SOURCE ?= .
PACKET_PHASE_GRADES ?= 6 8
PACKET_PHASE_PAIRS  ?= 0 1 2 3 4 5 6 7
PACKET_PHASE_BOUND  ?= 42

.PHONY: probe-packet-phase
probe-packet-phase:
	rm -rf $(PACKET_PHASE_DIR)/check
	mkdir -p $(PACKET_PHASE_DIR)/check
	$(PYTHON) -c 'import json; print("\n".join("$(PACKET_PHASE_SOURCE)/" + name for name in json.load(open("design.json"))["files"]))' \
	  > $(PACKET_PHASE_DIR)/check/files.f
	printf '%s\n' $(KIT_MODELS) tb/packet_phase_probe_tb.sv >> $(PACKET_PHASE_DIR)/check/files.f
	@failed=0; \
	for grade in $(PACKET_PHASE_GRADES); do \
	  for pairs in $(PACKET_PHASE_PAIRS); do \
	    log=$(PACKET_PHASE_DIR)/check/pairs$$pairs-$$grade.log; \
	    if $(call simulate_x,$(PACKET_PHASE_DIR)/check/files.f,packet_phase_probe_tb, \
	         $(call simulation_defines,DFE_MULTIPLIERS=$$grade) \
	         $(call bench_parameters,MULTIPLIERS=$$grade) \
	         +pairs_before=$$pairs +release_bound=$(PACKET_PHASE_BOUND)) > $$log 2>&1 \
	       && [ "$$(grep -v '^$$' $$log | tail -1)" = "PROBE PASS" ]; then \
	      verdict=PASS; \
	    else \
	      verdict=FAIL; failed=1; \
	    fi; \
	    echo "$$verdict  packet after $$pairs of the view's pairs, $$grade multipliers:" \
	      "greatest latency $$(sed -n 's/^FIGURE packet_phase_latency //p' $$log) cycles," \
	      "$$(sed -n 's/^FIGURE packet_phase_pairs_per_cycle //p' $$log) pairs a cycle after the packet"; \
	    grep -E '^PROBE FAIL: |assertion failed|error' $$log | grep -v ' of 4 checks failed$$' | head -4 | sed 's/^/  /'; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# With the latency bound at 37 cycles, below the 38 that every case takes,
# every case must fail by the bench's latency check.
.PHONY: fault-packet_phase_bound
fault-packet_phase_bound:
	rm -rf $(PACKET_PHASE_DIR)/packet_phase_bound
	mkdir -p $(PACKET_PHASE_DIR)/packet_phase_bound
	@if $(MAKE) --no-print-directory probe-packet-phase PACKET_PHASE_DIR=$(PACKET_PHASE_DIR)/packet_phase_bound \
	     PACKET_PHASE_BOUND=37 > $(PACKET_PHASE_DIR)/packet_phase_bound/check.log 2>&1; then \
	  echo "packet_phase_bound did not fail the probe"; exit 1; \
	fi; \
	if grep -q '^PASS  ' $(PACKET_PHASE_DIR)/packet_phase_bound/check.log; then \
	  grep '^PASS  ' $(PACKET_PHASE_DIR)/packet_phase_bound/check.log; exit 1; \
	fi; \
	for log in $(PACKET_PHASE_DIR)/packet_phase_bound/check/*.log; do \
	  line=$$(grep -m1 'PROBE FAIL: greatest latency [0-9]* cycles, bound 37$$' $$log) || { echo "$$log: no latency failure"; exit 1; }; \
	  echo "$$(basename $$log .log): $$line"; \
	done

# A dealer that releases to each partition one cycle later than its pair
# interval must fail every case by the bench's rate check.
.PHONY: fault-dealer_pace_long
fault-dealer_pace_long:
	rm -rf $(PACKET_PHASE_DIR)/dealer_pace_long
	mkdir -p $(PACKET_PHASE_DIR)/dealer_pace_long
	cp -r rtl $(PACKET_PHASE_DIR)/dealer_pace_long/
	patch -s -p1 -d $(PACKET_PHASE_DIR)/dealer_pace_long < tests/faults/dealer_pace_long.patch
	@if $(MAKE) --no-print-directory probe-packet-phase PACKET_PHASE_DIR=$(PACKET_PHASE_DIR)/dealer_pace_long \
	     PACKET_PHASE_SOURCE=$(PACKET_PHASE_DIR)/dealer_pace_long > $(PACKET_PHASE_DIR)/dealer_pace_long/check.log 2>&1; then \
	  echo "dealer_pace_long did not fail the probe"; exit 1; \
	fi; \
	if grep -q '^PASS  ' $(PACKET_PHASE_DIR)/dealer_pace_long/check.log; then \
	  grep '^PASS  ' $(PACKET_PHASE_DIR)/dealer_pace_long/check.log; exit 1; \
	fi; \
	for log in $(PACKET_PHASE_DIR)/dealer_pace_long/check/*.log; do \
	  line=$$(grep -m1 'PROBE FAIL: [0-9.]* pairs a cycle after the packet' $$log) || { echo "$$log: no rate failure"; exit 1; }; \
	  echo "$$(basename $$log .log): $$line"; \
	done
