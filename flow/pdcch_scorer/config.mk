# Scorer, hardened once

export DESIGN_NAME = pdcch_scorer
export DESIGN_NICKNAME = pdcch_scorer
include $(FLOW_DIR)/common.mk

# Floorplan: the height spans both rows of front ends, 612 cell rows
export CORE_UTILIZATION = 0.52
export DIE_HEIGHT = 165.24
export CORE_MARGIN = 0.54

# Pins and layers
export PIN_ORDER = $(FLOW_DIR)/pdcch_scorer/pins.txt
export MAX_ROUTING_LAYER = M6
export PDN_TOP_LAYER = M6

# SRAMs
export SRAM_TOP_STRIP = 10.8
export SRAM_GAP = 5.4
