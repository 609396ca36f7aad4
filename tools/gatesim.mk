# gate-level simulations of the layout netlist with Poppy

POPPY ?= poppy
PYTHON ?= python3
NETLIST_SIM ?= $(BUILD_DIR)/final/tmu.v
CHAINS ?= $(FINAL_CHAINS)
GATESIM_DIR = $(BUILD_DIR)/gatesim
GATESIM_THREADS ?= 4

# cell models in their functional form. Every flop takes one unit of delay
# from clock to output while the clock tree has none, so that no flop sees
# the new value of the flop before it.
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL_KIT := $(KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SRAM_MODEL = $(GATESIM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v
GATESIM_FLAGS = -DFUNCTIONAL '-DUNIT_DELAY=\#1' -nospecify --timescale 1ns/1ps \
    --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) --seed 1

.PHONY: scan_shift netlist_reset

# The kit's SRAM model prints every access. The simulations read a copy with
# that turned off, because shifting scan data through the macro input
# registers makes thousands of random accesses.
$(SRAM_MODEL): $(SRAM_MODEL_KIT)
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@ || { rm -f $@; echo "$<: no VERBOSE parameter to turn off"; exit 1; }

# every chain of the list shifted through in test mode
scan_shift: $(SRAM_MODEL)
	@test -f $(NETLIST_SIM) || { echo "scan_shift: no netlist $(NETLIST_SIM)"; exit 1; }
	@test -f $(CHAINS) || { echo "scan_shift: no chain list $(CHAINS)"; exit 1; }
	@mkdir -p $(GATESIM_DIR)/scan_shift
	$(PYTHON) tb/scan_chains.py $(CHAINS) --out $(GATESIM_DIR)/scan_shift/scan_chains.svh
	$(call logged,scan_shift,cd $(GATESIM_DIR)/scan_shift && echo 'netlist $(abspath $(NETLIST_SIM))' && $(POPPY) sim $(GATESIM_FLAGS) +incdir+. \
	    $(CELL_MODELS) $(SRAM_MODEL) $(abspath $(NETLIST_SIM)) $(abspath tb/scan_shift_tb.sv) --top scan_shift_tb)
	@grep -q '^SCAN SHIFT PASS' $(LOG_DIR)/scan_shift.log || { echo "scan_shift: no pass line in $(LOG_DIR)/scan_shift.log"; exit 1; }

# both resets at their minimum length on idle inputs, then no unknown control
# output. The pixel period is the revision's, and NETLIST_RESET_STOPPED_CLOCKS=1
# asserts the resets first with both clocks stopped.
NETLIST_RESET_PIX_PERIOD_NS ?= 13.333
NETLIST_RESET_STOPPED_CLOCKS ?= 0

netlist_reset: $(SRAM_MODEL)
	@test -f $(NETLIST_SIM) || { echo "netlist_reset: no netlist $(NETLIST_SIM)"; exit 1; }
	@mkdir -p $(GATESIM_DIR)/netlist_reset
	$(call logged,netlist_reset,cd $(GATESIM_DIR)/netlist_reset && echo 'netlist $(abspath $(NETLIST_SIM))' && $(POPPY) sim $(GATESIM_FLAGS) \
	    -GPIX_PERIOD_NS=$(NETLIST_RESET_PIX_PERIOD_NS) -GSTOPPED_CLOCKS=$(NETLIST_RESET_STOPPED_CLOCKS) \
	    $(CELL_MODELS) $(SRAM_MODEL) $(abspath $(NETLIST_SIM)) $(abspath tb/netlist_reset_tb.sv) --top netlist_reset_tb)
	@grep -E '^(outputs checked|stopped clocks)' $(LOG_DIR)/netlist_reset.log || true
	@grep -q '^NETLIST RESET PASS' $(LOG_DIR)/netlist_reset.log || { echo "netlist_reset: no pass line in $(LOG_DIR)/netlist_reset.log"; exit 1; }
