# ============================================================================
# grade_checks.mk : own checks of the routed eight-multiplier grade
# ============================================================================

# Routed grade layouts and netlists
GRADE_TOP_WORK       = build/top_m8
GRADE_TOP_FINAL      = $(GRADE_TOP_WORK)/final
GRADE_TOP_ROUTED_DEF ?= $(GRADE_TOP_FINAL)/dfe_top.def
GRADE_TOP_NETLIST    ?= $(GRADE_TOP_FINAL)/dfe_top.v
GRADE_NETLIST        ?= $(GRADE_FINAL)/dfe_partition.v
GRADE_CHECKS_DIR     = build/checks_m8
GRADE_GATESIM_DIR   ?= build/gatesim_m8

# ============================================================================
# Layouts
# ============================================================================
# Floorplan, keep-out, pins, layers and scan chains of the routed grade top,
# and its hold cells (hold-buffers-top_m8). Each reads one layout, so two
# threads serve.
.PHONY: routed-floorplan-top_m8
routed-floorplan-top_m8:
	$(MAKE) --no-print-directory floorplan-top_m8 TOP_M8_DEF=$(GRADE_TOP_ROUTED_DEF) THREADS_top_m8=2

hold-buffers-top_m8: THREADS_top_m8 = 2

# ============================================================================
# Static drop of both levels
# ============================================================================
# The grade's sign-off runs write the ir reports, so the split fails on its
# inputs until both have run.
.PHONY: ir-split-m8
ir-split-m8:
	$(MAKE) --no-print-directory ir-split IR_PARTITION=$(SIGNOFF)/dfe_partition_m8/ir IR_TOP=$(SIGNOFF)/dfe_top_m8/ir

# ============================================================================
# Simulations
# ============================================================================
# Scan shift through every chain of both routed netlists, the four-state
# reset check and the latency check of the RTL at 8, and every run of the
# top's testbench at 8 on both routed netlists
.PHONY: scan-shift-m8 xcheck-m8 latency-check-m8 gatesim-top-m8
scan-shift-m8:
	$(MAKE) --no-print-directory -j1 scan-shift SCAN_DIR=build/scan_m8 \
	  SCAN_PARTITION_NETLIST=$(GRADE_NETLIST) SCAN_TOP_NETLIST=$(GRADE_TOP_NETLIST)

xcheck-m8:
	$(MAKE) --no-print-directory xcheck MULTIPLIERS=8 XCHECK_DIR=build/xcheck_m8

latency-check-m8:
	$(MAKE) --no-print-directory latency-check MULTIPLIERS=8 LATENCY_DIR=build/latency_m8

gatesim-top-m8:
	$(MAKE) --no-print-directory gatesim-top GATESIM_DIR=$(GRADE_GATESIM_DIR) GATESIM_DESIGN=designs/dfe_top_m8.json \
	  GATESIM_NETLISTS="$(GRADE_TOP_NETLIST) $(GRADE_NETLIST)"

# The packed west stream's stage flag left without a reset must fail the
# four-state check at 8 on the west collector's registers, which only the
# grade samples.
.PHONY: fault-xcheck_m8_stage_unreset
fault-xcheck_m8_stage_unreset:
	rm -rf build/xcheck_m8/fault
	mkdir -p build/xcheck_m8/fault/tests/xcheck
	cp tests/xcheck/xcheck_tb.sv build/xcheck_m8/fault/tests/xcheck/
	patch -s -p1 -d build/xcheck_m8/fault < tests/faults/xcheck_m8_stage_unreset.patch
	@if $(MAKE) --no-print-directory xcheck MULTIPLIERS=8 XCHECK_DIR=build/xcheck_m8/fault/run \
	     XCHECK_BENCH=build/xcheck_m8/fault/tests/xcheck/xcheck_tb.sv > build/xcheck_m8/fault/check.log 2>&1; then \
	  echo "xcheck_m8_stage_unreset did not fail the four-state check"; exit 1; \
	fi; \
	grep -m1 'core west_collector unknown' build/xcheck_m8/fault/check.log || { tail -20 build/xcheck_m8/fault/check.log; exit 1; }

