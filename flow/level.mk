# Stages of one level, called from the project's Makefile with LEVEL set
PROJECT_DIR := $(abspath .)
FLOW_DIR := $(PROJECT_DIR)/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME FLOW_DIR PROJECT_DIR

include $(FLOW_DIR)/$(LEVEL)/config.mk

export OUT := $(PROJECT_DIR)/build/$(LEVEL)
export FUNC_SDC ?= $(PROJECT_DIR)/flow/constraints/$(LEVEL)_func.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(dir $(FUNC_SDC))*.tcl)
export MACRO_LIBS_SLOW ?= $(MACRO_LIBS)
export MACRO_LIBS_FAST ?= $(MACRO_LIBS)
export MACRO_LIBS_TYPICAL ?= $(MACRO_LIBS)
export SHIFT_SDC ?= $(PROJECT_DIR)/flow/constraints/$(LEVEL)_shift.sdc

# Threads are pinned so that runs repeat.
NUM_CORES := 6

# Memory: a top's detailed route takes about 19 GB, and the detailed route
# inside its ECO up to 38 GB, on a machine of 48 GB. Every OpenROAD stage,
# GDS writing and sign-off run (Makefile) takes a shared lock, and an ECO
# the same lock exclusively, so that a parallel make (make -j3) never runs
# an ECO beside another large job. The lock lies outside the build folder,
# so that every build on the machine shares it.
ROUTE_LOCK ?= /tmp/pdcch-route.lock
export ROUTE_LOCK
export NUM_CORES
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
VIEWS := $(MACRO_LEFS) $(sort $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST))
# Each partition reads only its own files, so that an edit elsewhere does
# not resynthesize it.
RTL_ALL := $(PROJECT_DIR)/rtl/pdcch_pkg.sv $(PROJECT_DIR)/rtl/pdcch_fe_gold_pkg.sv \
  $(filter-out %/pdcch_pkg.sv %/pdcch_fe_gold_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
RTL_pdcch_fe := $(PROJECT_DIR)/rtl/pdcch_pkg.sv $(PROJECT_DIR)/rtl/pdcch_fe_gold_pkg.sv \
  $(filter-out %/pdcch_fe_gold_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/pdcch_fe*.sv)) $(PROJECT_DIR)/rtl/pdcch_sram.sv
RTL_pdcch_scorer := $(PROJECT_DIR)/rtl/pdcch_pkg.sv $(wildcard $(PROJECT_DIR)/rtl/pdcch_scorer*.sv) \
  $(PROJECT_DIR)/rtl/pdcch_rank_list.sv $(PROJECT_DIR)/rtl/pdcch_sram.sv
RTL_pdcch := $(RTL_ALL)
RTL := $(RTL_$(LEVEL))
SETTINGS := $(FLOW_DIR)/common.mk $(FLOW_DIR)/$(LEVEL)/config.mk \
  $(FLOW_DIR)/scripts/load.tcl
