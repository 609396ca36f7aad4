# the metal-only ECO: the learn arm change made by laypnr from the spares of
# the ECO revision's routed database, with no cell added, moved or resized

METAL_DIR = $(abspath $(METAL_BUILD))
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_NETLIST = $(METAL_SYNTH_DIR)/tmu.v
METAL_FINAL_DIR = $(METAL_DIR)/final
METAL_LOG_DIR = $(METAL_DIR)/logs
METAL_BASE ?= $(ECO_FINAL_DIR)/tmu.odb
METAL_BASE_DEF ?= $(basename $(METAL_BASE)).def
# layers that the change must leave as they were
METAL_FROZEN_LAYERS = met4 via3 met5 via4
METAL_ENV = env METAL_DIR=$(METAL_DIR) METAL_BASE=$(METAL_BASE)

.PHONY: metal_synth metal_patch metal_extract metal_gds metal_layout metal_checks metal_lec metal_scan_shift \
    metal_netlist_reset metal_clock_report metal_timing

metal_synth: $(METAL_NETLIST)
metal_patch: $(METAL_FINAL_DIR)/tmu.odb
metal_extract: $(METAL_FINAL_DIR)/tmu_slow.spef
metal_gds: $(METAL_FINAL_DIR)/tmu.gds

# synthesis of the metal RTL with the base's script and settings
$(METAL_NETLIST): LOG_DIR = $(METAL_LOG_DIR)
$(METAL_NETLIST): $(SRAM_LEF) $(call stamp,metal_synth,$(RTL) $(ECO_PATCH) $(METAL_PATCH) tools/synth.tcl $(SYNTH_SDC) $(SDC_INCLUDE_DIR)/sdc.tcl,$(SYNTH) --version)
	$(MAKE) metal_rtl
	@mkdir -p $(METAL_SYNTH_DIR)
	$(call logged,metal_synth,env RTL_FILES="$$(ls $(METAL_DIR)/rtl/*.v)" SYNTH_DIR=$(METAL_SYNTH_DIR) NETLIST=$@ \
	    $(SYNTH) --run-record $(METAL_SYNTH_DIR)/run.json tools/synth.tcl)

# The change in five sessions: the spares rewired on the database, the
# changed nets split at the frozen layers into the parts to route again, the
# parts routed in a session of their own from the DEF, their wires spliced
# into the patched DEF, and the result read back and checked. The last line
# compares every net's wires layer by layer with the base.
$(METAL_FINAL_DIR)/tmu.odb: LOG_DIR = $(METAL_LOG_DIR)
$(METAL_FINAL_DIR)/tmu.odb: $(METAL_BASE) $(CELL_LEF) $(SRAM_LEF) $(call stamp,metal_patch,flow/metal_eco.tcl flow/metal_def.py flow/eco_common.tcl $(FLOW_SCRIPTS) $(SDC_SOURCES),$(PNR) --version)
	$(call logged,metal_patch,$(METAL_ENV) METAL_STEP=patch $(PNR) -exit flow/metal_eco.tcl)
	$(call logged,metal_parts,$(PYTHON) flow/metal_def.py parts --def $(METAL_DIR)/patch/tmu.def --lef $(TECH_LEF) \
	    --changed $(METAL_DIR)/patch/changed_nets.txt --frozen $(METAL_FROZEN_LAYERS) \
	    --output $(METAL_DIR)/patch/tmu_parts.def --plan $(METAL_DIR)/patch/parts.txt)
	$(call logged,metal_route,$(METAL_ENV) METAL_STEP=route $(PNR) -exit flow/metal_eco.tcl)
	$(call logged,metal_splice,$(PYTHON) flow/metal_def.py splice --into $(METAL_DIR)/patch/tmu_parts.def \
	    --routed $(METAL_DIR)/route/tmu.def --parts $(METAL_DIR)/patch/parts.txt --lef $(TECH_LEF) \
	    --output $(METAL_DIR)/route/spliced.def)
	$(call logged,metal_final,$(METAL_ENV) METAL_STEP=final $(PNR) -exit flow/metal_eco.tcl)
	$(call logged,metal_layers,$(PYTHON) flow/metal_def.py compare --before $(METAL_BASE_DEF) --after $(METAL_FINAL_DIR)/tmu.def \
	    --lef $(TECH_LEF) --nets-changed $(METAL_DIR)/route/routed_nets.txt --frozen $(METAL_FROZEN_LAYERS) \
	    --report $(METAL_DIR)/reports/metal_layers.rpt)

