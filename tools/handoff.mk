# hand-off views of one revision, written by laypnr from its finished layout

HANDOFF_REVISION ?= base
HANDOFF_DIR = $(abspath $(BUILD)/handoff/$(HANDOFF_REVISION))

# layout and parasitics of each revision: tmu.odb, tmu.def, tmu.v and tmu.gds
# in HANDOFF_LAYOUT, tmu_slow.spef and tmu_fast.spef in HANDOFF_PARASITICS
HANDOFF_LAYOUT_base = $(BUILD_DIR)/final
HANDOFF_PARASITICS_base = $(BUILD_DIR)/final
HANDOFF_LAYOUT_eco = $(abspath $(BUILD)/eco/final)
HANDOFF_PARASITICS_eco = $(abspath $(BUILD)/eco/parasitics)
HANDOFF_LAYOUT_metal = $(abspath $(BUILD)/metal/final)
HANDOFF_PARASITICS_metal = $(abspath $(BUILD)/metal/final)
HANDOFF_LAYOUT_fast = $(abspath $(BUILD)/fast/final)
HANDOFF_PARASITICS_fast = $(abspath $(BUILD)/fast/final)
HANDOFF_LAYOUT ?= $(HANDOFF_LAYOUT_$(HANDOFF_REVISION))
HANDOFF_PARASITICS ?= $(HANDOFF_PARASITICS_$(HANDOFF_REVISION))
HANDOFF_INPUTS = $(addprefix $(HANDOFF_LAYOUT)/,tmu.odb tmu.def tmu.v tmu.gds) \
    $(addprefix $(HANDOFF_PARASITICS)/,tmu_slow.spef tmu_fast.spef)

export TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
HANDOFF_ENV = env HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff handoff_revision handoff_check

# every revision, the base first
handoff:
	$(MAKE) handoff_revision HANDOFF_REVISION=base
	$(MAKE) handoff_revision HANDOFF_REVISION=eco
	$(MAKE) handoff_revision HANDOFF_REVISION=metal
	$(MAKE) handoff_revision HANDOFF_REVISION=fast SDC_FUNC=$(abspath constraints/fast/func.sdc)

# The views are written anew on every call, and the layout is never made
# here, so that a hand-off cannot start a layout run.
handoff_revision: LOG_DIR = $(HANDOFF_DIR)/logs
handoff_revision: $(SRAM_LIB_FLOW)
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	    test -f $$file || { echo "handoff $(HANDOFF_REVISION): no $$file"; missing=1; }; done; \
	exit $$missing
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs
	cp $(HANDOFF_LAYOUT)/tmu.gds $(HANDOFF_LAYOUT)/tmu.v $(HANDOFF_DIR)/
	cp $(HANDOFF_PARASITICS)/tmu_slow.spef $(HANDOFF_DIR)/tmu_ss.spef
	cp $(HANDOFF_PARASITICS)/tmu_fast.spef $(HANDOFF_DIR)/tmu_ff.spef
	$(call logged,handoff_extract_tt,$(HANDOFF_ENV) HANDOFF_SPEF=$(HANDOFF_DIR)/tmu_tt.spef $(PNR) -exit flow/handoff_extract.tcl)
	$(call logged,handoff_abstract,$(HANDOFF_ENV) $(PNR) -exit flow/handoff_abstract.tcl)
	$(call logged,handoff_sdc_func,$(HANDOFF_ENV) HANDOFF_MODE=func $(PNR) -exit flow/handoff_sdc.tcl)
	$(call logged,handoff_sdc_shift,$(HANDOFF_ENV) HANDOFF_MODE=shift $(PNR) -exit flow/handoff_sdc.tcl)
	$(call logged,handoff_model_ss,$(HANDOFF_ENV) HANDOFF_CORNER=ss HANDOFF_CELL_LIB=$(SLOW_LIB) $(PNR) -exit flow/handoff_model.tcl)
	$(call logged,handoff_model_tt,$(HANDOFF_ENV) HANDOFF_CORNER=tt HANDOFF_CELL_LIB=$(TYPICAL_LIB) $(PNR) -exit flow/handoff_model.tcl)
	$(call logged,handoff_model_ff,$(HANDOFF_ENV) HANDOFF_CORNER=ff HANDOFF_CELL_LIB=$(FAST_LIB) $(PNR) -exit flow/handoff_model.tcl)
	$(MAKE) handoff_check HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT)

# each view read back alone, then the abstract's and the timing views' pins
# against the layout and each corner's delays against the slower corner
handoff_check: LOG_DIR = $(HANDOFF_DIR)/logs
handoff_check:
	$(call logged,handoff_read_func,$(HANDOFF_ENV) HANDOFF_SDC=$(HANDOFF_DIR)/tmu_func.sdc $(PNR) -exit flow/handoff_read_sdc.tcl)
	$(call logged,handoff_read_shift,$(HANDOFF_ENV) HANDOFF_SDC=$(HANDOFF_DIR)/tmu_shift.sdc $(PNR) -exit flow/handoff_read_sdc.tcl)
	$(call logged,handoff_read_ss,env HANDOFF_LIBERTY=$(HANDOFF_DIR)/tmu_ss.lib $(PNR) -exit flow/handoff_read_liberty.tcl)
	$(call logged,handoff_read_tt,env HANDOFF_LIBERTY=$(HANDOFF_DIR)/tmu_tt.lib $(PNR) -exit flow/handoff_read_liberty.tcl)
	$(call logged,handoff_read_ff,env HANDOFF_LIBERTY=$(HANDOFF_DIR)/tmu_ff.lib $(PNR) -exit flow/handoff_read_liberty.tcl)
	$(PYTHON) flow/check_handoff.py --def $(HANDOFF_LAYOUT)/tmu.def --lef $(HANDOFF_DIR)/tmu.lef \
	    --liberty $(HANDOFF_DIR)/tmu_ss.lib $(HANDOFF_DIR)/tmu_tt.lib $(HANDOFF_DIR)/tmu_ff.lib
	$(if $(filter fast,$(HANDOFF_REVISION)),$(PYTHON) flow/compare_abstracts.py \
	    --reference $(abspath $(BUILD)/handoff/base/tmu.lef) --lef $(HANDOFF_DIR)/tmu.lef)
