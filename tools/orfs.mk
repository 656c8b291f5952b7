# ============================================================================
# orfs.mk : gatesyn and laypnr additions to the flow's Makefile
# ============================================================================
# Read after the flow's own Makefile (make -f Makefile -f orfs.mk), so
# that synthesis takes the same variables as the layout.

TOOLS_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))../scripts)
NETLIST      := $(firstword $(SYNTH_NETLIST_FILES))

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
$(NETLIST): $(VERILOG_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(dir $@)
	gatesyn --run-record $(dir $@)run.json $(TOOLS_DIR)/synth.tcl > $(dir $@)synth.log 2>&1 \
	  || { tail -40 $(dir $@)synth.log; exit 1; }

# The flow's synthesis stage only copies the netlist and the constraints, and
# only when they have changed, so that later stages are not redone. The flow
# does not follow its hook scripts and settings, so a change to them starts
# it again from here too.
.PHONY: gatesyn-synth
gatesyn-synth: $(RESULTS_DIR)/1_synth.gatesyn

# The top's own hooks (top_*.tcl) don't restart the partition.
LEVEL_SCRIPTS = $(if $(filter dfe_top,$(DESIGN_NAME)),$(wildcard $(FLOW_SCRIPTS)/*.tcl), \
                  $(filter-out $(FLOW_SCRIPTS)/top_%.tcl,$(wildcard $(FLOW_SCRIPTS)/*.tcl)))

$(RESULTS_DIR)/1_synth.gatesyn: $(NETLIST) $(SDC_FILE) $(DESIGN_CONFIG) $(LEVEL_SCRIPTS)
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	cp -p $(NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp -p $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc
	$(UNSET_AND_MAKE) do-1_synth
	touch $@

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
# Without -o the flow would run its own synthesis again on every call.
layout-%:
	$(UNSET_AND_MAKE) -o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc $*

# ----------------------------------------------------------------------------
# DEF of every saved stage
# ----------------------------------------------------------------------------
# Other programs can't read laypnr's databases, so each stage is kept as DEF
# beside its database. A loop stands in for a pattern rule, whose databases
# the flow's own rules would rebuild from synthesis on.
.PHONY: stage-defs
stage-defs:
	for odb in $(wildcard $(RESULTS_DIR)/[1-6]_*.odb); do \
	  def=$${odb%.odb}.def; \
	  if [ ! -f $$def ] || [ $$odb -nt $$def ]; then \
	    ODB_FILE=$$odb DEF_FILE=$$def $(OPENROAD_EXE) -exit -no_splash $(TOOLS_DIR)/write_def.tcl \
	      > $(LOG_DIR)/$$(basename $$odb .odb).def.log 2>&1 || exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The routed layout, its DEF, netlist and parasitics, and the abstract and
# timing views, under the names that sign-off and the level above read. Each
# corner's view is written by laypnr in a session of its own, from the
# constraints without their set_driving_cell lines. The DEF is written from
# the final database, because the flow's own 6_final.def has lost the routing
# blockages (its final report deletes them before writing it).
VIEW_DIR  = $(WORK_HOME)/abstract
FINAL_DIR = $(WORK_HOME)/final
VIEW_SDC  = $(VIEW_DIR)/$(DESIGN_NAME)_views.sdc

.PHONY: layout-views
layout-views:
	mkdir -p $(VIEW_DIR) $(FINAL_DIR)
	cp $(RESULTS_DIR)/6_final.gds $(FINAL_DIR)/$(DESIGN_NAME).gds
	ODB_FILE=$(RESULTS_DIR)/6_final.odb DEF_FILE=$(FINAL_DIR)/$(DESIGN_NAME).def \
	  $(OPENROAD_EXE) -exit -no_splash $(TOOLS_DIR)/write_def.tcl > $(LOG_DIR)/views_def.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_def.log; exit 1; }
	cp $(RESULTS_DIR)/6_final.v $(FINAL_DIR)/$(DESIGN_NAME).v
	cp $(RESULTS_DIR)/6_final.spef $(FINAL_DIR)/$(DESIGN_NAME).spef
	grep -v '^ *set_driving_cell' $(SDC_FILE) > $(VIEW_SDC)
	for corner in slow typ fast; do \
	  lef=$$([ $$corner = slow ] && echo $(VIEW_DIR)/$(DESIGN_NAME).lef); \
	  env VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEW_DIR) $${lef:+VIEW_LEF=$$lef} \
	    $(OPENROAD_EXE) -exit -no_splash -threads $(NUM_CORES) $(FLOW_SCRIPTS)/write_views.tcl \
	    > $(LOG_DIR)/views_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	done
	ls -l $(VIEW_DIR) $(FINAL_DIR)

# ----------------------------------------------------------------------------
# Timing of the placed level
# ----------------------------------------------------------------------------
.PHONY: placed-timing
placed-timing:
	mkdir -p $(REPORTS_DIR)
	$(OPENROAD_EXE) -exit -no_splash $(FLOW_SCRIPTS)/placed_timing.tcl > $(LOG_DIR)/3_placed_timing.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/3_placed_timing.log; exit 1; }
	tail -1 $(LOG_DIR)/3_placed_timing.log

# ----------------------------------------------------------------------------
# Picture of a stage
# ----------------------------------------------------------------------------
# laypnr draws no pictures, so openroad draws one from the stage's DEF.
# Marked cells (IMAGE_MARKED, a name pattern) need its graphical mode, which
# alone highlights, and the picture then takes the name IMAGE_STAGE_marked.
IMAGE_STAGE  ?= 3_place
IMAGE_MARKED ?=

.PHONY: layout-image
layout-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/$(IMAGE_STAGE).def IMAGE_MARKED='$(IMAGE_MARKED)' \
	  IMAGE_FILE=$(REPORTS_DIR)/$(IMAGE_STAGE)$(if $(IMAGE_MARKED),_marked).png \
	  openroad $(if $(IMAGE_MARKED),-gui,-exit) -no_splash $(FLOW_SCRIPTS)/layout_image.tcl > $(LOG_DIR)/$(IMAGE_STAGE).image.log 2>&1

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist and the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. The RTL's
# reference holds an x constant, which the netlist may fill as it likes
# (golden_x: dont_care).
EQUIVALENCE_DIR = $(realpath $(WORK_HOME))/equivalence

.PHONY: gatesyn-equivalence
gatesyn-equivalence: $(NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  $(foreach pair,$(shell echo $(VERILOG_TOP_PARAMS) | xargs -n 2 | tr ' ' '='),-G $(pair)) \
	  --threads $(NUM_CORES) -o $(EQUIVALENCE_DIR)/in/reference.v \
	  --findings $(EQUIVALENCE_DIR)/in/reference.found $(VERILOG_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	cp $(NETLIST) $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(dir $(NETLIST))stages $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(foreach clock,$(EQUIVALENCE_CLOCKS),'$(clock)'))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(EQUIVALENCE_DIR)/run.log

comma := ,
