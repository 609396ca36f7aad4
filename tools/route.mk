# clock tree, routing and GDS stages, each from the one before

export FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS := $(KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
FLOW_HOME ?= /opt/orfs/flow
export GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
PYTHON_EXE ?= /opt/eda/bin/python3

include tools/lef.mk

FINAL_DIR = $(BUILD_DIR)/final
# the timing rounds' result, which is the final layout unless an ECO follows
LAYOUT_FINAL_DIR = $(if $(LAYOUT_PATCH),$(BUILD_DIR)/layout_final,$(FINAL_DIR))

.PHONY: south_row_cut cts check_reset_tree spares check_spares route_check_spares clock_report route_clock_report route_picture global_route route eco timing gds lec_final

cts: $(BUILD_DIR)/cts.odb
spares: $(BUILD_DIR)/spares/tmu.odb
global_route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
eco: $(FINAL_DIR)/tmu.odb
gds: $(FINAL_DIR)/tmu.gds

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(call layout_stamp,cts)
	$(call logged,cts,$(PNR) -exit flow/cts.tcl)

# recovery and removal of the pixel reset at both corners, on the clock tree
# stage unless RESET_DATABASE names another
check_reset_tree: $(BUILD_DIR)/cts.odb flow/check_reset_tree.tcl
	$(call logged,check_reset_tree,$(PNR) -exit flow/check_reset_tree.tcl)

# insertion delay, skew and port-register offsets of the trees, at every corner
clock_report: $(BUILD_DIR)/cts.odb flow/clock_report.tcl
	$(call logged,clock_report,$(PNR) -exit flow/clock_report.tcl)

# global routing with repair, antennas and the guards for detailed routing
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(call layout_stamp,global_route)
	$(call logged,global_route,$(PNR) -exit flow/global_route.tcl)

# the same report on the routed trees, with extracted wires
route_clock_report: $(FINAL_DIR)/tmu.odb flow/clock_report.tcl
	$(call logged,route_clock_report,env CLOCK_DATABASE=$(FINAL_DIR)/tmu.odb $(PNR) -exit flow/clock_report.tcl)

# picture of the routed layout, drawn from the final DEF
route_picture: $(FINAL_DIR)/tmu.odb flow/picture.tcl
	$(call logged,route_picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/tmu.def PICTURE_NAME=routed \
	    $(OPENROAD) -gui -exit -no_init flow/picture.tcl)

# equivalence of the final netlist, in the same two proofs as that of the
# placed one, whose registers are free (mode settled) for the tree builder's
# copies of clock gates too
lec_final: $(FINAL_DIR)/tmu.odb
	$(MAKE) lec LEC_NAME=lec_final LEC_LAYOUT=$(FINAL_DIR)/tmu.v 'LEC_LAYOUT_CLAIM=mode: settled' $(FINAL_LEC_SOURCES)

# detailed routing, antennas and fill
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/global_route.odb $(call layout_stamp,route)
	$(call logged,route,$(PNR) -exit flow/route.tcl)

# parasitics at both corners, each extraction in a session of its own, as it
# drops the router's patches from the database it works on
PARASITICS_DIR = $(BUILD_DIR)/parasitics
$(PARASITICS_DIR)/route_slow.spef: $(BUILD_DIR)/route.odb $(call stamp,extract_route,flow/extract.tcl $(FLOW_SCRIPTS),$(PNR) --version)
	$(call logged,extract_route,env EXTRACT_DATABASE=$< EXTRACT_PREFIX=$(PARASITICS_DIR)/route $(PNR) -exit flow/extract.tcl)
$(FINAL_DIR)/tmu_slow.spef: $(FINAL_DIR)/tmu.odb $(call stamp,extract_final,flow/extract.tcl $(FLOW_SCRIPTS),$(PNR) --version)
	$(call logged,extract_final,env EXTRACT_DATABASE=$< EXTRACT_PREFIX=$(FINAL_DIR)/tmu $(PNR) -exit flow/extract.tcl)

# Timing and limit repair on the extracted wires, the changed nets routed
# again, in rounds, each on the extraction of the round before, until a round
# changes nothing or twelve have run (the base's rounds after the islands, at
# a margin of 19%, settled in the twelfth in run r20). The final views are the last round's. A
# round whose result misses setup by more than the one before it ends the
# rounds, and the one before it stands: on the ECO revision of run r14 a held
# drive-0 gate's net took four more repair buffers a round from the third
# round on, each round 1 ns slower. A round that moved pins repaired nothing
# (flow/eco.tcl), so its result never stands for a later one: on the grade of
# run r20 the first round's did, with 166 pins over the slew limit.
# Arguments: input database, its parasitics' prefix, the rounds' folder
# prefix, the stage name's prefix, the folder of the final views, and
# settings for the script.
ECO_ROUNDS = 12
define eco_rounds
	@mkdir -p $(LOG_DIR) $(5)
	@input=$(1); parasitics=$(2); round=1; previous=""; older=""; older_slack=""; moved=""; older_moved=""; \
	while true; do \
	    dir=$(3)_$$round; rm -rf $$dir; mkdir -p $$dir; start=$$(date +%s); \
	    if ! env $(6) ECO_INPUT_DB=$$input ECO_INPUT_SPEF=$$parasitics ECO_OUTPUT_DIR=$$dir ECO_STAGE=$(4)$$round \
	        $(PNR) -exit flow/eco.tcl > $(LOG_DIR)/$(4)$$round.log 2>&1; then \
	        tail -40 $(LOG_DIR)/$(4)$$round.log; echo "$(4)$$round: FAILED, log $(LOG_DIR)/$(4)$$round.log"; exit 1; \
	    fi; \
	    slack=$$(awk '/^worst slack max/ { print $$4; exit }' $(LOG_DIR)/$(4)$$round.log); \
	    if [ -z "$$slack" ]; then echo "$(4)$$round: no setup slack in its log"; exit 1; fi; \
	    echo "$(4)$$round: $$(cat $$dir/changes) in $$(( $$(date +%s) - start )) s, setup $$slack ns before it, log $(LOG_DIR)/$(4)$$round.log"; \
	    if [ -n "$$older_slack" ] && awk -v now=$$slack -v before=$$older_slack 'BEGIN { exit !(now < 0 && now < before) }'; then \
	        if [ -n "$$older_moved" ]; then \
	            echo "$(4)$$round: round $$((round - 1)) left setup worse than round $$((round - 2)), which moved pins and repaired nothing, so the rounds go on"; \
	        else \
	            echo "$(4)$$round: round $$((round - 1)) left setup worse than round $$((round - 2)), whose result stands"; \
	            dir=$$older; break; \
	        fi; \
	    fi; \
	    older=$$previous; previous=$$dir; older_slack=$$( [ -n "$$older" ] && echo $$slack ); \
	    older_moved=$$moved; moved=$$(awk '/^eco: [0-9]+ pins moved/ { if ($$2 > 0) print 1; exit }' $(LOG_DIR)/$(4)$$round.log); \
	    if [ "$$(cat $$dir/changes)" = "changes 0" ] || [ $$round -ge $(ECO_ROUNDS) ]; then break; fi; \
	    if ! env EXTRACT_DATABASE=$$dir/tmu.odb EXTRACT_PREFIX=$$dir/tmu $(PNR) -exit flow/extract.tcl \
	        > $(LOG_DIR)/extract_$(4)$$round.log 2>&1; then \
	        tail -40 $(LOG_DIR)/extract_$(4)$$round.log; echo "extract_$(4)$$round: FAILED"; exit 1; \
	    fi; \
	    input=$$dir/tmu.odb; parasitics=$$dir/tmu; round=$$((round + 1)); \
	done; \
	cp $$dir/tmu.odb $$dir/tmu.def $$dir/tmu.v $(5)/
endef
ROUTED_DIR = $(BUILD_DIR)/routed
SPARES_DIR = $(BUILD_DIR)/spares
$(ROUTED_DIR)/tmu.odb: $(BUILD_DIR)/route.odb $(PARASITICS_DIR)/route_slow.spef $(call layout_stamp,eco) \
    $(call stamp,extract_eco,flow/extract.tcl $(FLOW_SCRIPTS),$(PNR) --version)
	$(call eco_rounds,$(BUILD_DIR)/route.odb,$(PARASITICS_DIR)/route,$(BUILD_DIR)/eco_round,eco,$(ROUTED_DIR),$(if $(PIN_MOVE_FILE),ECO_PIN_FILE=$(abspath $(PIN_MOVE_FILE))))

ifeq ($(SPARE_ISLANDS),placement)
# Islands made in placement: the rounds' layout is the final one, the chain
# list of placement holds the spare flops, and the islands are checked on the
# placed design
$(LAYOUT_FINAL_DIR)/tmu.odb: $(ROUTED_DIR)/tmu.odb $(BUILD_DIR)/scan_chains_spares.txt
	@mkdir -p $(LAYOUT_FINAL_DIR)
	cp $(ROUTED_DIR)/tmu.odb $(ROUTED_DIR)/tmu.def $(ROUTED_DIR)/tmu.v $(LAYOUT_FINAL_DIR)/
$(BUILD_DIR)/scan_chains_spares.txt: $(BUILD_DIR)/place.odb
	cp $(BUILD_DIR)/scan_chains.txt $@
check_spares: $(BUILD_DIR)/place.odb flow/check_spares.tcl flow/islands.tcl
	$(call logged,check_spares,env SPARE_DATABASE=$(BUILD_DIR)/place.odb SPARE_REPORT=spares_place.rpt \
	    $(PNR) -exit flow/check_spares.tcl)
else
# Spare islands on the routed layout, their nets routed, then the same rounds
# with every cell and net that the islands left as they were held.
$(SPARES_DIR)/tmu.odb: $(ROUTED_DIR)/tmu.odb $(BUILD_DIR)/scan_chains.txt \
    $(call stamp,spares,flow/spares.tcl flow/island_choice.tcl flow/islands.tcl flow/eco_common.tcl $(FLOW_SCRIPTS) $(SDC_SOURCES),$(PNR) --version)
	$(call logged,spares,$(PNR) -exit flow/spares.tcl)
$(BUILD_DIR)/scan_chains_spares.txt: $(SPARES_DIR)/tmu.odb ;
$(SPARES_DIR)/tmu_slow.spef: $(SPARES_DIR)/tmu.odb $(call stamp,extract_spares,flow/extract.tcl $(FLOW_SCRIPTS),$(PNR) --version)
	$(call logged,extract_spares,env EXTRACT_DATABASE=$< EXTRACT_PREFIX=$(SPARES_DIR)/tmu $(PNR) -exit flow/extract.tcl)
$(LAYOUT_FINAL_DIR)/tmu.odb: $(SPARES_DIR)/tmu.odb $(SPARES_DIR)/tmu_slow.spef \
    $(call stamp,spare_rounds,flow/eco.tcl flow/extract.tcl $(FLOW_SCRIPTS) $(SDC_SOURCES),$(PNR) --version)
	$(call eco_rounds,$(SPARES_DIR)/tmu.odb,$(SPARES_DIR)/tmu,$(BUILD_DIR)/spare_round,spare_eco,$(LAYOUT_FINAL_DIR),)

# a spare of every kind within reach of every cell, on the islands' layout
check_spares: $(SPARES_DIR)/tmu.odb flow/check_spares.tcl flow/islands.tcl
	$(call logged,check_spares,$(PNR) -exit flow/check_spares.tcl)
endif

# and on the final one
route_check_spares: $(FINAL_DIR)/tmu.odb flow/check_spares.tcl flow/islands.tcl
	$(call logged,route_check_spares,env SPARE_DATABASE=$(FINAL_DIR)/tmu.odb SPARE_REPORT=spares_final.rpt \
	    $(PNR) -exit flow/check_spares.tcl)

# timing of the final layout in both modes
timing: $(FINAL_DIR)/tmu_slow.spef flow/timing.tcl
	$(call logged,timing_func,env TIMING_MODE=func $(PNR) -exit flow/timing.tcl)
	$(call logged,timing_shift,env TIMING_MODE=shift $(PNR) -exit flow/timing.tcl)

# final DEF streamed out with the cell and SRAM layouts merged in, and the pin
# shapes copied onto the drawing datatype
$(FINAL_DIR)/tmu.gds: $(FINAL_DIR)/tmu.odb $(call stamp,gds,flow/gds.py $(GDS_TECH),$(PYTHON_EXE) -c 'import klayout.db; print("klayout " + klayout.db.__version__)')
	$(call logged,gds,$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/tmu.def --tech $(GDS_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --output $@)

# the south bank row's cut, on the global routes and on the final routes, each
# against a limit where one is given
SOUTH_ROW_CUT_GLOBAL ?=
SOUTH_ROW_CUT_FINAL ?=
south_row_cut: $(BUILD_DIR)/global_route.odb $(FINAL_DIR)/tmu.odb flow/south_row_cut.tcl flow/south_row_cut.py
	$(call logged,south_row_cut,env CUT_DATABASE=$(BUILD_DIR)/global_route.odb $(if $(SOUTH_ROW_CUT_GLOBAL),CUT_LIMIT=$(SOUTH_ROW_CUT_GLOBAL)) \
	    $(PNR) -exit flow/south_row_cut.tcl)
	$(PYTHON) flow/south_row_cut.py $(FINAL_DIR)/tmu.def $(if $(SOUTH_ROW_CUT_FINAL),--limit $(SOUTH_ROW_CUT_FINAL))

include tools/mend_layout.mk