# An output bit left undriven in the grade top's netlist must fail the runs
# of the grade bench, which reads its top and files from the grade's design
# description.
.PHONY: fault-gatesim_m8_output_open
fault-gatesim_m8_output_open:
	mkdir -p $(FAULTS)
	sed 's/\.X(out_data\[0\]))/.X(out_data_open))/' $(GRADE_TOP_NETLIST) > $(FAULTS)/gatesim_m8_output_open.v
	cmp -s $(GRADE_TOP_NETLIST) $(FAULTS)/gatesim_m8_output_open.v && { echo "out_data[0] driver not found"; exit 1; } || true
	if $(MAKE) --no-print-directory gatesim-top-m8 GRADE_GATESIM_DIR=$(FAULTS)/gatesim_m8 \
	     GRADE_TOP_NETLIST=$(FAULTS)/gatesim_m8_output_open.v > $(FAULTS)/gatesim_m8_output_open.log 2>&1; then \
	  echo "gatesim_m8_output_open did not fail"; exit 1; \
	fi
	grep -m1 '^FAIL  ' $(FAULTS)/gatesim_m8_output_open.log

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
# Both grade netlists on the updated kit's Liberty, one corner at a time. The
# routed top is extracted as the grade partition's hand-off extracts its
# layout: the updated rules, each cut layer at the technology LEF's
# resistance, and 1.12 and 0.88 times the typical capacitance at the slow
# and fast corners.
GRADE_FLAT_DIR = build/flat_timing_m8
grade_top_spef = $(GRADE_TOP_WORK)/parasitics/dfe_top

.PHONY: top_m8-corner-parasitics flat-timing-m8
top_m8-corner-parasitics:
	test -f $(GRADE_TOP_ROUTED_DEF)
	mkdir -p $(dir $(grade_top_spef))
	PARASITICS_DB=$(GRADE_TOP_ROUTED_DEF) PARASITICS_RULES=$(kit_rules) PARASITICS_OUT=$(grade_top_spef) \
	PARASITICS_LEFS="$(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(grade_lef)" \
	PARASITICS_TECH_LEF=$(kit_platform)/lef/sg13g2_tech.lef \
	  $(call layout_script,eco/top_parasitics.tcl,4) > $(dir $(grade_top_spef))parasitics.log 2>&1 \
	  || { tail -20 $(dir $(grade_top_spef))parasitics.log; exit 1; }
	grep "^parasitics:" $(dir $(grade_top_spef))parasitics.log

# The hand-off copies these files, and they are extracted again only where
# one is missing or older than the routed layout.
$(foreach corner,slow typ fast,$(grade_top_spef)_$(corner).spef) &: $(GRADE_TOP_ROUTED_DEF)
	$(MAKE) --no-print-directory top_m8-corner-parasitics

flat-timing-m8: top_m8-corner-parasitics
	@failed=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(GRADE_FLAT_DIR) FLAT_CORNERS=$$corner FLAT_LEVEL=top_m8 \
	    THREADS_top_m8=4 FLAT_PLATFORM=$(abspath $(kit_platform)) \
	    FLAT_TOP_NETLIST=$(GRADE_TOP_NETLIST) FLAT_TOP_SPEF=$(grade_top_spef)_$$corner.spef \
	    FLAT_PARTITION_NETLIST=$(GRADE_NETLIST) \
	    FLAT_PARTITION_SPEF=$(GRADE_VIEWS)/dfe_partition_$$corner.spef || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The spare gates' open outputs are counted apart from the parasitics, so a
