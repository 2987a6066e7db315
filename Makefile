# Build of the PDCCH pre-screener: every level through placement, the checks
# that CI runs, and the run pictures
LEVELS := pdcch_fe pdcch_scorer pdcch pdcch_revb
STAGES := synth floorplan global place cts grt route final gds
LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk
# The lock that keeps an ECO's route apart from other large jobs
# (flow/level.mk)
ROUTE_LOCK ?= /tmp/pdcch-route.lock
export ROUTE_LOCK

.PHONY: all ci images views $(LEVELS) $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

all: $(addsuffix -gds,$(LEVELS))

# Level and stage targets, such as pdcch_fe-floorplan
$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))):
	$(LEVEL_MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

$(LEVELS): %: %-gds

# The top is placed from the partitions' views, and its layout holds theirs.
# Revision B takes revision A's netlist.
$(addprefix pdcch-,$(filter-out synth,$(STAGES))): pdcch_fe-abstract pdcch_scorer-abstract
# The top's synthesis needs no view, so a parallel make runs it beside the
# partitions.
$(addprefix pdcch-,$(filter-out synth,$(STAGES))): pdcch-synth
$(addprefix pdcch_revb-,$(filter-out synth,$(STAGES))): pdcch_fe-abstract pdcch_scorer-abstract
pdcch_revb-synth: pdcch-synth
# Its scan chains follow revision A's placed database. Revision A's later
# stages wait for that database too, so that a parallel make (make -j2)
# never runs two makes of revision A's early stages at once.
$(addprefix pdcch_revb-,global place cts grt route final gds): pdcch-global
$(addprefix pdcch-,place cts grt route final gds): pdcch-global
pdcch-gds pdcch_revb-gds: pdcch_fe-gds pdcch_scorer-gds

# A level's views come from its final database, so that a parallel make
# never builds one level in two makes at once.
$(addsuffix -abstract,$(LEVELS)): %-abstract: %-gds
pdcch_fe-abstract pdcch_scorer-abstract pdcch-abstract pdcch_revb-abstract pdcch_fe-check pdcch_scorer-check pdcch-check pdcch_revb-check:
	$(LEVEL_MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# Early sign-off
# The front end on the database that CI places, the others on their netlists.
EARLY_INPUT_pdcch_fe ?= build/pdcch_fe/3_2_global.odb
EARLY_INPUT_pdcch_scorer ?= build/pdcch_scorer/1_synth.v
EARLY_INPUT_pdcch ?= build/pdcch/1_synth.v
EARLY_INPUT_pdcch_revb ?= build/pdcch_revb/1_synth.v
.PHONY: $(addsuffix -early,$(LEVELS))
pdcch_fe-early: pdcch_fe-global
pdcch_scorer-early: pdcch_scorer-synth
pdcch-early: pdcch-synth
pdcch_revb-early: pdcch_revb-synth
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

# Pin tables of both revisions
# Pins do not move after the floorplan, so the tables come from that stage
# unless told otherwise. The databases are read as they stand, never rebuilt.
PIN_TABLE_STAGE ?= 2_floorplan
PIN_TABLE_DB_pdcch ?= build/pdcch/$(PIN_TABLE_STAGE).odb
PIN_TABLE_DB_pdcch_revb ?= build/pdcch_revb/$(PIN_TABLE_STAGE).odb
PIN_TABLE_TITLE_pdcch := Top-level pins, revision A
PIN_TABLE_TITLE_pdcch_revb := Top-level pins, revision B
.PHONY: pin-tables
pin-tables:
	$(foreach level,pdcch pdcch_revb,test -f $(PIN_TABLE_DB_$(level)) || { echo "no database $(PIN_TABLE_DB_$(level))"; exit 1; }; \
	  INPUT_DB=$(PIN_TABLE_DB_$(level)) OUTPUT=doc/pins_$(level).rst TITLE="$(PIN_TABLE_TITLE_$(level))" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/pin_table.tcl || exit 1;)

# Hand-off views
# GDS, LEF, Liberty at SS, TT and FF, the final netlist and DEF, SPEF for
# every corner and the SDC of each mode for every level, with a manifest of
# their hashes, in build/views.
.PHONY: views
views: $(addsuffix -gds,$(LEVELS)) $(addsuffix -abstract,$(LEVELS))
	bash scripts/views.sh $(LEVELS)

# Flat timing across the hierarchy of both revisions, one corner a session.
# Every corner runs, and any negative slack fails the target.
FLAT_CORNERS := slow typical fast
FLAT_LEVELS := pdcch pdcch_revb
.PHONY: flat
flat: pdcch-final pdcch_revb-final
	mkdir -p build/flat
	status=0; \
	for level in $(FLAT_LEVELS); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=build/flat/$$level.$$corner.log; \
	    LEVEL=$$level CORNER=$$corner sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    grep "^FLAT" $$log || { tail -20 $$log; status=1; }; \
	    grep -q "^FLAT PASS" $$log || status=1; \
	  done; \
	done; \
	exit $$status

# Sign-off
# The tool's full run of every level in both modes, then the project's own
# checks of what it does not measure: the floorplan and scan targets on the
# final databases, the scan chains and the unknown states in gate-level
# simulation, the clock budget of every level on its extracted final
# database, the buffers behind the ports that are wired straight to a
# partition and those ports' distance to their pins, revision B's pins, partitions, keep-out and outline against
# revision A's final database, flat timing, the IR drop with the partitions'
# power spread over their pins, and code coverage.
SIGNOFF_OUT := build/signoff
PORT_DIRECT_MAX_UM = $$(sed -n 's/^export PORT_DIRECT_MAX_UM = //p' flow/pdcch/config.mk)
.PHONY: signoff $(addprefix signoff-,$(LEVELS)) own-checks
# Every level's sign-off runs even where another's fails (make -k), and the
# own checks follow them, since ir-check reads their power figures; the
# target fails if any of them fails.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k $(addprefix signoff-,$(LEVELS)) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
$(addprefix signoff-,$(LEVELS)): signoff-%: %-gds
	flock -s $(ROUTE_LOCK) signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$*
signoff-pdcch signoff-pdcch_revb: signoff-pdcch_fe signoff-pdcch_scorer
own-checks: $(addsuffix -gds,$(LEVELS))
	status=0; \
	for level in $(LEVELS); do \
	  $(LEVEL_MAKE) LEVEL=$$level check CHECK_DB=build/$$level/6_final.odb || status=1; \
	  $(LEVEL_MAKE) LEVEL=$$level clock CLOCK_DB=6_final CLOCK_SPEF=$(CURDIR)/build/$$level/6_final.spef || status=1; \
	  gatesim="$$level"; \
	  if [ $$level = pdcch_revb ]; then gatesim="pdcch build/pdcch_revb/6_final.v"; fi; \
	  bash scripts/scan_shift.sh $$gatesim || status=1; \
	  bash scripts/xcheck.sh $$gatesim || status=1; \
	done; \
	for level in pdcch pdcch_revb; do \
	  python3 scripts/port_buffers.py build/$$level/6_final.v build/pdcch_fe/6_final.v \
	    build/pdcch_scorer/6_final.v || status=1; \
	  PORT_NETS_DB=build/$$level/6_final.odb PORT_DIRECT_MAX_UM=$(PORT_DIRECT_MAX_UM) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/port_nets.tcl || status=1; \
	done; \
	REVISION_A=build/pdcch/6_final.odb REVISION_B=build/pdcch_revb/6_final.odb \
	  openroad -no_init -no_splash -threads 2 -exit scripts/compare_revisions.tcl || status=1; \
	$(MAKE) --no-print-directory flat || status=1; \
	$(MAKE) --no-print-directory ir-check || status=1; \
	bash scripts/coverage.sh || status=1; \
	exit $$status

# IR drop of the top's grid with each partition's power spread over its pins
# (scripts/ir_partitions.tcl), from the power that the sign-off runs found:
# the top's cells from its power check, each partition from its own run.
# The limit is the top's share in its sign-off limits.
IR_FIGURE = python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['figures'][sys.argv[2]])"
# The supply is the kit's 0.7 V at the typical corner, at which sign-off
# judges power.
IR_VOLTS := 0.7
IR_LIMIT_PCT = $$(python3 -c "import tomllib; print(tomllib.load(open('signoff/pdcch.limits.toml','rb'))['limits']['ir_drop_pct'])")
.PHONY: ir-check
ir-check:
	mkdir -p build/ir
	python3 scripts/bump_sources.py --list > build/ir/sources.txt
	status=0; \
	for level in pdcch pdcch_revb; do \
	  mkdir -p build/ir/$$level; \
	  fe=$$($(IR_FIGURE) $(SIGNOFF_OUT)/pdcch_fe/report.json power_mw) || exit 1; \
	  scorer=$$($(IR_FIGURE) $(SIGNOFF_OUT)/pdcch_scorer/report.json power_mw) || exit 1; \
	  IR_DB=build/$$level/6_final.odb IR_POWER=$(SIGNOFF_OUT)/$$level/power/instances.tsv \
	  IR_PARTITIONS="pdcch_fe $$fe pdcch_scorer $$scorer" IR_SOURCES=build/ir/sources.txt \
	  IR_LIMIT=$(IR_LIMIT_PCT) IR_VOLTS=$(IR_VOLTS) IR_OUT=build/ir/$$level \
	  openroad -no_init -no_splash -threads 4 -exit scripts/ir_partitions.tcl > build/ir/$$level.log 2>&1; \
	  grep "^IR" build/ir/$$level.log || { tail -5 build/ir/$$level.log; status=1; }; \
	  grep -q "^IR PASS" build/ir/$$level.log || status=1; \
	done; \
	exit $$status
