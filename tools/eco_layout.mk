# the functional ECO: the patched RTL synthesized again by gatesyn, then
# made by laypnr on the routed base database. Like the base's stages, each
# depends on a stamp of its sources' content.

ECO_DIR = $(abspath $(ECO_BUILD))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/tmu.v
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_PARASITICS_DIR = $(ECO_DIR)/parasitics
ECO_CHAINS = $(ECO_DIR)/scan_chains.txt
ECO_LOG_DIR = $(ECO_DIR)/logs
# the hand-mapped change in flow/eco_direct.tcl, or flow/eco_patch.tcl, which
# copies the resynthesized cones
ECO_SCRIPT ?= flow/eco_direct.tcl
# the signature engine that both scripts source, the base functions that
# the direct one reads, and the clock tree's script, whose leaf limit and wire
# value it reads
ECO_SOURCES = flow/eco_common.tcl flow/eco_functions.tcl flow/hold_clock_wires.tcl flow/cts.tcl
ECO_ENV = env ECO_DIR=$(ECO_DIR) ECO_NETLIST=$(ECO_NETLIST) BASE_CHAINS=$(FINAL_CHAINS)

.PHONY: eco_synth eco_patch eco_direct eco_rounds eco_extract eco_gds eco_layout eco_checks eco_lec eco_scan_shift \
    eco_netlist_reset eco_clock_report eco_signoff eco_functions

eco_synth: $(ECO_NETLIST)
eco_patch: $(ECO_PATCH_DIR)/tmu.odb
eco_rounds: $(ECO_FINAL_DIR)/tmu.odb
eco_direct:
	$(MAKE) eco_patch ECO_SCRIPT=flow/eco_direct.tcl
eco_extract: $(ECO_PARASITICS_DIR)/tmu_slow.spef
eco_gds: $(ECO_FINAL_DIR)/tmu.gds

# synthesis of the patched RTL with the base's script and settings
$(ECO_NETLIST): LOG_DIR = $(ECO_LOG_DIR)
$(ECO_NETLIST): $(SRAM_LEF) $(call stamp,eco_synth,$(RTL) $(ECO_PATCH) tools/synth.tcl $(SYNTH_SDC) $(SDC_INCLUDE_DIR)/sdc.tcl,$(SYNTH) --version)
	$(MAKE) eco_rtl
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call logged,eco_synth,env RTL_FILES="$$(ls $(ECO_DIR)/rtl/*.v)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$@ \
	    $(SYNTH) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl)

# the change on the routed base: new logic, placement of the new cells, routing
$(ECO_PATCH_DIR)/tmu.odb: LOG_DIR = $(ECO_LOG_DIR)
$(ECO_PATCH_DIR)/tmu.odb: $(ECO_NETLIST) $(FINAL_DIR)/tmu.odb $(FINAL_DIR)/tmu_slow.spef $(FINAL_CHAINS) \
    $(BUILD_DIR)/reports/eco_reserve_leaves.txt \
    $(call stamp,eco_patch,$(ECO_SCRIPT) $(ECO_SOURCES) $(FLOW_SCRIPTS) $(SDC_SOURCES),$(PNR) --version)
	$(call logged,eco_patch,$(ECO_ENV) $(PNR) -exit $(ECO_SCRIPT))

# parasitics of the patched layout, in a session of their own
$(ECO_PATCH_DIR)/tmu_slow.spef: LOG_DIR = $(ECO_LOG_DIR)
$(ECO_PATCH_DIR)/tmu_slow.spef: $(ECO_PATCH_DIR)/tmu.odb $(call stamp,eco_patch_extract,flow/extract.tcl $(FLOW_SCRIPTS),$(PNR) --version)
	$(call logged,eco_patch_extract,env EXTRACT_DATABASE=$< EXTRACT_PREFIX=$(ECO_PATCH_DIR)/tmu $(PNR) -exit flow/extract.tcl)

# The base's timing ECO rounds on the patched layout, with the base cells and
# nets that the change left as they were held: the new nets are routed after
# the repair, round the crowded lower west channel, and only their
# extraction shows what they need (run r12). Every round keeps 18% of the
# slew and load limits in hand: the repair holds a net to the limit less the
# margin, and on nets over 0.02 pF the sign-off's extraction reads at most
# 1.215 times the flow's capacitance in 999 of 1,000 (make extraction_ratio,
# base and ECO revision of runs r12 and r13), and 1 - 1/1.215 is 17.7%.
$(ECO_FINAL_DIR)/tmu.odb: LOG_DIR = $(ECO_LOG_DIR)
$(ECO_FINAL_DIR)/tmu.odb: $(ECO_PATCH_DIR)/tmu.odb $(ECO_PATCH_DIR)/tmu_slow.spef \
    $(call stamp,eco_rounds,flow/eco.tcl flow/hold_clock_wires.tcl flow/extract.tcl $(FLOW_SCRIPTS) $(SDC_SOURCES),$(PNR) --version)
	$(call eco_rounds,$(ECO_PATCH_DIR)/tmu.odb,$(ECO_PATCH_DIR)/tmu,$(ECO_DIR)/round,eco_revision,$(ECO_FINAL_DIR),ECO_HOLD_LIST=$(ECO_PATCH_DIR)/held.txt ECO_HOLD_CLOCK_WIRES=1 ECO_REPORTS=$(ECO_DIR)/reports ECO_LIMIT_MARGIN=18)

