# ============================================================================
# shift_mode.mk : scan shift of the RTL top with the design's checks on
# ============================================================================
# tb/shift_mode_tb.sv loads the tables of a case, runs 400 core cycles in
# shift mode, then gives a power-up reset and runs the whole case, checking
# every output word against the model's. A run passes on its pass line with
# no failed assertion, at each multiplier count in SHIFT_GRADES.
# SHIFT_SOURCE names the folder that holds the RTL, so that a copy with a
# planted fault can be run.
SHIFT_DIR    ?= build/shift_mode
SHIFT_SOURCE ?= .
SHIFT_GRADES ?= 6 8
SHIFT_CASE   ?= workload

shift_files   = $(PYTHON) -c 'import json; print("\n".join("$(SHIFT_SOURCE)/" + name for name in json.load(open("design.json"))["files"]))'
shift_options = $(call simulation_defines,DFE_MULTIPLIERS=$(1)) $(call bench_parameters,MULTIPLIERS=$(1)) +case=$(SHIFT_CASE)

.PHONY: shift-mode
shift-mode:
	rm -rf $(SHIFT_DIR)
	mkdir -p $(SHIFT_DIR)
	$(shift_files) > $(SHIFT_DIR)/files.f
	printf '%s\n' $(KIT_MODELS) tb/shift_mode_tb.sv >> $(SHIFT_DIR)/files.f
	@failed=0; \
	for grade in $(SHIFT_GRADES); do \
	  log=$(SHIFT_DIR)/shift-$$grade.log; \
	  $(call simulate_x,$(SHIFT_DIR)/files.f,shift_mode_tb,$(call shift_options,$$grade)) > $$log 2>&1; \
	  status=$$?; \
	  assertions=$$(grep -c -F '$(simulation_assertion_failed)' $$log); \
	  if [ $$status -eq 0 ] && [ $$assertions -eq 0 ] && grep -v '^$$' $$log | tail -1 | grep -q '^SHIFT PASS'; then \
	    echo "PASS  $$grade multipliers"; \
	  else \
	    echo "FAIL  $$grade multipliers: exit $$status, $$assertions failed assertions"; failed=1; \
	  fi; \
	  grep -E '^(case|configuration|shift mode|[0-9]+ of [0-9]+ results|SHIFT)' $$log | head -10 | sed 's/^/  /'; \
	  grep -F '$(simulation_assertion_failed)' $$log | sort | uniq -c | head -8 | cut -c1-200 | sed 's/^/  /'; \
	done; \
	[ $$failed -eq 0 ]

# Bit 0 of the output words inverted must fail the run's word check, with no
# assertion failed.
SHIFT_FAULT_DIR = build/shift_mode_faults

.PHONY: fault-shift_output_bit
fault-shift_output_bit:
	rm -rf $(SHIFT_FAULT_DIR)/shift_output_bit
	mkdir -p $(SHIFT_FAULT_DIR)/shift_output_bit
	cp -r rtl $(SHIFT_FAULT_DIR)/shift_output_bit/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(SHIFT_FAULT_DIR)/shift_output_bit < tests/faults/shift_output_bit.patch
	@if $(MAKE) --no-print-directory shift-mode SHIFT_GRADES=6 SHIFT_SOURCE=$(SHIFT_FAULT_DIR)/shift_output_bit \
	     SHIFT_DIR=$(SHIFT_FAULT_DIR)/shift_output_bit/run > $(SHIFT_FAULT_DIR)/shift_output_bit/check.log 2>&1; then \
	  echo "shift_output_bit did not fail the shift-mode run"; exit 1; \
	fi; \
	if grep -q -F '$(simulation_assertion_failed)' $(SHIFT_FAULT_DIR)/shift_output_bit/run/shift-6.log; then \
	  echo "shift_output_bit failed an assertion, not the word check"; exit 1; \
	fi; \
	grep -m1 'SHIFT FAIL: word' $(SHIFT_FAULT_DIR)/shift_output_bit/run/shift-6.log \
	  || { tail -20 $(SHIFT_FAULT_DIR)/shift_output_bit/check.log; exit 1; }
