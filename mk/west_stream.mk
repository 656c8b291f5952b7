# ============================================================================
# west_stream.mk : fault of the west stream's credit check
# ============================================================================
# A merger whose west credit line stays high from the first merge on must
# make the west collector's credit assertion fail in the latency check's
# case at both multiplier counts.
WEST_STREAM_DIR ?= build/west_stream

.PHONY: fault-stream_credit_extra
fault-stream_credit_extra:
	$(call fault_copy,stream_credit_extra,$(WEST_STREAM_DIR)/stream_credit_extra)
	@for grade in 6 8; do \
	  dir=$(WEST_STREAM_DIR)/stream_credit_extra/check$$grade; \
	  $(MAKE) --no-print-directory latency-check LATENCY_CASES=latency MULTIPLIERS=$$grade \
	    LATENCY_SOURCE=$(WEST_STREAM_DIR)/stream_credit_extra LATENCY_DIR=$$dir > $$dir.log 2>&1; \
	  line=$$(grep -h -m1 -F '$(simulation_assertion_failed)' $$dir/check/latency.log | grep 'west_collector.sv') \
	    || { echo "stream_credit_extra did not fail the credit assertion at $$grade multipliers"; exit 1; }; \
	  echo "$$grade multipliers: $$line"; \
	done
