# Pilcomayo-TMU block build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
# The base is laid out from its RTL as it stands. LAYOUT_PATCH=FILE lays it
# out from the RTL with FILE taken back and makes that change as an ECO on the
# routed layout (tools/mend_layout.mk): eco/tmu_short_frames.patch, written by
# git diff b9de17d -- rtl/tmu_back.v rtl/tmu_pixel_control.v
# rtl/tmu_reporter.v less its diff and index lines, did so for the mends after
# run r17 (run r20).
LAYOUT_PATCH ?=
SIGNOFF ?= signoff

RTL := $(sort $(wildcard rtl/*.v))
CASES := workload learn_save_restore backpressure edges settings flat ahb gaps resets template_access
# cases of every level that the sign-off's bench, at its twelve runs, has no room for (make extra_cases)
EXTRA_RUNS ?= case=overlap_switch case=row6_pause case=learn_arm_at_sof case=resets_no_write

.PHONY: all cases cases-check bench coverage mutants early ci power_sources power_sources_check signoff signoff_checks extraction_ratio clean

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

# the supply feed points of the sign-off, from the grid's pins
power_sources: $(BUILD)/tmu/place.odb
	$(PYTHON) flow/power_sources.py $(BUILD)/tmu/place.def signoff/tmu.power.toml
power_sources_check: $(BUILD)/tmu/place.odb
	$(PYTHON) flow/power_sources.py $(BUILD)/tmu/place.def signoff/tmu.power.toml --check

# what every landing must pass: the cases of every revision, bench, coverage
# and mutants, the benches of the ECO and metal revisions, the flow through placement with its
# checks, equivalence of the placed netlist, the scan shift and reset
# simulations of the placed netlist, the early sign-off, the grade's checks,
# the extra cases, the close order bench, the bench of a close, an SOF and
# a second close, the bench of two SOFs within one drain and the bench of
# short frames within one drain at every level
ci: cases-check eco_cases-check metal_cases-check bench coverage mutants eco_bench metal_bench place check_floorplan check_sram_pins power_sources_check lec
	$(MAKE) scan_shift netlist_reset NETLIST_SIM=$(abspath $(BUILD))/tmu/place.v CHAINS=$(abspath $(BUILD))/tmu/scan_chains.txt
	$(MAKE) early
	$(MAKE) fast_ci
	$(MAKE) extra_cases
	$(MAKE) close_order
	$(MAKE) close_sof_close
	$(MAKE) two_sof_drain
	$(MAKE) short_frames

# the sign-off from a clean checkout: the layout to GDS, the project's own
# checks and reports on the routed design (timing on the extracted wires in
# both modes, clock trees at every corner, floorplan and scan,
# SRAM pins, feed points, scan shift and reset simulations of the final
# netlist, equivalence of the final netlist), then the sign-off command, whole.
# The ECO revision follows on the base's final database, and the metal
# revision on the ECO revision's, each with its own checks and sign-off, and
# the 90 MHz grade last, laid out from its own RTL. Each command runs even where an own check fails, and
# the target then fails.
signoff:
	$(MAKE) gds
	$(MAKE) -k signoff_checks; status=$$?; \
	$(SIGNOFF) run signoff/tmu.toml --out $(BUILD)/signoff/tmu || status=1; \
	$(MAKE) -k eco_layout || status=1; \
	$(SIGNOFF) run signoff/tmu_eco.toml --out $(BUILD)/signoff/eco || status=1; \
	$(MAKE) -k metal_layout || status=1; \
	$(SIGNOFF) run signoff/tmu_metal.toml --out $(BUILD)/signoff/metal || status=1; \
	$(MAKE) -k fast_checks || status=1; \
	$(SIGNOFF) run signoff/tmu_fast.toml --out $(BUILD)/signoff/fast || status=1; \
	exit $$status

signoff_checks: timing route_clock_report route_check_spares check_floorplan check_sram_pins power_sources_check scan_shift netlist_reset lec_final

# net capacitance of the sign-off's slow extraction over the flow's, on the
# base layout after make signoff, and the limit margin that covers its tail
extraction_ratio:
	$(PYTHON) flow/extraction_ratio.py $(BUILD)/tmu/final/tmu_slow.spef \
	    $(BUILD)/signoff/tmu/parasitics/ss_100C_1v60.spef --out $(BUILD)/tmu/reports/extraction_ratio.txt

# the README's picture, drawn by flow/picture.tcl
doc/placed.png: $(BUILD)/tmu/placed_small.png
	cp $< $@

$(BUILD)/tmu/placed_small.png: picture

# the README's picture of the routed layout
doc/routed.png: $(BUILD)/tmu/routed_small.png
	cp $< $@

$(BUILD)/tmu/routed_small.png: route_picture

clean:
	rm -rf $(BUILD)/tmu $(BUILD)/signoff $(BUILD)/cases

include tools/flow.mk
include tools/handoff.mk
include eco/eco.mk
include fast/fast.mk
