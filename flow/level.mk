# Stages of one level, called from the project's Makefile with LEVEL set
PROJECT_DIR := $(abspath .)
FLOW_DIR := $(PROJECT_DIR)/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME FLOW_DIR PROJECT_DIR

include $(FLOW_DIR)/$(LEVEL)/config.mk

export OUT := $(PROJECT_DIR)/build/$(LEVEL)
export FUNC_SDC ?= $(PROJECT_DIR)/flow/constraints/$(LEVEL)_func.sdc
SDC_FILES := $(FUNC_SDC) $(wildcard $(dir $(FUNC_SDC))*.tcl)
export MACRO_LIBS_SLOW ?= $(MACRO_LIBS)
export MACRO_LIBS_FAST ?= $(MACRO_LIBS)

# Threads are pinned so that runs repeat.
NUM_CORES := 6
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

.PHONY: synth floorplan global place check FORCE
.DELETE_ON_ERROR:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
global: $(OUT)/3_2_global.odb

# Content stamps
# A stage is redone when the hash of its inputs changes. The stamp is
# rewritten only then, so a file that is touched but unchanged redoes nothing.
define stamp
$(OUT)/.$(1).hash: $(2) FORCE
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# OpenROAD stage: name, input stage, script
define stage
$(call stamp,$(1),$(OUT)/$(2) $(3) $(SETTINGS) $(VIEWS) $(4),$(FUNC_SDC))
$(OUT)/$(1).odb: $(OUT)/.$(1).hash
	$(OPENROAD) $(3) > $(OUT)/logs/$(1).log 2>&1 || { tail -20 $(OUT)/logs/$(1).log; exit 1; }
	@grep -h "^\[ERROR\|^Error" $(OUT)/logs/$(1).log || true
endef

# Synthesis
SYNTH_DIR := $(OUT)/synth
ORFS_SYNTH := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk FLOW_DIR=$(FLOW_DIR) WORK_HOME=$(SYNTH_DIR) \
  RESULTS_DIR=$(SYNTH_DIR) LOG_DIR=$(SYNTH_DIR) OBJECTS_DIR=$(SYNTH_DIR) REPORTS_DIR=$(SYNTH_DIR) \
  SDC_FILE=$(FUNC_SDC) VERILOG_FILES="$(RTL)" DONT_USE_CELLS="$(DONT_USE_PATTERNS)" \
  NUM_CORES=$(NUM_CORES)

$(eval $(call stamp,1_synth,$(RTL) $(FLOW_DIR)/synth.tcl $(SETTINGS) $(SYNTH_INPUTS),))
$(OUT)/1_synth.v: $(OUT)/.1_synth.hash
	rm -rf $(SYNTH_DIR)
	$(ORFS_SYNTH) $(SYNTH_DIR)/1_2_yosys.v > $(OUT)/logs/1_synth.log 2>&1 || { tail -30 $(OUT)/logs/1_synth.log; exit 1; }
	cp $(SYNTH_DIR)/1_2_yosys.v $@
	cp $(SYNTH_DIR)/synth_stat.txt $(OUT)/reports/synth_stat.txt

# Floorplan and placement
LEVEL_SCRIPT = $(firstword $(wildcard $(FLOW_DIR)/$(LEVEL)/$(1).tcl) $(FLOW_DIR)/scripts/$(1).tcl)

$(eval $(call stage,2_1_floorplan,1_synth.v,$(call LEVEL_SCRIPT,floorplan)))
$(eval $(call stage,2_2_macros,2_1_floorplan.odb,$(FLOW_DIR)/scripts/macro_place.tcl,$(FLOW_DIR)/$(LEVEL)/macros.tcl))
$(eval $(call stage,2_3_taps,2_2_macros.odb,$(FLOW_DIR)/scripts/taps.tcl))
$(eval $(call stage,2_4_pdn,2_3_taps.odb,$(call LEVEL_SCRIPT,pdn)))
$(eval $(call stage,2_floorplan,2_4_pdn.odb,$(FLOW_DIR)/scripts/pins.tcl,$(PIN_ORDER)))
$(eval $(call stage,3_1_scan,2_floorplan.odb,$(FLOW_DIR)/scripts/scan.tcl))
$(eval $(call stage,3_2_global,3_1_scan.odb,$(FLOW_DIR)/scripts/global_place.tcl,$(SDC_FILES)))
$(eval $(call stage,3_3_repair,3_2_global.odb,$(FLOW_DIR)/scripts/repair.tcl,$(SDC_FILES)))
$(eval $(call stage,3_4_detail,3_3_repair.odb,$(FLOW_DIR)/scripts/detail_place.tcl,$(SDC_FILES)))

$(OUT)/3_place.odb: $(OUT)/3_4_detail.odb
	cp $< $@

FORCE:

# Floorplan and scan check
CHECK_DB ?= $(OUT)/3_place.odb
check: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# Abstract for the top
# Views are written without port drivers, which write_timing_model would
# otherwise count into every arc.
ABSTRACT_SOURCE ?= 3_place
export ABSTRACT_SOURCE
ABSTRACT := $(OUT)/$(DESIGN_NAME).lef $(OUT)/$(DESIGN_NAME)_slow.lib $(OUT)/$(DESIGN_NAME)_fast.lib
.PHONY: abstract
abstract: $(ABSTRACT)
$(eval $(call stamp,abstract,$(OUT)/$(ABSTRACT_SOURCE).odb $(FLOW_DIR)/scripts/abstract.tcl $(SETTINGS) $(SDC_FILES),$(ABSTRACT_SOURCE)))
$(ABSTRACT) &: $(OUT)/.abstract.hash
	SDC_NO_DRIVERS=1 CORNERS=slow $(OPENROAD) $(FLOW_DIR)/scripts/abstract.tcl > $(OUT)/logs/abstract_slow.log 2>&1 || { tail -20 $(OUT)/logs/abstract_slow.log; exit 1; }
	SDC_NO_DRIVERS=1 CORNERS=fast $(OPENROAD) $(FLOW_DIR)/scripts/abstract.tcl > $(OUT)/logs/abstract_fast.log 2>&1 || { tail -20 $(OUT)/logs/abstract_fast.log; exit 1; }

# Any script in a stage's setting, for inspection
.PHONY: run
run:
	$(OPENROAD) $(SCRIPT)

# Picture of the placed level
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
IMAGE_SIZE ?= 900 300
.PHONY: image
image: $(PROJECT_DIR)/runs/$(LEVEL)_place.png
$(PROJECT_DIR)/runs/$(LEVEL)_place.png: $(OUT)/3_place.odb $(FLOW_DIR)/scripts/layout_image.py
	echo 'read_db $(OUT)/3_place.odb; write_def $(OUT)/3_place.def' > $(OUT)/write_def.tcl
	$(OPENROAD) $(OUT)/write_def.tcl > $(OUT)/logs/write_def.log 2>&1
	DEF=$(OUT)/3_place.def LEFS="$(IMAGE_LEFS)" LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  PNG=$@ WIDTH=$(word 1,$(IMAGE_SIZE)) HEIGHT=$(word 2,$(IMAGE_SIZE)) \
	  klayout -zz -r $(FLOW_DIR)/scripts/layout_image.py
