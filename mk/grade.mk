# ============================================================================
# grade.mk : partition of the eight-multiplier grade
# ============================================================================
# The grade partition is laid out from synthesis on the updated kit with its
# own settings (flow/partition_m8/config.mk), by the level targets
# partition_m8-synth to partition_m8-finish. Its results lie under
# build/partition_m8.
GRADE_WORK     = build/partition_m8
results_grade  = $(GRADE_WORK)/results/ihp-sg13g2/dfe_partition/base
logs_grade     = $(GRADE_WORK)/logs/ihp-sg13g2/dfe_partition/base
reports_grade  = $(GRADE_WORK)/reports/ihp-sg13g2/dfe_partition/base

GRADE_DEF        ?= $(results_grade)/3_place.def
GRADE_ROUTED_DEF ?= $(GRADE_WORK)/final/dfe_partition.def

# ============================================================================
# Own checks
# ============================================================================
# Floorplan, pins, macros, layers and scan chains, on the placed DEF or on
# the routed one
.PHONY: floorplan-partition_m8 routed-floorplan-partition_m8 hold-buffers-partition_m8
.PHONY: placed-checks-partition_m8 early-partition_m8

# The placed grade against its constraints, macros and supplies
placed-checks-partition_m8:
	$(call flow_check,partition_m8,own-check CHECK_SCRIPT=scripts/placed_checks.tcl \
	  CHECK_DB=$(results_grade)/3_place.odb CHECK_SDC=$(results_grade)/3_place.sdc \
	  CHECK_MODE_SDCS="constraints/dfe_partition.sdc constraints/dfe_partition_shift.sdc" \
	  CHECK_LOGS="$(logs_grade)/2_*.log $(logs_grade)/3_*.log")

# Sign-off's constraint and tap checks on the placed grade
early-partition_m8:
	signoff run signoff/dfe_partition_m8.toml --early $(GRADE_DEF) --out $(SIGNOFF)/dfe_partition_m8-early

floorplan-partition_m8:
	$(call flow_check,partition_m8,own-check CHECK_SCRIPT=scripts/partition_floorplan.tcl \
	  CHECK_DEF=$(GRADE_DEF) CHECK_CONFIG=flow/partition_m8/config.mk)

routed-floorplan-partition_m8:
	$(MAKE) --no-print-directory floorplan-partition_m8 GRADE_DEF=$(GRADE_ROUTED_DEF) THREADS_partition_m8=2

# A spare gate taken out of its cluster, and a spare of a kind that the kit
# update bans, must each fail the spare check.
GRADE_SPARE_FAULTS = partition_m8_spare_removed partition_m8_spare_banned

define grade_spare_fault
.PHONY: fault-$(1)
fault-$(1):
	@mkdir -p $$(FAULTS)
	cp $$(GRADE_DEF) $$(FAULTS)/$(1).def
	$$(call flow_check,partition_m8,own-check CHECK_SCRIPT=tests/faults/$(1).tcl CHECK_DEF=$$(FAULTS)/$(1).def) \
	  > $$(FAULTS)/$(1).edit.log 2>&1 || { tail -5 $$(FAULTS)/$(1).edit.log; exit 1; }
	@if $$(MAKE) --no-print-directory floorplan-partition_m8 GRADE_DEF=$$(FAULTS)/$(1).def > $$(FAULTS)/$(1).check.log 2>&1; then \
	  echo "$(1) did not fail the spare check"; exit 1; \
	fi
	@grep -m1 '^FAIL  spare_cells' $$(FAULTS)/$(1).check.log || { tail -20 $$(FAULTS)/$(1).check.log; exit 1; }
endef

$(foreach fault,$(GRADE_SPARE_FAULTS),$(eval $(call grade_spare_fault,$(fault))))

.PHONY: faults-spares-m8
faults-spares-m8: $(foreach fault,$(GRADE_SPARE_FAULTS),fault-$(fault))

# Every chain of the routed grade netlist shifted through in the simulator
.PHONY: scan-shift-partition_m8
scan-shift-partition_m8:
	$(MAKE) --no-print-directory scan-shift-partition SCAN_DIR=build/scan_m8 \
	  SCAN_PARTITION_NETLIST=$(GRADE_FINAL)/dfe_partition.v

# Hold cells of the routed layout, counted by the repairs of every stage.
# The check reads one layout, so two threads serve.
hold-buffers-partition_m8: THREADS_partition_m8 = 2
hold-buffers-partition_m8:
	$(call flow_check,partition_m8,own-check CHECK_SCRIPT=scripts/hold_buffers.tcl \
	  CHECK_DEF=$(GRADE_ROUTED_DEF) CHECK_LOGS="$(logs_grade)/[2-6]_*.log")

# ============================================================================
# Hand-off views
# ============================================================================
# The routed database is extracted with the updated kit's rules, each cut
# layer taking the technology LEF's resistance in place of the platform RC
# script's, and the slow and fast corners taking 1.12 and 0.88 times the
# typical capacitance. Each corner's timing view is then written in a
# session of its own on the updated Liberty, from the constraints without
# their driving cells. The DEF is written from the final database, which
# keeps the routing blockages. The level target partition_m8-views writes
# the flow's own views, with the platform's via resistance and the typical
# capacitance at every corner, into the same folder, so the grade's hand-off
# is made by partition_m8-handoff alone.
GRADE_VIEWS  = $(GRADE_WORK)/abstract
GRADE_FINAL  = $(GRADE_WORK)/final
grade_db     = $(results_grade)/6_final.odb
grade_lef    = $(GRADE_VIEWS)/dfe_partition.lef

