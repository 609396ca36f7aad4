# clock tree, routing and GDS stages, each from the one before

export FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS := $(KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
FLOW_HOME ?= /opt/orfs/flow
export GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
PYTHON_EXE ?= /opt/eda/bin/python3

# The SRAM LEF has no antenna values, so nets into the macros would pass the
# antenna check unrepaired. Synthesis and the layout read a copy with the gate
# area that each input drives inside the macro, less an allowance for the
# macro's own wire to it (README.rst, antenna values).
SRAM_LEF_KIT := $(SRAM_LEF)
export SRAM_LEF := $(BUILD_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
$(SRAM_LEF): $(SRAM_LEF_KIT) $(call stamp,lef,tools/route.mk)
	@mkdir -p $(dir $@)
	awk '/^ *PIN / { pin = $$2 } { print } /DIRECTION INPUT ;/ { \
	    print "      ANTENNAGATEAREA " (pin ~ /^clk/ ? "0.09" : "0.3") " ;" }' $< > $@

# The kit's cell LEF gives the diode's pin a gate area equal to its diffusion
# area, so the antenna check and repair count each diode as a gate and pass
# nets that break the rule. The layout reads a copy without it.
CELL_LEF_KIT := $(CELL_LEF)
export CELL_LEF := $(BUILD_DIR)/lef/sky130_fd_sc_hd.lef
$(CELL_LEF): $(CELL_LEF_KIT) $(call stamp,lef,tools/route.mk)
	@mkdir -p $(dir $@)
	awk '/^MACRO / { macro = $$2 } !(macro == "sky130_fd_sc_hd__diode_2" && /ANTENNAGATEAREA/) { print }' $< > $@
$(NETLIST) $(BUILD_DIR)/floorplan.odb: $(SRAM_LEF) $(CELL_LEF)

FINAL_DIR = $(BUILD_DIR)/final

.PHONY: cts clock_report route_clock_report route_picture global_route route eco timing gds lec_final

cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
eco: $(FINAL_DIR)/tmu.odb
gds: $(FINAL_DIR)/tmu.gds

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(call layout_stamp,cts)
	$(call logged,cts,$(PNR) -exit flow/cts.tcl)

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
	$(MAKE) lec LEC_NAME=lec_final LEC_LAYOUT=$(FINAL_DIR)/tmu.v 'LEC_LAYOUT_CLAIM=mode: settled' 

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

# timing repair on the extracted wires, the changed nets routed again, and the
# final views
$(FINAL_DIR)/tmu.odb: $(BUILD_DIR)/route.odb $(PARASITICS_DIR)/route_slow.spef $(call layout_stamp,eco)
	$(call logged,eco,$(PNR) -exit flow/eco.tcl)

# timing of the final layout in both modes
timing: $(FINAL_DIR)/tmu_slow.spef flow/timing.tcl
	$(call logged,timing_func,env TIMING_MODE=func $(PNR) -exit flow/timing.tcl)
	$(call logged,timing_shift,env TIMING_MODE=shift $(PNR) -exit flow/timing.tcl)

# final DEF streamed out with the cell and SRAM layouts merged in, and the pin
# shapes copied onto the drawing datatype
$(FINAL_DIR)/tmu.gds: $(FINAL_DIR)/tmu.odb $(call stamp,gds,flow/gds.py $(GDS_TECH),$(PYTHON_EXE) -c 'import klayout.db; print("klayout " + klayout.db.__version__)')
	$(call logged,gds,$(PYTHON_EXE) flow/gds.py --def $(FINAL_DIR)/tmu.def --tech $(GDS_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --output $@)