# parasitics at both corners, in a session of their own
$(METAL_FINAL_DIR)/tmu_slow.spef: LOG_DIR = $(METAL_LOG_DIR)
$(METAL_FINAL_DIR)/tmu_slow.spef: $(METAL_FINAL_DIR)/tmu.odb $(call stamp,metal_extract,flow/extract.tcl $(FLOW_SCRIPTS),$(PNR) --version)
	$(call logged,metal_extract,env EXTRACT_DATABASE=$< EXTRACT_PREFIX=$(METAL_FINAL_DIR)/tmu $(PNR) -exit flow/extract.tcl)

metal_timing: LOG_DIR = $(METAL_LOG_DIR)
metal_timing: $(METAL_FINAL_DIR)/tmu_slow.spef flow/timing.tcl
	$(call logged,metal_timing_func,env TIMING_MODE=func TIMING_DATABASE=$(METAL_FINAL_DIR)/tmu.odb $(PNR) -exit flow/timing.tcl)
	$(call logged,metal_timing_shift,env TIMING_MODE=shift TIMING_DATABASE=$(METAL_FINAL_DIR)/tmu.odb $(PNR) -exit flow/timing.tcl)

$(METAL_FINAL_DIR)/tmu.gds: LOG_DIR = $(METAL_LOG_DIR)
$(METAL_FINAL_DIR)/tmu.gds: $(METAL_FINAL_DIR)/tmu.odb \
    $(call stamp,metal_gds,flow/gds.py $(GDS_TECH),$(PYTHON_EXE) -c 'import klayout.db; print("klayout " + klayout.db.__version__)')
	$(call logged,metal_gds,$(PYTHON_EXE) flow/gds.py --def $(METAL_FINAL_DIR)/tmu.def --tech $(GDS_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --output $@)

# the project's own checks on the metal netlist, as for the ECO revision
METAL_SUBMAKE = $(MAKE) -o $(BUILD_DIR)/place.odb -o $(FINAL_DIR)/tmu.odb -o $(ECO_FINAL_DIR)/tmu.odb -o $(METAL_NETLIST) \
    STAMP_DIR=$(METAL_DIR)/stamps LAYOUT_PATCH=
# The spare flop that holds the new register keeps its own name in the
# layout, and eqcheck pairs free registers by name: a copy of the netlist for
# the proof gives it the synthesized register's instance name. Without it
# the proof ended INCONCLUSIVE on 92 points behind that register (run r14).
METAL_LEC_NETLIST = $(METAL_FINAL_DIR)/tmu_lec.v
metal_lec: $(METAL_FINAL_DIR)/tmu.odb $(METAL_NETLIST)
	$(PYTHON) flow/rename_register.py --netlist $(METAL_FINAL_DIR)/tmu.v --synth $(METAL_NETLIST) \
	    --report $(METAL_DIR)/reports/metal_spares.rpt --gate learn_arm_wait --register u_learn.arm_wait_q \
	    --out $(METAL_LEC_NETLIST)
	$(METAL_SUBMAKE) lec LEC_NAME=lec_metal LOG_DIR=$(METAL_LOG_DIR) RTL="$(wildcard $(METAL_DIR)/rtl/*.v)" \
	    SYNTH_DIR=$(METAL_SYNTH_DIR) LEC_LAYOUT=$(METAL_LEC_NETLIST)

metal_scan_shift: $(METAL_FINAL_DIR)/tmu.odb
	$(METAL_SUBMAKE) scan_shift LOG_DIR=$(METAL_LOG_DIR) GATESIM_DIR=$(METAL_DIR)/gatesim \
	    NETLIST_SIM=$(METAL_FINAL_DIR)/tmu.v CHAINS=$(ECO_CHAINS)

metal_netlist_reset: $(METAL_FINAL_DIR)/tmu.odb
	$(METAL_SUBMAKE) netlist_reset LOG_DIR=$(METAL_LOG_DIR) GATESIM_DIR=$(METAL_DIR)/gatesim NETLIST_SIM=$(METAL_FINAL_DIR)/tmu.v

metal_clock_report: LOG_DIR = $(METAL_LOG_DIR)
metal_clock_report: $(METAL_FINAL_DIR)/tmu.odb flow/clock_report.tcl
	$(call logged,metal_clock_report,env CLOCK_DATABASE=$< $(PNR) -exit flow/clock_report.tcl)

metal_checks:
	$(MAKE) -k metal_lec metal_scan_shift metal_netlist_reset metal_clock_report

metal_layout: metal_gds metal_extract
	$(MAKE) -k metal_timing metal_checks
