# Build of the PDCCH pre-screener: every level through placement, the checks
# that CI runs, and the run pictures
LEVELS := pdcch_fe pdcch_scorer pdcch
STAGES := synth floorplan global place
LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk

.PHONY: all ci images $(LEVELS) $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

all: $(addsuffix -place,$(LEVELS))

# Level and stage targets, such as pdcch_fe-floorplan
$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))):
	$(LEVEL_MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

$(LEVELS): %: %-place

# The top is placed from the partitions' abstracts.
pdcch-floorplan pdcch-global pdcch-place: pdcch_fe-abstract pdcch_scorer-abstract

pdcch_fe-abstract pdcch_scorer-abstract pdcch_fe-check pdcch_scorer-check pdcch-check:
	$(LEVEL_MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# Early sign-off
# The front end on the database that CI places, the others on their netlists.
EARLY_INPUT_pdcch_fe ?= build/pdcch_fe/3_2_global.odb
EARLY_INPUT_pdcch_scorer ?= build/pdcch_scorer/1_synth.v
EARLY_INPUT_pdcch ?= build/pdcch/1_synth.v
.PHONY: $(addsuffix -early,$(LEVELS))
pdcch_fe-early: pdcch_fe-global
pdcch_scorer-early: pdcch_scorer-synth
pdcch-early: pdcch-synth
$(addsuffix -early,$(LEVELS)):
	signoff run signoff/$(@:-early=).toml --early $(EARLY_INPUT_$(@:-early=)) --out build/signoff/$(@:-early=).early

# Landing check
# The model, the function and early sign-off of every level, and the front
# end through global placement with its floorplan check.
ci:
	bash scripts/ci.sh

# Pictures of the placed levels
images:
	$(LEVEL_MAKE) LEVEL=pdcch_fe image
	$(LEVEL_MAKE) LEVEL=pdcch_scorer image IMAGE_SIZE="300 540"
	$(LEVEL_MAKE) LEVEL=pdcch image IMAGE_SIZE="1000 330"