# The base functions of the direct ECO, written into flow/eco_functions.tcl.
# The generator names the nets of the routed base that the file's header
# gives, so it runs on that base only.
eco_functions: LOG_DIR = $(ECO_LOG_DIR)
eco_functions:
	$(call logged,eco_functions,$(PNR) -exit flow/eco_function_cones.tcl)

# parasitics at both corners, in a session of their own
$(ECO_PARASITICS_DIR)/tmu_slow.spef: LOG_DIR = $(ECO_LOG_DIR)
$(ECO_PARASITICS_DIR)/tmu_slow.spef: $(ECO_FINAL_DIR)/tmu.odb $(call stamp,eco_extract,flow/extract.tcl $(FLOW_SCRIPTS),$(PNR) --version)
	$(call logged,eco_extract,env EXTRACT_DATABASE=$< EXTRACT_PREFIX=$(ECO_PARASITICS_DIR)/tmu $(PNR) -exit flow/extract.tcl)
	cp $(ECO_PARASITICS_DIR)/tmu_slow.spef $(ECO_PARASITICS_DIR)/tmu_fast.spef $(ECO_FINAL_DIR)/

$(ECO_FINAL_DIR)/tmu.gds: LOG_DIR = $(ECO_LOG_DIR)
$(ECO_FINAL_DIR)/tmu.gds: $(ECO_FINAL_DIR)/tmu.odb \
    $(call stamp,eco_gds,flow/gds.py $(GDS_TECH),$(PYTHON_EXE) -c 'import klayout.db; print("klayout " + klayout.db.__version__)')
	$(call logged,eco_gds,$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL_DIR)/tmu.def --tech $(GDS_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --gds $(CELL_GDS) $(SRAM_GDS) --output $@)

# the project's own checks on the ECO netlist: equivalence with the patched
# RTL, scan shift through every chain, reset, and the clock trees
# The checks' own stamps stay under the ECO's folder: a stamp of the patched
# RTL in the base's folder would make the next make redo the whole base.
ECO_SUBMAKE = $(MAKE) -o $(BUILD_DIR)/place.odb -o $(FINAL_DIR)/tmu.odb -o $(ECO_NETLIST) STAMP_DIR=$(ECO_DIR)/stamps LAYOUT_PATCH=
eco_lec: $(ECO_FINAL_DIR)/tmu.odb $(ECO_NETLIST)
	$(ECO_SUBMAKE) lec LEC_NAME=lec_eco LOG_DIR=$(ECO_LOG_DIR) RTL="$(wildcard $(ECO_DIR)/rtl/*.v)" \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) LEC_LAYOUT=$(ECO_FINAL_DIR)/tmu.v

eco_scan_shift: $(ECO_FINAL_DIR)/tmu.odb
	$(ECO_SUBMAKE) scan_shift LOG_DIR=$(ECO_LOG_DIR) GATESIM_DIR=$(ECO_DIR)/gatesim \
	    NETLIST_SIM=$(ECO_FINAL_DIR)/tmu.v CHAINS=$(ECO_CHAINS)

eco_netlist_reset: $(ECO_FINAL_DIR)/tmu.odb
	$(ECO_SUBMAKE) netlist_reset LOG_DIR=$(ECO_LOG_DIR) GATESIM_DIR=$(ECO_DIR)/gatesim NETLIST_SIM=$(ECO_FINAL_DIR)/tmu.v

eco_clock_report: LOG_DIR = $(ECO_LOG_DIR)
eco_clock_report: $(ECO_FINAL_DIR)/tmu.odb flow/clock_report.tcl
	$(call logged,eco_clock_report,env CLOCK_DATABASE=$< $(PNR) -exit flow/clock_report.tcl)

eco_checks:
	$(MAKE) -k eco_lec eco_scan_shift eco_netlist_reset eco_clock_report

# the ECO from the base's final database to its own checks
eco_layout: eco_gds eco_extract
	$(MAKE) eco_checks

eco_signoff: eco_layout
	$(SIGNOFF) run signoff/tmu_eco.toml --out $(BUILD)/signoff/eco
