# ============================================================================
# metal.mk : metal-only revision of the grade partition
# ============================================================================
# The revision starts from the routed base partition (make grade-partition)
# and rebuilds the changed logic from its spare cells, so that only wiring
# changes. Its results lie under build/partition_m8_metal.
METAL_WORK   = build/partition_m8_metal
METAL_RTL    = $(REVISION_DIR)/rtl
METAL_START  = $(GRADE_ROUTED_DEF)
metal_synth  = $(METAL_WORK)/synth/dfe_partition.v

# Layout and timing scripts of the revision run on four threads.
THREADS_metal = 4

# ============================================================================
# Reference netlist
# ============================================================================
# The patched RTL goes through the grade's own synthesis, on the updated
# kit, with the copy's sources in place of rtl/. The netlist is the
# revision's reference for sign-off's equivalence and sizes.
metal_sources = $(sort $(wildcard $(abspath $(METAL_RTL))/common/*.sv)) \
                $(sort $(wildcard $(abspath $(METAL_RTL))/partition/*.sv))

.PHONY: partition_m8_metal-synth
partition_m8_metal-synth: THREADS_partition_m8 = $(THREADS_metal)
partition_m8_metal-synth: revision-rtl
	$(call flow,partition_m8,$(abspath $(metal_synth)) WORK_HOME=$(abspath $(METAL_WORK)) \
	  VERILOG_FILES="$(metal_sources)")
	grep -q 'final_first' $(metal_synth)

# ============================================================================
# Changed registers
# ============================================================================
# The reference is proved against the routed base, register by register,
# and every point that differs is listed. The revision may change bits 0
# and 16 of the result entries and of the port register, and all of them.
metal_kit_lefs  = $(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(sram_lefs)
metal_base_db   = $(results_grade)/6_final.odb
metal_registers = $(METAL_WORK)/registers.txt

# $(call metal_compare,REFERENCE_NETLIST,FOLDER): the comparison of a
# reference netlist with the base, in FOLDER under the revision's build
metal_compare = mkdir -p $(METAL_WORK)/$(2) && \
  METAL_LEFS="$(metal_kit_lefs)" METAL_NETLIST=$(1) METAL_DB=$(METAL_WORK)/$(2)/reference.odb \
    $(call layout_script,eco/metal_reference.tcl,$(THREADS_metal)) > $(METAL_WORK)/$(2)/reference.log 2>&1 \
    || { tail -5 $(METAL_WORK)/$(2)/reference.log; exit 1; }; \
  $(call flow_check,partition_m8,stage-equivalence THREADS_partition_m8=$(THREADS_metal) \
    WORK_HOME=$(abspath $(METAL_WORK)/$(2)) EQUIVALENCE_STAGE=base EQUIVALENCE_DB=$(abspath $(metal_base_db)) \
    EQUIVALENCE_REFERENCE=reference EQUIVALENCE_REFERENCE_DB=$(abspath $(METAL_WORK)/$(2))/reference.odb \
    EQUIVALENCE_REPORTED=1000 EQUIVALENCE_DIFFERENT=1) > $(METAL_WORK)/$(2)/compare.log 2>&1 \
    || { tail -5 $(METAL_WORK)/$(2)/compare.log; exit 1; }

METAL_REPORT ?= $(METAL_WORK)/compare/equivalence_base/report.json

.PHONY: partition_m8_metal-compare partition_m8_metal-registers
partition_m8_metal-compare: partition_m8_metal-synth
	$(call metal_compare,$(metal_synth),compare)
	$(MAKE) --no-print-directory partition_m8_metal-registers

partition_m8_metal-registers:
	tclsh eco/metal_registers.tcl -report $(METAL_REPORT) -reference $(metal_synth) -out $(metal_registers)

# ============================================================================
# Revised layout
# ============================================================================
# The base's routed DEF is copied first, because sign-off compares the
# revision with it. The edit rebuilds bit 0 of both path lengths from spare
# cells, a scratch session routes the changed nets and the branches of the
# tapped nets with every other wire held, and their wiring is spliced into
# the patched DEF. Nothing but these nets' wiring and the spares'
# connections differs from the base.
METAL_RESULTS = $(METAL_WORK)/results
metal_eco_dir = $(METAL_WORK)/eco
metal_routes  = $(METAL_WORK)/route

METAL_EDIT_DEF ?= $(METAL_WORK)/start.def

.PHONY: partition_m8_metal-layout partition_m8_metal-edit partition_m8_metal-gds
partition_m8_metal-layout: partition_m8_metal-compare
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_START) $(METAL_WORK)/start.def
	$(MAKE) --no-print-directory partition_m8_metal-edit
	METAL_DEF=$(metal_eco_dir)/patched.def METAL_NETS=$(metal_eco_dir)/nets.txt METAL_LEFS="$(metal_kit_lefs)" \
	  METAL_OUT=$(metal_routes) $(call layout_script,eco/metal_route.tcl,$(THREADS_metal)) \
	  > $(METAL_WORK)/route.log 2>&1 || { tail -20 $(METAL_WORK)/route.log; exit 1; }
	grep -E "^(PASS|FAIL)  |^metal:" $(METAL_WORK)/route.log
	tclsh eco/metal_splice.tcl -patched $(metal_eco_dir)/patched.def -routed $(metal_routes)/routed.def \
	  -nets $(metal_eco_dir)/nets.txt -branches $(metal_routes)/branches.tsv -out $(METAL_RESULTS)/dfe_partition.def
	METAL_DEF=$(METAL_RESULTS)/dfe_partition.def METAL_LEFS="$(metal_kit_lefs)" METAL_OUT=$(METAL_RESULTS) \
	  $(call layout_script,eco/metal_finish.tcl,$(THREADS_metal)) > $(METAL_WORK)/finish.log 2>&1 \
	  || { tail -20 $(METAL_WORK)/finish.log; exit 1; }
	grep -E "^(PASS|FAIL)  " $(METAL_WORK)/finish.log
	$(MAKE) --no-print-directory partition_m8_metal-gds

# The edit alone, on the copied start layout
partition_m8_metal-edit:
	mkdir -p $(metal_eco_dir)
	METAL_DEF=$(METAL_EDIT_DEF) METAL_LEFS="$(metal_kit_lefs)" METAL_REGISTERS=$(metal_registers) \
	  METAL_OUT=$(metal_eco_dir) $(call layout_script,eco/metal_eco.tcl,$(THREADS_metal)) \
	  > $(metal_eco_dir)/eco.log 2>&1 || { grep -E "^(PASS|FAIL)  " $(metal_eco_dir)/eco.log; tail -5 $(metal_eco_dir)/eco.log; exit 1; }
	grep -E "^(PASS|FAIL)  |^metal:" $(metal_eco_dir)/eco.log

# The GDS is streamed from the spliced DEF as the partition ECO streams its
# own.
partition_m8_metal-gds:
	$(MAKE) --no-print-directory partition-eco-gds ECO_DIR=$(METAL_RESULTS)
	cp $(METAL_RESULTS)/dfe_partition.gds $(METAL_RESULTS)/6_final.gds

# ============================================================================
# Views
# ============================================================================
# The grade's hand-off recipe writes the final DEF, GDS and netlist and the
# views of the revision from its database: the LEF, and each corner's
# parasitics and timing view in a session of its own.
.PHONY: partition_m8_metal-views partition_m8_metal
partition_m8_metal-views:
	$(MAKE) --no-print-directory partition_m8-handoff GRADE_WORK=$(METAL_WORK) results_grade=$(METAL_RESULTS) \
	  THREADS_partition_m8=$(THREADS_metal)

# The revision ends with the timing of its changed paths, which stops it on
# any negative slack.
partition_m8_metal: partition_m8_metal-layout
	$(MAKE) --no-print-directory partition_m8_metal-views
	$(MAKE) --no-print-directory partition_m8_metal-timing

# ============================================================================
# Timing of the changed paths
# ============================================================================
# Base and revision are timed alike, each mode at each corner in a session
# of its own, on the parasitics that their views were written with. The
# base's figures are the changed paths before the edit.
METAL_TIMING  = $(METAL_WORK)/timing
metal_modes   = func shift
metal_corners = slow typ fast
metal_sdc_func  = constraints/dfe_partition.sdc
metal_sdc_shift = constraints/dfe_partition_shift.sdc
metal_db_base       = $(metal_base_db)
metal_db_revision   = $(METAL_RESULTS)/6_final.odb
metal_spef_base     = $(GRADE_VIEWS)/dfe_partition
metal_spef_revision = $(METAL_WORK)/abstract/dfe_partition

.PHONY: partition_m8_metal-timing
partition_m8_metal-timing:
	@mkdir -p $(METAL_TIMING)
	@failed=0; \
	for layout in base revision; do \
	  for mode in $(metal_modes); do \
	    for corner in $(metal_corners); do \
	      log=$(METAL_TIMING)/$${layout}_$${mode}_$${corner}.log; \
	      case $$layout in base) db=$(metal_db_base); spef=$(metal_spef_base);; \
	                      *) db=$(metal_db_revision); spef=$(metal_spef_revision);; esac; \
	      sdc=$$([ $$mode = func ] && echo $(metal_sdc_func) || echo $(metal_sdc_shift)); \
	      case $$corner in slow) libs="$(call kit_libs,$(kit_platform),slow)";; \
	                       typ) libs="$(call kit_libs,$(kit_platform),typ)";; \
	                       *) libs="$(call kit_libs,$(kit_platform),fast)";; esac; \
	      METAL_DB=$$db METAL_LIBS="$$libs" METAL_SPEF=$${spef}_$$corner.spef METAL_SDC=$$sdc \
	        METAL_CLAMP=$(metal_eco_dir)/clamp.txt METAL_TITLE="$$mode $$corner" \
	        $(call layout_script,eco/metal_timing.tcl,$(THREADS_metal)) > $$log 2>&1 || failed=1; \
	      grep -E "^timing:|^FAIL" $$log | sed "s/^/$$layout /"; \
	    done; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# ============================================================================
# Faults of the revision's own checks
# ============================================================================
# A register outside bits 0 and 16, added to a copy of the comparison's
# report, must fail the changed-register check. A Metal5 wire added to a
# copy of the start layout on the clamp's inner bit-0 net, which the edit
# routes again whole, must stop the edit on the layer check.
METAL_FAULTS = $(FAULTS)/metal

.PHONY: fault-metal_register_outside fault-metal_held_layer
fault-metal_register_outside:
	rm -rf $(METAL_FAULTS)/register_outside
	mkdir -p $(METAL_FAULTS)/register_outside
	cp $(METAL_REPORT) $(METAL_FAULTS)/register_outside/report.json
	$(PYTHON) tests/faults/metal_register_outside.py $(METAL_FAULTS)/register_outside/report.json
	@if $(MAKE) --no-print-directory partition_m8_metal-registers METAL_REPORT=$(METAL_FAULTS)/register_outside/report.json \
	     metal_registers=$(METAL_FAULTS)/register_outside/registers.txt > $(METAL_FAULTS)/register_outside/check.log 2>&1; then \
	  echo "metal_register_outside did not fail revised_bits"; exit 1; \
	fi; \
	grep -m1 "^FAIL  revised_bits" $(METAL_FAULTS)/register_outside/check.log || { tail -20 $(METAL_FAULTS)/register_outside/check.log; exit 1; }

fault-metal_held_layer:
	rm -rf $(METAL_FAULTS)/held_layer
	mkdir -p $(METAL_FAULTS)/held_layer
	cp $(METAL_WORK)/start.def $(METAL_FAULTS)/held_layer/start.def
	tclsh tests/faults/metal_held_layer.tcl $(METAL_FAULTS)/held_layer/start.def
	@if $(MAKE) --no-print-directory partition_m8_metal-edit METAL_EDIT_DEF=$(METAL_FAULTS)/held_layer/start.def \
	     metal_eco_dir=$(METAL_FAULTS)/held_layer/eco > $(METAL_FAULTS)/held_layer/check.log 2>&1; then \
	  echo "metal_held_layer did not fail layers"; exit 1; \
	fi; \
	grep -m1 "^FAIL  layers" $(METAL_FAULTS)/held_layer/check.log || { tail -20 $(METAL_FAULTS)/held_layer/check.log; exit 1; }

# Picture of the edit, for the run records
.PHONY: partition_m8_metal-image
partition_m8_metal-image:
	QT_QPA_PLATFORM=offscreen METAL_DEF=$(METAL_RESULTS)/dfe_partition.def METAL_LEFS="$(metal_kit_lefs)" \
	  METAL_SPARES=$(metal_eco_dir)/spares.tsv METAL_NETS=$(metal_eco_dir)/nets.txt \
	  METAL_CLAMP_GATES="$$(cut -f2 $(metal_eco_dir)/clamp.txt | tr '\n' ' ')" METAL_IMAGE=$(METAL_WORK)/edit.png \
	  openroad -no_splash -gui eco/metal_image.tcl > $(METAL_WORK)/image.log 2>&1 \
	  || { tail -5 $(METAL_WORK)/image.log; exit 1; }
	test -s $(METAL_WORK)/edit.png