.PHONY: partition_m8-handoff partition_m8-placed-lef
partition_m8-handoff:
	test -f $(grade_db)
	mkdir -p $(GRADE_VIEWS) $(GRADE_FINAL)
	cp $(results_grade)/6_final.gds $(GRADE_FINAL)/dfe_partition.gds
	cp $(results_grade)/6_final.v $(GRADE_FINAL)/dfe_partition.v
	ODB_FILE=$(grade_db) DEF_FILE=$(GRADE_FINAL)/dfe_partition.def \
	  $(call layout_script,tools/write_def.tcl,2) > $(GRADE_VIEWS)/def.log 2>&1 || { tail -20 $(GRADE_VIEWS)/def.log; exit 1; }
	PARASITICS_DB=$(grade_db) PARASITICS_RULES=$(kit_rules) PARASITICS_OUT=$(GRADE_VIEWS)/dfe_partition \
	PARASITICS_TECH_LEF=$(kit_platform)/lef/sg13g2_tech.lef \
	  $(call layout_script,eco/top_parasitics.tcl,4) > $(GRADE_VIEWS)/parasitics.log 2>&1 \
	  || { tail -20 $(GRADE_VIEWS)/parasitics.log; exit 1; }
	grep "^parasitics:" $(GRADE_VIEWS)/parasitics.log
	cp $(GRADE_VIEWS)/dfe_partition_typ.spef $(GRADE_FINAL)/dfe_partition.spef
	grep -v '^ *set_driving_cell' constraints/dfe_partition.sdc > $(GRADE_VIEWS)/dfe_partition_views.sdc
	for corner in slow typ fast; do \
	  mkdir -p $(GRADE_VIEWS)/$$corner; \
	  ln -sf $(abspath $(grade_db)) $(GRADE_VIEWS)/$$corner/6_final.odb; \
	  ln -sf $(abspath $(GRADE_VIEWS))/dfe_partition_$$corner.spef $(GRADE_VIEWS)/$$corner/6_final.spef; \
	  lef=$$([ $$corner = slow ] && echo $(grade_lef)); \
	  env DESIGN_NAME=dfe_partition VIEW_CORNER=$$corner RESULTS_DIR=$(GRADE_VIEWS)/$$corner \
	    VIEW_SDC=$(GRADE_VIEWS)/dfe_partition_views.sdc VIEW_DIR=$(GRADE_VIEWS) $${lef:+VIEW_LEF=$$lef} \
	    SLOW_LIB_FILES="$(call kit_libs,$(kit_platform),slow)" TYP_LIB_FILES="$(call kit_libs,$(kit_platform),typ)" \
	    FAST_LIB_FILES="$(call kit_libs,$(kit_platform),fast)" \
	    $(call layout_script,flow/scripts/write_views.tcl,4) > $(GRADE_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(GRADE_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(GRADE_VIEWS) $(GRADE_FINAL)

# An abstract from the placed database, for the top's floorplan before the
# partition is routed. The routed views replace it.
partition_m8-placed-lef:
	mkdir -p $(GRADE_VIEWS)
	ABSTRACT_DB=$(results_grade)/3_place.odb ABSTRACT_LEF=$(grade_lef) \
	  $(call layout_script,scripts/abstract_lef.tcl,2) > $(GRADE_VIEWS)/placed_lef.log 2>&1 \
	  || { tail -20 $(GRADE_VIEWS)/placed_lef.log; exit 1; }
	grep -m1 -A1 '^ *CLASS\|SIZE' $(grade_lef)

# ============================================================================
# Supply feed points of the grade partition
# ============================================================================
# The grade's sign-off configuration includes the generated file, whose
# points follow from the grade partition's grid and outline and the grade
# top's rows and straps.
FEED_POINTS_M8 ?= signoff/dfe_partition_m8.power.toml

.PHONY: feed-points-m8 feed-points-m8-current
feed-points-m8:
	$(PYTHON) scripts/partition_feed_points.py --grade m8 --output signoff/dfe_partition_m8.power.toml

# The committed points must be what their generator writes now.
feed-points-m8-current:
	rm -rf $(FEED_DIR)/generated_m8
	mkdir -p $(FEED_DIR)/generated_m8
	$(PYTHON) scripts/partition_feed_points.py --grade m8 --output $(FEED_DIR)/generated_m8/dfe_partition_m8.power.toml
	diff -u $(FEED_POINTS_M8) $(FEED_DIR)/generated_m8/dfe_partition_m8.power.toml

# A point moved by hand in a copy must fail the comparison.
.PHONY: fault-feed_points_m8_edited
fault-feed_points_m8_edited:
	rm -rf $(FEED_DIR)/fault_m8
	mkdir -p $(FEED_DIR)/fault_m8
	cp $(FEED_POINTS_M8) $(FEED_DIR)/fault_m8/
	$(PYTHON) tests/faults/feed_points_edited.py $(FEED_DIR)/fault_m8/dfe_partition_m8.power.toml
	@if $(MAKE) --no-print-directory feed-points-m8-current FEED_POINTS_M8=$(FEED_DIR)/fault_m8/dfe_partition_m8.power.toml \
	     FEED_DIR=$(FEED_DIR)/fault_m8 > $(FEED_DIR)/fault_m8/check.log 2>&1; then \
	  echo "feed_points_m8_edited did not fail the comparison"; exit 1; \
	fi; \
	grep -m1 '^-  \["TopMetal1"' $(FEED_DIR)/fault_m8/check.log || { tail -20 $(FEED_DIR)/fault_m8/check.log; exit 1; }