# partition net whose parasitics are cut from the SPEF must still fail it.
.PHONY: fault-flat_m8_net_unannotated
fault-flat_m8_net_unannotated: top_m8-corner-parasitics
	@mkdir -p $(FAULTS)
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(GRADE_VIEWS)/dfe_partition_slow.spef > $(FAULTS)/flat_m8_net_unannotated.spef
	cmp -s $(GRADE_VIEWS)/dfe_partition_slow.spef $(FAULTS)/flat_m8_net_unannotated.spef && { echo "no net was cut"; exit 1; } || true
	@if $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FAULTS)/flat_m8 FLAT_MODES=func FLAT_CORNERS=slow FLAT_LEVEL=top_m8 \
	     THREADS_top_m8=4 FLAT_PLATFORM=$(abspath $(kit_platform)) \
	     FLAT_TOP_NETLIST=$(GRADE_TOP_NETLIST) FLAT_TOP_SPEF=$(grade_top_spef)_slow.spef \
	     FLAT_PARTITION_NETLIST=$(GRADE_NETLIST) FLAT_PARTITION_SPEF=$(FAULTS)/flat_m8_net_unannotated.spef \
	     > $(FAULTS)/flat_m8_net_unannotated.log 2>&1; then \
	  echo "flat_m8_net_unannotated did not fail parasitics"; exit 1; \
	fi
	@grep -m1 'FAIL  parasitics' $(FAULTS)/flat_m8_net_unannotated.log || { tail -20 $(FAULTS)/flat_m8_net_unannotated.log; exit 1; }

# ============================================================================
# Frozen outlines
# ============================================================================
# The outlines stated at the grade's RTL freeze (specification, section 16.6)
# are held by this check until they join the grade's locked limits. A DEF
# whose die is one site wider must fail it.
GRADE_PARTITION_OUTLINE = 1470.72 1190.70
GRADE_TOP_OUTLINE       = 3979.68 2487.30

.PHONY: outline-m8 fault-outline_m8_wide
outline-m8:
	@failed=0; \
	$(PYTHON) scripts/outline_check.py $(GRADE_ROUTED_DEF) $(GRADE_PARTITION_OUTLINE) || failed=1; \
	$(PYTHON) scripts/outline_check.py $(GRADE_TOP_ROUTED_DEF) $(GRADE_TOP_OUTLINE) || failed=1; \
	[ $$failed -eq 0 ]

fault-outline_m8_wide:
	mkdir -p $(FAULTS)
	sed 's/^DIEAREA ( 0 0 ) ( 1470720 /DIEAREA ( 0 0 ) ( 1471200 /' $(GRADE_ROUTED_DEF) > $(FAULTS)/outline_m8_wide.def
	cmp -s $(GRADE_ROUTED_DEF) $(FAULTS)/outline_m8_wide.def && { echo "the frozen DIEAREA was not found"; exit 1; } || true
	@if $(MAKE) --no-print-directory outline-m8 GRADE_ROUTED_DEF=$(FAULTS)/outline_m8_wide.def > $(FAULTS)/outline_m8_wide.log 2>&1; then \
	  echo "outline_m8_wide did not fail the outline check"; exit 1; \
	fi
	grep -m1 '^FAIL  outline' $(FAULTS)/outline_m8_wide.log

# ============================================================================
# Every own check of the grade
# ============================================================================
# Each check runs alone and to its end, whatever the others gave, and prints
# its verdict with the item lines of its log.
GRADE_CHECKS = outline-m8 routed-floorplan-partition_m8 routed-floorplan-top_m8 hold-buffers-partition_m8 \
               hold-buffers-top_m8 ir-split-m8 scan-shift-m8 xcheck-m8 latency-check-m8 \
               flat-timing-m8 gatesim-top-m8 probe-order-fifo-gates-top_m8

grade_check_items = '^ *(PASS|FAIL)  |^ *[A-Z]+ (PASS|FAIL)|^ *FIGURE |^chain +[0-9]+ +length .* compared|^[a-z]+ (slow|fast):$$|^(latency|workload):$$|^[0-9]+ words in'

grade-checks:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@failed=0; \
	for check in $(GRADE_CHECKS); do \
	  if $(MAKE) --no-print-directory -j1 $$check > $(GRADE_CHECKS_DIR)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict  $$check"; grep -E $(grade_check_items) $(GRADE_CHECKS_DIR)/$$check.log | sed 's/^/    /'; \
	done; \
	[ $$failed -eq 0 ]
