# 90 MHz grade (level tmu_fast): the metal revision's RTL with the grade's
# changed modules over it, laid out by the base's flow in a folder of its own

FAST_BUILD := $(BUILD)/fast
FAST_CHANGES := $(sort $(wildcard fast/rtl/*.v))
FAST_RTL_FILES = $(sort $(wildcard $(FAST_BUILD)/rtl/*.v))
FAST_FLOW = $(MAKE) --no-print-directory TMU_BUILD=$(FAST_BUILD) RTL="$(FAST_RTL_FILES)" \
    SDC_FUNC=$(abspath constraints/fast/func.sdc) FLOW_GRADE_SETTINGS=$(abspath flow/fast_settings.tcl) \
    FLOW_SCRIPTS="flow/settings.tcl flow/stage.tcl flow/layer_rc.tcl flow/fast_settings.tcl"

.PHONY: fast_rtl fast_bench fast_coverage fast_mutants fast_place fast_early fast_layout fast_checks fast_signoff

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

fast_early: fast_place
	$(SIGNOFF) run signoff/tmu_fast.toml --early $(FAST_BUILD)/place.def --out $(BUILD)/signoff/fast_early

# the layout to GDS and the own checks on it
fast_layout: fast_rtl
	$(FAST_FLOW) gds

fast_checks: fast_layout
	$(FAST_FLOW) -k signoff_checks

fast_signoff: fast_checks
	$(SIGNOFF) run signoff/tmu_fast.toml --out $(BUILD)/signoff/fast