# A revision runs the scripts of the level it derives from.
ifdef SYNTH_FROM
SETTINGS += $(FLOW_DIR)/$(SYNTH_FROM)/config.mk $(wildcard $(FLOW_DIR)/$(SYNTH_FROM)/*.tcl) \
  $(FLOW_DIR)/$(SYNTH_FROM)/pins.txt
endif

.PHONY: synth floorplan global place cts grt route eco final gds check FORCE
.DELETE_ON_ERROR:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
global: $(OUT)/3_2_global.odb
cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_1_grt.odb
route: $(OUT)/5_2_route.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds

# Content stamps
# A stage is redone when the hash of its inputs changes. The stamp is
# rewritten only then, so a file that is touched but unchanged redoes nothing.
define stamp
$(OUT)/.$(1).hash: $(2) FORCE
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# OpenROAD stage: name, input stage, script, further inputs, and a command
# that the stage runs under (a lock)
define stage
$(call stamp,$(1),$(OUT)/$(2) $(3) $(SETTINGS) $(VIEWS) $(4),$(FUNC_SDC))
$(OUT)/$(1).odb: $(OUT)/.$(1).hash
	$(if $(5),$(5),flock -s $(ROUTE_LOCK)) $(OPENROAD) $(3) > $(OUT)/logs/$(1).log 2>&1 || { tail -20 $(OUT)/logs/$(1).log; exit 1; }
	@grep -h "^\[ERROR\|^Error" $(OUT)/logs/$(1).log || true
endef

# Synthesis
SYNTH_DIR := $(OUT)/synth
ORFS_SYNTH := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk FLOW_DIR=$(FLOW_DIR) WORK_HOME=$(SYNTH_DIR) \
  RESULTS_DIR=$(SYNTH_DIR) LOG_DIR=$(SYNTH_DIR) OBJECTS_DIR=$(SYNTH_DIR) REPORTS_DIR=$(SYNTH_DIR) \
  SDC_FILE=$(FUNC_SDC) VERILOG_FILES="$(RTL)" DONT_USE_CELLS="$(DONT_USE_PATTERNS)" \
  NUM_CORES=$(NUM_CORES)

# Only what synthesis reads counts, so that a later stage's setting does not
# synthesize again.
SYNTH_SETTINGS := $(DESIGN_NAME) $(PLATFORM) $(CORNER) $(ASAP7_USE_VT) $(SYNTH_HDL_FRONTEND) $(SYNTH_ARGS) \
  adder=$(ADDER_MAP_FILE) $(ABC_CLOCK_PERIOD_IN_PS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_FLOPS) \
  $(DONT_USE_PATTERNS) $(SYNTH_BLACKBOXES) $(MACRO_LEFS) $(MACRO_LIBS) names=$(SYNTH_NAME_BUFFERS)
ifdef SYNTH_FROM
# A revision of another level takes that level's netlist as it is.
$(eval $(call stamp,1_synth,$(PROJECT_DIR)/build/$(SYNTH_FROM)/1_synth.v,$(SYNTH_FROM)))
$(OUT)/1_synth.v: $(OUT)/.1_synth.hash
	cp $(PROJECT_DIR)/build/$(SYNTH_FROM)/1_synth.v $@
else
$(eval $(call stamp,1_synth,$(RTL) $(FLOW_DIR)/synth.tcl $(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
$(OUT)/1_synth.v: $(OUT)/.1_synth.hash
	rm -rf $(SYNTH_DIR)
	$(ORFS_SYNTH) $(SYNTH_DIR)/1_2_yosys.v > $(OUT)/logs/1_synth.log 2>&1 || { tail -30 $(OUT)/logs/1_synth.log; exit 1; }
	cp $(SYNTH_DIR)/1_2_yosys.v $@
	cp $(SYNTH_DIR)/synth_stat.txt $(OUT)/reports/synth_stat.txt
endif

# Floorplan and placement
LEVEL_SCRIPT = $(firstword $(wildcard $(FLOW_DIR)/$(LEVEL)/$(1).tcl) $(FLOW_DIR)/scripts/$(1).tcl)

$(eval $(call stage,2_1_floorplan,1_synth.v,$(call LEVEL_SCRIPT,floorplan)))
$(eval $(call stage,2_2_macros,2_1_floorplan.odb,$(FLOW_DIR)/scripts/macro_place.tcl,$(FLOW_DIR)/$(LEVEL)/macros.tcl))
$(eval $(call stage,2_3_taps,2_2_macros.odb,$(FLOW_DIR)/scripts/taps.tcl))
$(eval $(call stage,2_4_pdn,2_3_taps.odb,$(call LEVEL_SCRIPT,pdn)))
$(eval $(call stage,2_floorplan,2_4_pdn.odb,$(FLOW_DIR)/scripts/pins.tcl,$(PIN_ORDER)))
$(eval $(call stage,3_1_scan,2_floorplan.odb,$(FLOW_DIR)/scripts/scan.tcl))

# Scan chains in another level's order
# A revision with SCAN_ORDER_FROM stitches its chains as that level's
# database of stage SCAN_ORDER_STAGE has them. The order is a file of its
# own, so that only a change of its content places again.
ifdef SCAN_ORDER_FROM
SCAN_ORDER_STAGE ?= 6_final
export SCAN_ORDER := $(OUT)/scan_order.txt
$(SCAN_ORDER): $(PROJECT_DIR)/build/$(SCAN_ORDER_FROM)/$(SCAN_ORDER_STAGE).odb $(FLOW_DIR)/scripts/scan_order.tcl
	@mkdir -p $(OUT)/logs
	SCAN_ORDER_DB=$< $(OPENROAD) $(FLOW_DIR)/scripts/scan_order.tcl > $(OUT)/logs/scan_order.log 2>&1 \
	  || { tail -20 $(OUT)/logs/scan_order.log; exit 1; }
endif
$(eval $(call stage,3_2_global,3_1_scan.odb,$(FLOW_DIR)/scripts/global_place.tcl,$(SDC_FILES) $(FLOW_DIR)/scripts/stitch.tcl \
  $(FLOW_DIR)/scripts/feedthrough.tcl $(SCAN_ORDER)))
$(eval $(call stage,3_3_repair,3_2_global.odb,$(FLOW_DIR)/scripts/repair.tcl,$(SDC_FILES) $(FLOW_DIR)/scripts/direct_ports.tcl))
$(eval $(call stage,3_4_detail,3_3_repair.odb,$(FLOW_DIR)/scripts/detail_place.tcl,$(SDC_FILES)))

$(OUT)/3_place.odb: $(OUT)/3_4_detail.odb
	cp $< $@

# Clock tree and routing
REPORT_SCRIPT := $(FLOW_DIR)/scripts/report.tcl
BALANCE_SCRIPT := $(FLOW_DIR)/scripts/balance.tcl
PARTITION_CLOCK_SCRIPT := $(FLOW_DIR)/scripts/partition_clock.tcl
PADDING_SCRIPT := $(FLOW_DIR)/scripts/padding.tcl
$(eval $(call stage,4_cts,3_place.odb,$(FLOW_DIR)/scripts/cts.tcl,$(SDC_FILES) $(REPORT_SCRIPT) $(BALANCE_SCRIPT) \
  $(PARTITION_CLOCK_SCRIPT) $(PADDING_SCRIPT)))
$(eval $(call stage,5_1_grt,4_cts.odb,$(FLOW_DIR)/scripts/global_route.tcl,$(SDC_FILES) $(REPORT_SCRIPT) $(BALANCE_SCRIPT) \
  $(FLOW_DIR)/scripts/vt_swap.tcl $(PADDING_SCRIPT)))
$(eval $(call stage,5_2_route,5_1_grt.odb,$(FLOW_DIR)/scripts/detail_route.tcl))

# ECO on the routed database
# A level with an eco.mk that sets ECO to 1 mends its routed database on
# extracted parasitics before the final stage. The file counts only from
# this stage on, so that its settings do not place and route again.
ECO_SETTINGS := $(wildcard $(FLOW_DIR)/$(LEVEL)/eco.mk)
-include $(ECO_SETTINGS)
# A revision's eco.mk includes its parent level's, which counts too.
ECO_INPUTS := $(ECO_SETTINGS) $(if $(SYNTH_FROM),$(wildcard $(FLOW_DIR)/$(SYNTH_FROM)/eco.mk))
ROUTED := $(if $(filter 1,$(ECO)),5_3_eco,5_2_route)
export ROUTED
eco: $(OUT)/5_3_eco.odb
$(eval $(call stage,5_3_eco,5_2_route.odb,$(FLOW_DIR)/scripts/eco.tcl,$(SDC_FILES) $(ECO_INPUTS) \
  $(FLOW_DIR)/scripts/vt_swap.tcl $(PARTITION_CLOCK_SCRIPT),flock -x $(ROUTE_LOCK)))
$(eval $(call stage,6_final,$(ROUTED).odb,$(FLOW_DIR)/scripts/final.tcl,$(SDC_FILES) $(REPORT_SCRIPT)))
# The final stage writes these too. The recipe makes make look at them again,
# so that the GDS follows a new DEF.
$(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.spef: $(OUT)/6_final.odb
	@test -f $@

# Layout
# The KLayout technology finds its LEFs relative to the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
PYTHON_EXE ?= python3
$(OUT)/klayout.lyt: $(SETTINGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(OUT)

# SRAMs have no layout in the kit and stay empty cells.
$(OUT)/6_final.gds: $(OUT)/6_final.def $(OUT)/klayout.lyt $(MACRO_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' flock -s $(ROUTE_LOCK) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(OUT)/logs/6_gds.log 2>&1 || { tail -20 $(OUT)/logs/6_gds.log; rm -f $@; exit 1; }
	@grep -h "ERROR" $(OUT)/logs/6_gds.log || true

FORCE:

# Floorplan and scan check
CHECK_DB ?= $(OUT)/3_place.odb
# The check reads the database as it stands and never rebuilds it.
check:
	@test -f $(CHECK_DB) || { echo "no database $(CHECK_DB) to check"; exit 1; }
	CHECK_DB=$(CHECK_DB) $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Clock latency and skew against the level's budget
CLOCK_BUDGET_FILE ?= $(firstword $(wildcard $(FLOW_DIR)/$(LEVEL)/clock_budget.txt) $(FLOW_DIR)/pdcch/clock_budget.txt)
CLOCK_DB ?= 4_cts
.PHONY: clock
clock:
	CLOCK_BUDGET_FILE=$(CLOCK_BUDGET_FILE) CLOCK_DB=$(CLOCK_DB) $(OPENROAD) $(PROJECT_DIR)/scripts/clock_report.tcl

# Views for the top
# Each corner's Liberty is written in a session of its own and without port
# drivers, which write_timing_model would otherwise count into every arc.
ABSTRACT_SOURCE ?= 6_final
export ABSTRACT_SOURCE
VIEW_CORNERS := slow typical fast
ABSTRACT := $(OUT)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/$(DESIGN_NAME)_$(corner).lib)
.PHONY: abstract
abstract: $(ABSTRACT)
# The views' own settings (flow/views.mk) reach this stage alone.
VIEW_SETTINGS := $(wildcard $(FLOW_DIR)/views.mk)
-include $(VIEW_SETTINGS)
$(eval $(call stamp,abstract,$(OUT)/$(ABSTRACT_SOURCE).odb $(FLOW_DIR)/scripts/abstract.tcl \
  $(FLOW_DIR)/scripts/view_tables.py $(SETTINGS) $(SDC_FILES) $(VIEW_SETTINGS),$(ABSTRACT_SOURCE)))
$(ABSTRACT) &: $(OUT)/.abstract.hash $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(OUT)/6_final.spef)
	$(foreach corner,$(VIEW_CORNERS),SDC_NO_DRIVERS=1 CORNERS=$(corner) $(OPENROAD) $(FLOW_DIR)/scripts/abstract.tcl \
	  > $(OUT)/logs/abstract_$(corner).log 2>&1 || { tail -20 $(OUT)/logs/abstract_$(corner).log; exit 1; };)

# Any script in a stage's setting, for inspection
.PHONY: run
run:
	$(OPENROAD) $(SCRIPT)

# Picture of a level at a stage
IMAGE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
IMAGE_SIZE ?= 900 300
IMAGE_STAGE ?= 6_final
.PHONY: image
image: $(PROJECT_DIR)/runs/$(LEVEL)_$(IMAGE_STAGE).png
$(PROJECT_DIR)/runs/$(LEVEL)_$(IMAGE_STAGE).png: $(OUT)/$(IMAGE_STAGE).odb $(FLOW_DIR)/scripts/layout_image.py
	echo 'read_db $(OUT)/$(IMAGE_STAGE).odb; write_def $(OUT)/image.def' > $(OUT)/write_def.tcl
	$(OPENROAD) $(OUT)/write_def.tcl > $(OUT)/logs/write_def.log 2>&1
	DEF=$(OUT)/image.def LEFS="$(IMAGE_LEFS)" PNG=$@ WIDTH=$(word 1,$(IMAGE_SIZE)) HEIGHT=$(word 2,$(IMAGE_SIZE)) \
	  klayout -zz -r $(FLOW_DIR)/scripts/layout_image.py
