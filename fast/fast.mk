# 90 MHz grade (level tmu_fast): the metal revision's RTL with the grade's
# changed modules over it, laid out by the base's flow in a folder of its own
# The grade is laid out from its RTL as it stands (LAYOUT_PATCH empty). With
# LAYOUT_PATCH=eco/tmu_short_frames_fast.patch it is laid out from run r19's
# RTL and the short-frames mend is made as an ECO on that layout (run r20). The
# patch is written by: git diff 7037684 -- rtl/tmu_pixel_control.v
# rtl/tmu_back.v fast/rtl/tmu_reporter.v, less its diff and index lines, with
# fast/rtl/ named rtl/ as in the grade's RTL folder.
FAST_LAYOUT_PATCH ?=

FAST_BUILD := $(BUILD)/fast
FAST_CHANGES := $(sort $(wildcard fast/rtl/*.v))
FAST_RTL_FILES = $(sort $(wildcard $(FAST_BUILD)/rtl/*.v))
# No new net may cross the south bank row: the base's cut is 492 nets on its
# global routes and 481 on its final routes (run r14).
FAST_FLOW = $(MAKE) --no-print-directory TMU_BUILD=$(FAST_BUILD) RTL="$(FAST_RTL_FILES)" \
    SDC_FUNC=$(abspath constraints/fast/func.sdc) SYNTH_SDC=$(abspath constraints/fast/func.sdc) FLOW_GRADE_SETTINGS=$(abspath flow/fast_settings.tcl) \
    FLOW_SCRIPTS="flow/settings.tcl flow/stage.tcl flow/layer_rc.tcl flow/fast_settings.tcl flow/reset_tree.tcl flow/scan_enable_tree.tcl flow/signal_tree.tcl flow/base_pins.txt" \
    SOUTH_ROW_CUT_GLOBAL=492 SOUTH_ROW_CUT_FINAL=481 \
    NETLIST_RESET_PIX_PERIOD_NS=11.111 NETLIST_RESET_STOPPED_CLOCKS=1 \
    SPARE_ISLANDS=placement PIN_MOVE_FILE=flow/base_pins.txt LAYOUT_PATCH=$(FAST_LAYOUT_PATCH)

.PHONY: fast_pins_check fast_ci fast_stage fast_rtl fast_bench fast_coverage fast_mutants fast_place fast_layout fast_checks fast_signoff

# the metal RTL in a copy, with the grade's modules in place of the base's
fast_rtl: metal_rtl
	rm -rf $(FAST_BUILD)/rtl
	mkdir -p $(FAST_BUILD)
	cp -r $(METAL_BUILD)/rtl $(FAST_BUILD)/rtl
	$(if $(FAST_CHANGES),cp $(FAST_CHANGES) $(FAST_BUILD)/rtl/)

fast_bench: fast_rtl
	$(SIGNOFF) run signoff/tmu_fast.toml --only lock,design,bench --out $(BUILD)/signoff/fast_bench

fast_coverage: fast_rtl
	$(SIGNOFF) run signoff/tmu_fast.toml --only coverage -j 4 --out $(BUILD)/signoff/fast_coverage

fast_mutants: fast_rtl
	$(SIGNOFF) run signoff/tmu_fast.toml --only mutants -j 4 --out $(BUILD)/signoff/fast_mutants

# the flow through placement with its checks, as CI runs it
fast_place: fast_rtl
	$(FAST_FLOW) place check_floorplan check_sram_pins lec
	$(PYTHON) flow/power_sources.py $(FAST_BUILD)/place.def signoff/tmu.power.toml --check
	$(PYTHON) flow/check_copies.py $(FAST_BUILD)/synth/tmu.v

# the base's pin positions, which the grade's pins stage takes, against the
# base's own pins (flow/base_pins.txt is written by flow/pin_positions.py)
fast_pins_check: $(BUILD_DIR)/pins.odb
	$(PYTHON) flow/pin_positions.py $(BUILD_DIR)/pins.def flow/base_pins.txt --check

# what every landing runs on the grade: its bench, the flow through placement
# with its checks, the scan shift and reset simulations of the placed netlist,
# and the early sign-off
fast_ci: fast_bench fast_pins_check fast_place fast_tready_toggle
	$(FAST_FLOW) scan_shift netlist_reset NETLIST_SIM=$(abspath $(FAST_BUILD))/place.v CHAINS=$(abspath $(FAST_BUILD))/scan_chains.txt
	$(SIGNOFF) run signoff/tmu_fast.toml --early $(FAST_BUILD)/place.def --out $(BUILD)/signoff/fast_early

# the layout to GDS and the own checks on it: timing in both modes, clock
# trees at every corner, islands, floorplan and scan, SRAM pins, feed points,
# the south bank row's cut at global route, scan shift and reset simulations
# of the final netlist, and equivalence of the final netlist
fast_layout: fast_rtl
	$(FAST_FLOW) gds

fast_checks: fast_layout
	status=0; \
	$(FAST_FLOW) -k timing route_clock_report route_check_spares check_floorplan check_sram_pins \
	    scan_shift netlist_reset lec_final check_reset_tree || status=1; \
	$(MAKE) fast_tready_toggle || status=1; \
	$(PYTHON) flow/power_sources.py $(FAST_BUILD)/place.def signoff/tmu.power.toml --check || status=1; \
	$(PYTHON) flow/check_copies.py $(FAST_BUILD)/final/tmu.v || status=1; \
	$(PYTHON) flow/pin_positions.py $(FAST_BUILD)/final/tmu.def flow/base_pins.txt --check || status=1; \
	$(FAST_FLOW) south_row_cut || status=1; \
	exit $$status

fast_signoff: fast_checks
	$(SIGNOFF) run signoff/tmu_fast.toml --out $(BUILD)/signoff/fast

# one stage of the grade's flow, for work on it: make fast_stage STAGE=cts
fast_stage: fast_rtl
	$(FAST_FLOW) $(STAGE)

# the README's picture of the grade's routed layout, drawn by flow/picture.tcl
doc/routed_fast.png: $(FAST_BUILD)/routed_small.png
	cp $< $@

$(FAST_BUILD)/routed_small.png: fast_rtl
	$(FAST_FLOW) route_picture
