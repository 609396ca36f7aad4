# Pilcomayo-TMU block build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
SIGNOFF ?= signoff

RTL := $(sort $(wildcard rtl/*.v))
CASES := workload learn_save_restore backpressure edges settings flat ahb gaps resets

.PHONY: all cases cases-check bench mutants early ci signoff clean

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

mutants:
	$(SIGNOFF) run signoff/tmu.toml --only mutants --out $(BUILD)/signoff/mutants

include tools/flow.mk
