# Palpa-RRG build and checks

ROOT  := $(abspath .)
BUILD := build

# The frozen design: the second ECO pass (final2) on the first (final), which repairs the
# detailed route (backend) of the frozen RTL (run eco-sizing2, after make-signoff-clean2's first
# pass; before it, runs eco-hold, eco-hold2 and eco-size2).
FROZEN := final2
export TMPDIR := /tmp

.DELETE_ON_ERROR:

.PHONY: all ci signoff signoff-frozen signoff-eco model-test cases bench mutants coverage early check-floorplan clean

all: place

# Reference model
model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

cases:
	python3 model/gen_cases.py

# Testbench and mutants through sign-off
bench:
	signoff run signoff/palpa_rrg.toml --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	signoff run signoff/palpa_rrg.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_mutants

coverage:
	signoff run signoff/palpa_rrg.toml --only lock,design,bench,coverage --out $(BUILD)/signoff_coverage

include formal/formal.mk
include flow/flow.mk
include flow/backend.mk
include flow/eco.mk
include flow/views.mk
include checks/checks.mk
include checks/eco_checks.mk
include eco/eco.mk

# Constraints and taps on the placed design
early: $(BUILD)/flow/3_global_place.odb
	signoff run signoff/palpa_rrg.toml --early $(BUILD)/flow/3_global_place.odb

ci: model-test formal mutants global-place early check-floorplan

# Full sign-off of both designs, from a clean checkout to GDS and views: the frozen design
# (signoff-frozen) and the kit update's ECO on it (signoff-eco). The figures go to
# runs/signoff.csv. Each runs its own checks even when the command reports a miss, the ECO's
# sign-off runs even when the frozen design's fails, and the target fails if any of them does.
signoff:
	status=0; $(MAKE) --no-print-directory signoff-frozen || status=1; \
	    $(MAKE) --no-print-directory signoff-eco || status=1; exit $$status

# The macro check reads the SRAM's LEF copy with its input gate areas (BACKEND_SRAM_LEF).
signoff-frozen: $(ROOT)/$(BUILD)/$(FROZEN)/final.gds $(ROOT)/$(BUILD)/$(FROZEN)/reports/routed.png power-sources views \
        $(BACKEND_SRAM_LEF)
	signoff run signoff/palpa_rrg.toml -D final=$(BUILD)/$(FROZEN) --record --out $(BUILD)/signoff_full; status=$$?; \
	    $(MAKE) own-checks RESET_NETLIST=$(BUILD)/$(FROZEN)/final.v || status=1; exit $$status

# Sign-off of the kit update's ECO, started from the frozen design, with its own conditions
# and the own checks of the frozen design run on it
signoff-eco: kit-eco eco-views views $(BACKEND_SRAM_LEF)
	signoff run signoff/palpa_rrg_eco.toml -D frozen=$(BUILD)/$(FROZEN) --record --out $(BUILD)/signoff_eco; status=$$?; \
	    $(MAKE) eco-checks || status=1; $(MAKE) eco-own-checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/formal $(BUILD)/signoff_*
