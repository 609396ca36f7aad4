SYNTH ?= gatesyn
PNR ?= laypnr
LEC ?= eqcheck
OPENROAD ?= openroad
SHELL := /bin/bash

# kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
export TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
export SRAM_LEF := $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LIB := $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# design
export DESIGN_TOP := pilcomayo_tmu
RTL ?= $(wildcard rtl/*.v)
export RTL_FILES = $(abspath $(RTL))
export SDC_FUNC ?= $(abspath constraints/func.sdc)
export SYNTH_SDC ?= $(SDC_FUNC)
export SDC_INCLUDE_DIR ?= /opt/signoff
export SYNTH_THREADS ?= 8
export FLOW_THREADS ?= 8

# The base is laid out from its RTL with the change of LAYOUT_PATCH taken back,
# and tools/mend_layout.mk then makes that change on the routed layout. Empty
# for the grade and the revisions.
LAYOUT_PATCH ?=

# results
TMU_BUILD ?= build/tmu
export BUILD_DIR = $(abspath $(TMU_BUILD))
export SYNTH_DIR = $(BUILD_DIR)/synth
export NETLIST = $(SYNTH_DIR)/tmu.v
export SRAM_LIB_FLOW = $(BUILD_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib
LOG_DIR = $(BUILD_DIR)/logs
FLOW_SCRIPTS = flow/settings.tcl flow/stage.tcl flow/layer_rc.tcl flow/base_pins.txt
# where the spare islands are made, as the settings say: routed (a stage after
# the timing rounds) or placement
SPARE_ISLANDS ?= routed
PLACE_ISLAND_SCRIPTS = $(if $(filter placement,$(SPARE_ISLANDS)),flow/place_islands.tcl flow/island_choice.tcl flow/islands.tcl)

# Every stage depends on a stamp of its sources, which is rewritten only when
# their content or the tool's version changes, so the new dates of a fresh
# checkout redo nothing that the build folder holds. The stamps are made while
# make reads its files, so that make -n sees them too. Where a source or the
# tool cannot be read, the stage depends on a failing target instead, and the
# old stamp is kept.
STAMP_DIR = $(BUILD_DIR)/stamps
stamp = $(STAMP_DIR)/$(1)$(shell \
    mkdir -p $(STAMP_DIR) && cd $(CURDIR) && \
    if { $(or $(3),true) && sha256sum $(sort $(patsubst $(CURDIR)/%,%,$(abspath $(2)))); } \
        > $(STAMP_DIR)/$(1).new.$$$$ 2> $(STAMP_DIR)/$(1).err; then \
        cmp -s $(STAMP_DIR)/$(1).new.$$$$ $(STAMP_DIR)/$(1).sha || mv $(STAMP_DIR)/$(1).new.$$$$ $(STAMP_DIR)/$(1).sha; \
        rm -f $(STAMP_DIR)/$(1).new.$$$$ $(STAMP_DIR)/$(1).err; \
        echo .sha; \
    else \
        rm -f $(STAMP_DIR)/$(1).new.$$$$; \
        echo .failed; \
    fi)
$(STAMP_DIR)/%.failed:
	@cat $(STAMP_DIR)/$*.err; echo "$*: no stamp of its sources, as one of them or its tool cannot be read"; exit 1

SDC_SOURCES = $(SDC_FUNC) $(SDC_INCLUDE_DIR)/sdc.tcl
LAYOUT_SOURCE_DIR = $(BUILD_DIR)/layout_source
LAYOUT_RTL_FILES = $(if $(LAYOUT_PATCH),$(addprefix $(LAYOUT_SOURCE_DIR)/rtl/,$(notdir $(RTL))),$(RTL_FILES))
layout_stamp = $(call stamp,$(1),flow/$(1).tcl $(FLOW_SCRIPTS) $(SDC_SOURCES),$(PNR) --version)

# runs a command into a log, prints its time, and shows the log's end if it fails
define logged
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(LOG_DIR)/$(1).log"; \
	else \
	    status=$$?; tail -40 $(LOG_DIR)/$(1).log; \
	    echo "$(1): FAILED with exit $$status after $$(( $$(date +%s) - start )) s, log $(LOG_DIR)/$(1).log"; \
	    exit 1; \
	fi
endef

.PHONY: synth floorplan macros pins pdn place global_place check_floorplan check_sram_pins picture lec flow

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/floorplan.odb
macros: $(BUILD_DIR)/macros.odb
pins: $(BUILD_DIR)/pins.odb
pdn: $(BUILD_DIR)/pdn.odb
place global_place: $(BUILD_DIR)/place.odb
flow: place check_floorplan picture lec

# synthesis of the layout's RTL
$(NETLIST): $(call stamp,synth,$(RTL) $(LAYOUT_PATCH) tools/synth.tcl $(SYNTH_SDC) $(SDC_INCLUDE_DIR)/sdc.tcl,$(SYNTH) --version)
	@mkdir -p $(SYNTH_DIR)
ifneq ($(LAYOUT_PATCH),)
	rm -rf $(LAYOUT_SOURCE_DIR) && mkdir -p $(LAYOUT_SOURCE_DIR)/rtl && cp $(RTL) $(LAYOUT_SOURCE_DIR)/rtl/
	patch -R -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(LAYOUT_SOURCE_DIR) -i $(abspath $(LAYOUT_PATCH))
endif
	$(call logged,synth,env RTL_FILES="$(LAYOUT_RTL_FILES)" $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl)

# the SRAM view for the layout: its 0.04 ns slew limit on the address and mask
# pins, which no cell meets, would stop the repairs
$(SRAM_LIB_FLOW): $(SRAM_LIB)
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# layout stages, each from the one before
$(BUILD_DIR)/floorplan.odb: $(NETLIST) $(SRAM_LIB_FLOW) $(call layout_stamp,floorplan)
	$(call logged,floorplan,$(PNR) -exit flow/floorplan.tcl)
$(BUILD_DIR)/macros.odb: $(BUILD_DIR)/floorplan.odb $(call layout_stamp,macros)
	$(call logged,macros,$(PNR) -exit flow/macros.tcl)
$(BUILD_DIR)/pins.odb: $(BUILD_DIR)/macros.odb $(call layout_stamp,pins)
	$(call logged,pins,$(PNR) -exit flow/pins.tcl)
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pins.odb $(call layout_stamp,pdn)
	$(call logged,pdn,$(PNR) -exit flow/pdn.tcl)
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb \
    $(call stamp,place,flow/place.tcl $(PLACE_ISLAND_SCRIPTS) $(FLOW_SCRIPTS) $(SDC_SOURCES),$(PNR) --version)
	$(call logged,place,$(PNR) -exit flow/place.tcl)

# floorplan and scan targets held against the placed design
check_floorplan: $(BUILD_DIR)/place.odb flow/check_floorplan.tcl
	$(call logged,check_floorplan,$(PNR) -exit flow/check_floorplan.tcl)

# picture of the placement, drawn from the DEF
picture: $(BUILD_DIR)/place.odb flow/picture.tcl
	$(call logged,picture,env QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init flow/picture.tcl)

# equivalence of the placed netlist to the RTL in scan's functional state, in
# two proofs: the RTL against the synthesized netlist from reset, then that
# netlist against the placed one. The scan outputs exist only in the netlists,
# so every side goes without them. The lockup latch of a scan chain has no
# partner in the synthesized netlist, so the second proof leaves the registers
# free (mode settled) instead of pairing them one to one.
LEC_DIR = $(realpath $(dir $(BUILD_DIR)))/$(notdir $(BUILD_DIR))/$(LEC_NAME)
LEC_NAME ?= lec
LEC_LAYOUT ?= $(BUILD_DIR)/place.v
LEC_RTL_FILES ?= $(LAYOUT_RTL_FILES)
LEC_NETLIST ?= $(NETLIST)
LEC_STAGES ?= $(SYNTH_DIR)/stages
LEC_LAYOUT_CLAIM ?= mode: settled
LEC_BUDGET ?= 600
LEC_STRIP = perl -0pe 's/,\s*scan_out\s*\);/);/; s/\(\s*scan_out\s*,/(/; s/,\s*scan_out\s*,/,/; s/^\s*output\s*\[15:0\]\s*scan_out;/ wire [15:0] scan_out;/m'
LEC_COMMON = \
    "verilog_design1_top: '$(DESIGN_TOP)'" \
    "verilog_design2_top: '$(DESIGN_TOP)'" \
    "liberty_files: ['$(SLOW_LIB)', '$(SRAM_LIB)']" \
    "golden_x: free" \
    "clock: ['pix_clk', 'fab_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "threads: $(FLOW_THREADS)" \
    "budget_wall_s: $(LEC_BUDGET)"
lec: $(BUILD_DIR)/place.odb
	@rm -rf $(LEC_DIR) && mkdir -p $(LEC_DIR)/in
	$(call logged,$(LEC_NAME)_reference,$(SYNTH) ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	    --remove-port scan_out -o $(LEC_DIR)/in/reference.v $(LEC_RTL_FILES))
	$(LEC_STRIP) $(LEC_NETLIST) > $(LEC_DIR)/in/synth.v
	$(LEC_STRIP) $(LEC_LAYOUT) > $(LEC_DIR)/in/place.v
	cp -r $(LEC_STAGES) $(LEC_DIR)/in/stages
	cp tools/lec_hints.lec $(LEC_DIR)/in/hints.lec
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/synth.v', 'in/reference.v.boxes']" \
	    $(LEC_COMMON) \
	    "mode: replace" \
	    "coarse_cells: true" \
	    "reset: {pix_rst_n: 0, fab_rst_n: 0}" \
	    "reset_cycles: 4" \
	    "hints: ['in/stages', 'in/hints.lec']" \
	    "report_json: 'synth.json'" > $(LEC_DIR)/synth.yaml
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/synth.v', 'in/reference.v.boxes']" \
	    "  - ['in/place.v', 'in/reference.v.boxes']" \
	    $(LEC_COMMON) \
	    "$(LEC_LAYOUT_CLAIM)" \
	    "report_json: 'place.json'" > $(LEC_DIR)/place.yaml
	$(call logged,$(LEC_NAME)_synth,cd $(LEC_DIR) && $(LEC) --config synth.yaml)
	$(call logged,$(LEC_NAME)_place,cd $(LEC_DIR) && $(LEC) --config place.yaml)

# SRAM input pins driven only from flops without asynchronous reset
check_sram_pins: $(BUILD_DIR)/place.odb flow/check_sram_pins.tcl
	$(call logged,check_sram_pins,$(PNR) -exit flow/check_sram_pins.tcl)

include tools/route.mk
include tools/gatesim.mk
include tools/bench_sim.mk
