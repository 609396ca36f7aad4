# Pilcomayo-TMU block build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
SIGNOFF ?= signoff

RTL := $(sort $(wildcard rtl/*.v))
CASES := workload learn_save_restore backpressure edges settings flat ahb gaps resets

.PHONY: all cases cases-check bench coverage mutants early ci clean

all: cases bench

# bench cases from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	diff -r -q $(BUILD)/cases tests/cases

# sign-off groups that need only the sources
bench:
	$(SIGNOFF) run signoff/tmu.toml --only lock,design,bench --out $(BUILD)/signoff/bench

coverage:
	$(SIGNOFF) run signoff/tmu.toml --only coverage -j 4 --out $(BUILD)/signoff/coverage

mutants:
	$(SIGNOFF) run signoff/tmu.toml --only mutants -j 6 --out $(BUILD)/signoff/mutants

# constraints and taps on the placed design
early: $(BUILD)/tmu/place.odb
	$(SIGNOFF) run signoff/tmu.toml --early $(BUILD)/tmu/place.def --out $(BUILD)/signoff/early

# what every landing must pass: bench, the flow through placement with its
# checks, equivalence of the placed netlist, and the early sign-off
ci: cases-check bench coverage mutants place check_floorplan check_sram_pins lec early

# the README's picture, drawn by flow/picture.tcl
doc/placed.png: $(BUILD)/tmu/placed_small.png
	cp $< $@

$(BUILD)/tmu/placed_small.png: picture

clean:
	rm -rf $(BUILD)/tmu $(BUILD)/signoff $(BUILD)/cases

include tools/flow.mk
