# the base's RTL change after its layout: the RTL as it stands synthesized by
# gatesyn, and the change made by laypnr on the routed layout of the RTL
# before it (LAYOUT_PATCH), with the base's timing rounds after it. Its result
# is the base's final layout.

ifneq ($(LAYOUT_PATCH),)
MEND_DIR = $(BUILD_DIR)/mend
MEND_SYNTH_DIR = $(MEND_DIR)/synth
MEND_NETLIST = $(MEND_SYNTH_DIR)/tmu.v
MEND_PATCH_DIR = $(MEND_DIR)/patch
FINAL_CHAINS = $(MEND_DIR)/scan_chains.txt
FINAL_LEC_SOURCES = LEC_RTL_FILES="$(RTL_FILES)" LEC_NETLIST=$(MEND_NETLIST) LEC_STAGES=$(MEND_SYNTH_DIR)/stages

.PHONY: mend_synth mend_patch

mend_synth: $(MEND_NETLIST)
mend_patch: $(MEND_PATCH_DIR)/tmu.odb

# synthesis of the RTL with the base's script and settings
$(MEND_NETLIST): $(SRAM_LEF) $(CELL_LEF) $(call stamp,mend_synth,$(RTL) tools/synth.tcl $(SYNTH_SDC) $(SDC_INCLUDE_DIR)/sdc.tcl,$(SYNTH) --version)
	@mkdir -p $(MEND_SYNTH_DIR)
	$(call logged,mend_synth,env RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(MEND_SYNTH_DIR) NETLIST=$@ \
	    $(SYNTH) --run-record $(MEND_SYNTH_DIR)/run.json tools/synth.tcl)

# the new logic from the netlist's cones, on new cells placed beside their
# loads, and routed, with the new registers on their neighbours' clock leaves,
# resets and scan chains; the spares stay for later changes in metal
$(MEND_PATCH_DIR)/tmu.odb: $(MEND_NETLIST) $(LAYOUT_FINAL_DIR)/tmu.odb $(BUILD_DIR)/scan_chains_spares.txt \
    $(call stamp,mend_patch,flow/eco_patch.tcl flow/eco_common.tcl $(FLOW_SCRIPTS) $(SDC_SOURCES),$(PNR) --version)
	$(call logged,mend_patch,env ECO_DIR=$(MEND_DIR) ECO_NETLIST=$(MEND_NETLIST) ECO_BASE_DIR=$(LAYOUT_FINAL_DIR) \
	    BASE_CHAINS=$(BUILD_DIR)/scan_chains_spares.txt ECO_SPARES=0 $(PNR) -exit flow/eco_patch.tcl)
$(FINAL_CHAINS): $(MEND_PATCH_DIR)/tmu.odb ;

$(MEND_PATCH_DIR)/tmu_slow.spef: $(MEND_PATCH_DIR)/tmu.odb $(call stamp,mend_patch_extract,flow/extract.tcl $(FLOW_SCRIPTS),$(PNR) --version)
	$(call logged,mend_patch_extract,env EXTRACT_DATABASE=$< EXTRACT_PREFIX=$(MEND_PATCH_DIR)/tmu $(PNR) -exit flow/extract.tcl)

# the base's timing rounds, with the cells and nets that the change left as
# they were held, and the margin on the slew and load limits of the ECO
# revision's rounds
$(FINAL_DIR)/tmu.odb: $(MEND_PATCH_DIR)/tmu.odb $(MEND_PATCH_DIR)/tmu_slow.spef \
    $(call stamp,mend_rounds,flow/eco.tcl flow/hold_clock_wires.tcl flow/extract.tcl $(FLOW_SCRIPTS) $(SDC_SOURCES),$(PNR) --version)
	$(call eco_rounds,$(MEND_PATCH_DIR)/tmu.odb,$(MEND_PATCH_DIR)/tmu,$(MEND_DIR)/round,mend,$(FINAL_DIR),ECO_HOLD_LIST=$(MEND_PATCH_DIR)/held.txt ECO_HOLD_CLOCK_WIRES=1 ECO_REPORTS=$(MEND_DIR)/reports ECO_LIMIT_MARGIN=18 ECO_SIZING_ROOM=1)
else
FINAL_CHAINS = $(BUILD_DIR)/scan_chains_spares.txt
FINAL_LEC_SOURCES =
endif
