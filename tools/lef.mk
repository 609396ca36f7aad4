# The SRAM LEF has no antenna values, so nets into the macros would pass the
# antenna check unrepaired. Synthesis and the layout read a copy with the gate
# area that each input drives inside the macro, less an allowance for the
# macro's own wire to it (README.rst, antenna values).
SRAM_LEF_KIT := $(SRAM_LEF)
export SRAM_LEF := $(BUILD_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
$(SRAM_LEF): $(SRAM_LEF_KIT) $(call stamp,lef,tools/lef.mk)
	@mkdir -p $(dir $@)
	awk '/^ *PIN / { pin = $$2 } { print } /DIRECTION INPUT ;/ { \
	    print "      ANTENNAGATEAREA " (pin ~ /^clk/ ? "0.09" : "0.3") " ;" }' $< > $@

# The kit's cell LEF gives the diode's pin a gate area equal to its diffusion
# area, so the antenna check and repair count each diode as a gate and pass
# nets that break the rule. The layout reads a copy without it.
CELL_LEF_KIT := $(CELL_LEF)
export CELL_LEF := $(BUILD_DIR)/lef/sky130_fd_sc_hd.lef
$(CELL_LEF): $(CELL_LEF_KIT) $(call stamp,lef,tools/lef.mk)
	@mkdir -p $(dir $@)
	awk '/^MACRO / { macro = $$2 } !(macro == "sky130_fd_sc_hd__diode_2" && /ANTENNAGATEAREA/) { print }' $< > $@
$(NETLIST) $(BUILD_DIR)/floorplan.odb: $(SRAM_LEF) $(CELL_LEF)
