# the locked bench under a wrapper bench, on the grade's RTL, with Poppy

FAST_TREADY_DIR = $(abspath $(BUILD))/fast/tready_toggle
FAST_TREADY_RTL ?= $(abspath $(BUILD))/fast/rtl
FAST_TREADY_CASES ?= backpressure workload
FAST_TREADY_SEED ?= 1
FAST_TREADY_PERIOD_NS ?= 11.111
FAST_TREADY_THREADS ?= 4

.PHONY: fast_tready_toggle

# The bench is built as the sign-off builds it, through poppy verilate.
# poppy sim reads the escape "\r" in the bench's control file reader as a plain
# r, which cuts every command at its first r.
# Every case runs even where one fails, and the target then fails.
fast_tready_toggle: LOG_DIR = $(FAST_TREADY_DIR)
fast_tready_toggle: fast_rtl $(SRAM_MODEL)
	rm -rf $(FAST_TREADY_DIR)
	@mkdir -p $(FAST_TREADY_DIR)
	$(call logged,tready_toggle_build,cd $(FAST_TREADY_DIR) && echo 'rtl $(FAST_TREADY_RTL)' && $(POPPY) verilate \
	    --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	    -j $(FAST_TREADY_THREADS) --build-jobs $(FAST_TREADY_THREADS) +incdir+$(abspath tb) $(addprefix -v ,$(CELL_MODELS)) \
	    $$(ls $(FAST_TREADY_RTL)/*.v) $(abspath $(SRAM_MODEL)) $(abspath tb/tmu_tb.sv) $(abspath tb/tready_toggle_tb.sv) \
	    --top-module tready_toggle_tb -o tready_toggle)
	@status=0; for case in $(FAST_TREADY_CASES); do \
	    log=$(FAST_TREADY_DIR)/tready_toggle_$$case.log; \
	    ( cd $(FAST_TREADY_DIR) && obj_dir/tready_toggle +case=$$case +cases=$(abspath tests/cases_metal) \
	        +seed=$(FAST_TREADY_SEED) +period_ns=$(FAST_TREADY_PERIOD_NS) ) > $$log 2>&1 || status=1; \
	    grep -E '^bench: (error|[0-9]+ records received)|^FIGURE cycles|^tready toggled|^(BENCH|TREADY TOGGLE) ' $$log | sed "s/^/$$case: /" | tail -12; \
	    grep -q '^BENCH PASS' $$log || { echo "$$case: no BENCH PASS, log $$log"; status=1; }; \
	    grep -q '^TREADY TOGGLE PASS' $$log || { echo "$$case: no TREADY TOGGLE PASS, log $$log"; status=1; }; \
	done; exit $$status

# The added cases on the project's bench at every level, built as the sign-off
# builds it, through poppy verilate. The sign-off's bench takes twelve runs at
# most, which the cases of every level already fill.
EXTRA_CASES_DIR = $(abspath $(BUILD))/extra_cases
EXTRA_CASES_THREADS ?= 4

.PHONY: extra_cases extra_cases_level

extra_cases: fast_rtl $(SRAM_MODEL)
	@status=0; \
	$(MAKE) --no-print-directory extra_cases_level LEVEL=base LEVEL_RTL=$(abspath rtl) LEVEL_CASES=$(abspath tests/cases) LEVEL_PERIOD_NS=13.333 || status=1; \
	$(MAKE) --no-print-directory extra_cases_level LEVEL=eco LEVEL_RTL=$(abspath $(ECO_BUILD))/rtl LEVEL_CASES=$(abspath tests/cases_eco) LEVEL_PERIOD_NS=13.333 || status=1; \
	$(MAKE) --no-print-directory extra_cases_level LEVEL=metal LEVEL_RTL=$(abspath $(METAL_BUILD))/rtl LEVEL_CASES=$(abspath tests/cases_metal) LEVEL_PERIOD_NS=13.333 || status=1; \
	$(MAKE) --no-print-directory extra_cases_level LEVEL=fast LEVEL_RTL=$(abspath $(FAST_BUILD))/rtl LEVEL_CASES=$(abspath tests/cases_metal) LEVEL_PERIOD_NS=11.111 || status=1; \
	exit $$status

# one level: LEVEL, LEVEL_RTL, LEVEL_CASES and LEVEL_PERIOD_NS; each run of
# EXTRA_RUNS gives its plusargs joined by commas
extra_cases_level: LOG_DIR = $(EXTRA_CASES_DIR)/$(LEVEL)
extra_cases_level: $(SRAM_MODEL)
	rm -rf $(EXTRA_CASES_DIR)/$(LEVEL)
	@mkdir -p $(EXTRA_CASES_DIR)/$(LEVEL)
	$(call logged,bench_build,cd $(EXTRA_CASES_DIR)/$(LEVEL) && echo 'rtl $(LEVEL_RTL)' && $(POPPY) verilate \
	    --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	    -j $(EXTRA_CASES_THREADS) --build-jobs $(EXTRA_CASES_THREADS) +incdir+$(abspath tb) $(addprefix -v ,$(CELL_MODELS)) \
	    $$(ls $(LEVEL_RTL)/*.v) $(abspath $(SRAM_MODEL)) $(abspath tb/tmu_tb.sv) --top-module tmu_tb -o tmu_tb)
	@status=0; for run in $(EXTRA_RUNS); do \
	    args="+$${run//,/ +}"; log=$(EXTRA_CASES_DIR)/$(LEVEL)/$${run//[,=]/_}.log; \
	    passed=1; ( cd $(CURDIR) && $(EXTRA_CASES_DIR)/$(LEVEL)/obj_dir/tmu_tb $$args +cases=$(LEVEL_CASES) +period_ns=$(LEVEL_PERIOD_NS) ) > $$log 2>&1 || passed=0; \
	    if [ $$passed = 1 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "$(LEVEL) $$args: BENCH PASS"; \
	    else \
	        echo "$(LEVEL) $$args: no BENCH PASS, log $$log"; grep -m 3 -E 'error|BENCH FAIL' $$log | sed 's/^/    /'; status=1; \
	    fi; \
	done; exit $$status

# The close order bench at every level, built as the sign-off builds its bench,
# through poppy verilate. Every level runs even where one fails, and the
# target then fails. A level passes only with exit 0, a BENCH PASS line and no
# BENCH FAIL, within CLOSE_ORDER_SECONDS of wall time.
CLOSE_ORDER_DIR = $(abspath $(BUILD))/close_order
CLOSE_ORDER_THREADS ?= 4
CLOSE_ORDER_SECONDS ?= 120

.PHONY: close_order close_order_level

close_order: fast_rtl $(SRAM_MODEL)
	@status=0; \
	$(MAKE) --no-print-directory close_order_level LEVEL=base LEVEL_RTL=$(abspath rtl) LEVEL_PERIOD_NS=13.333 || status=1; \
	$(MAKE) --no-print-directory close_order_level LEVEL=eco LEVEL_RTL=$(abspath $(ECO_BUILD))/rtl LEVEL_PERIOD_NS=13.333 || status=1; \
	$(MAKE) --no-print-directory close_order_level LEVEL=metal LEVEL_RTL=$(abspath $(METAL_BUILD))/rtl LEVEL_PERIOD_NS=13.333 || status=1; \
	$(MAKE) --no-print-directory close_order_level LEVEL=fast LEVEL_RTL=$(abspath $(FAST_BUILD))/rtl LEVEL_PERIOD_NS=11.111 || status=1; \
	exit $$status

# one level: LEVEL, LEVEL_RTL and LEVEL_PERIOD_NS
close_order_level: LOG_DIR = $(CLOSE_ORDER_DIR)/$(LEVEL)
close_order_level: $(SRAM_MODEL)
	rm -rf $(CLOSE_ORDER_DIR)/$(LEVEL)
	@mkdir -p $(CLOSE_ORDER_DIR)/$(LEVEL)
	$(call logged,close_order_build,cd $(CLOSE_ORDER_DIR)/$(LEVEL) && echo 'rtl $(LEVEL_RTL)' && $(POPPY) verilate \
	    --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	    -j $(CLOSE_ORDER_THREADS) --build-jobs $(CLOSE_ORDER_THREADS) $(addprefix -v ,$(CELL_MODELS)) \
	    $$(ls $(LEVEL_RTL)/*.v) $(abspath $(SRAM_MODEL)) $(abspath tb/close_order_tb.sv) --top-module close_order_tb -o close_order)
	@log=$(CLOSE_ORDER_DIR)/$(LEVEL)/close_order.log; start=$$(date +%s); passed=1; \
	( cd $(CLOSE_ORDER_DIR)/$(LEVEL) && timeout $(CLOSE_ORDER_SECONDS) obj_dir/close_order +period_ns=$(LEVEL_PERIOD_NS) ) > $$log 2>&1 || passed=0; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^bench: |^(flush|idle) sweep:' $$log | head -20 | sed 's/^/    /'; \
	if [ $$passed = 1 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$(LEVEL) close_order at $(LEVEL_PERIOD_NS) ns: BENCH PASS in $$seconds s, log $$log"; \
	else \
	    echo "$(LEVEL) close_order at $(LEVEL_PERIOD_NS) ns: no BENCH PASS after $$seconds s, log $$log"; exit 1; \
	fi

# The bench of a close, an SOF and a second close within one drain, at every
# level side by side, built as the sign-off builds its bench, through poppy
# verilate. A level passes only with exit 0, a BENCH PASS line and no BENCH
# FAIL, within CLOSE_SOF_CLOSE_SECONDS of wall time; the target fails when any
# level fails.
CLOSE_SOF_CLOSE_DIR = $(abspath $(BUILD))/close_sof_close
CLOSE_SOF_CLOSE_THREADS ?= 2
CLOSE_SOF_CLOSE_SECONDS ?= 150
CLOSE_SOF_CLOSE_LEVELS = base eco metal fast

.PHONY: close_sof_close $(addprefix close_sof_close_,$(CLOSE_SOF_CLOSE_LEVELS))

close_sof_close: fast_rtl $(SRAM_MODEL)
	@$(MAKE) --no-print-directory -k -j 4 $(addprefix close_sof_close_,$(CLOSE_SOF_CLOSE_LEVELS))

close_sof_close_base: LEVEL_RTL = $(abspath rtl)
close_sof_close_eco: LEVEL_RTL = $(abspath $(ECO_BUILD))/rtl
close_sof_close_metal: LEVEL_RTL = $(abspath $(METAL_BUILD))/rtl
close_sof_close_fast: LEVEL_RTL = $(abspath $(FAST_BUILD))/rtl
close_sof_close_fast: LEVEL_PERIOD_NS = 11.111
LEVEL_PERIOD_NS ?= 13.333

$(addprefix close_sof_close_,$(CLOSE_SOF_CLOSE_LEVELS)): close_sof_close_%: $(SRAM_MODEL)
	@rm -rf $(CLOSE_SOF_CLOSE_DIR)/$* && mkdir -p $(CLOSE_SOF_CLOSE_DIR)/$*
	@cd $(CLOSE_SOF_CLOSE_DIR)/$* && echo 'rtl $(LEVEL_RTL)' > build.log && $(POPPY) verilate \
	    --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	    -j $(CLOSE_SOF_CLOSE_THREADS) --build-jobs $(CLOSE_SOF_CLOSE_THREADS) $(addprefix -v ,$(CELL_MODELS)) \
	    $$(ls $(LEVEL_RTL)/*.v) $(abspath $(SRAM_MODEL)) $(abspath tb/close_sof_close_tb.sv) \
	    --top-module close_sof_close_tb -o close_sof_close >> build.log 2>&1 \
	    || { tail -20 build.log; echo "$* close_sof_close: build FAILED, log $(CLOSE_SOF_CLOSE_DIR)/$*/build.log"; exit 1; }
	@log=$(CLOSE_SOF_CLOSE_DIR)/$*/close_sof_close.log; start=$$(date +%s); passed=1; \
	( cd $(CLOSE_SOF_CLOSE_DIR)/$* && timeout $(CLOSE_SOF_CLOSE_SECONDS) obj_dir/close_sof_close +period_ns=$(LEVEL_PERIOD_NS) ) > $$log 2>&1 || passed=0; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(flush|idle) (then|sweep)|^bench: ' $$log | head -12 | sed 's/^/    $* /'; \
	if [ $$passed = 1 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$* close_sof_close at $(LEVEL_PERIOD_NS) ns: BENCH PASS in $$seconds s, log $$log"; \
	else \
	    echo "$* close_sof_close at $(LEVEL_PERIOD_NS) ns: no BENCH PASS after $$seconds s, log $$log"; exit 1; \
	fi

# The bench of two SOFs within one drain (windows, learn post-processing or an
# energy load) at every level side by side, built as the sign-off builds its
# bench, through poppy verilate, on one build thread each. A level passes only
# with exit 0, a BENCH PASS line and no BENCH FAIL, within
# TWO_SOF_DRAIN_SECONDS of wall time; the target fails when any level fails.
TWO_SOF_DRAIN_DIR = $(abspath $(BUILD))/two_sof_drain
TWO_SOF_DRAIN_THREADS ?= 1
TWO_SOF_DRAIN_SECONDS ?= 150
TWO_SOF_DRAIN_LEVELS = base eco metal fast

.PHONY: two_sof_drain $(addprefix two_sof_drain_,$(TWO_SOF_DRAIN_LEVELS))

two_sof_drain: fast_rtl $(SRAM_MODEL)
	@$(MAKE) --no-print-directory -k -j 4 $(addprefix two_sof_drain_,$(TWO_SOF_DRAIN_LEVELS))

two_sof_drain_base: LEVEL_RTL = $(abspath rtl)
two_sof_drain_eco: LEVEL_RTL = $(abspath $(ECO_BUILD))/rtl
two_sof_drain_metal: LEVEL_RTL = $(abspath $(METAL_BUILD))/rtl
two_sof_drain_fast: LEVEL_RTL = $(abspath $(FAST_BUILD))/rtl
two_sof_drain_fast: LEVEL_PERIOD_NS = 11.111

$(addprefix two_sof_drain_,$(TWO_SOF_DRAIN_LEVELS)): two_sof_drain_%: $(SRAM_MODEL)
	@rm -rf $(TWO_SOF_DRAIN_DIR)/$* && mkdir -p $(TWO_SOF_DRAIN_DIR)/$*
	@cd $(TWO_SOF_DRAIN_DIR)/$* && echo 'rtl $(LEVEL_RTL)' > build.log && $(POPPY) verilate \
	    --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	    -j $(TWO_SOF_DRAIN_THREADS) --build-jobs $(TWO_SOF_DRAIN_THREADS) $(addprefix -v ,$(CELL_MODELS)) \
	    $$(ls $(LEVEL_RTL)/*.v) $(abspath $(SRAM_MODEL)) $(abspath tb/two_sof_drain_tb.sv) \
	    --top-module two_sof_drain_tb -o two_sof_drain >> build.log 2>&1 \
	    || { tail -20 build.log; echo "$* two_sof_drain: build FAILED, log $(TWO_SOF_DRAIN_DIR)/$*/build.log"; exit 1; }
	@log=$(TWO_SOF_DRAIN_DIR)/$*/two_sof_drain.log; start=$$(date +%s); passed=1; \
	( cd $(TWO_SOF_DRAIN_DIR)/$* && timeout $(TWO_SOF_DRAIN_SECONDS) obj_dir/two_sof_drain +period_ns=$(LEVEL_PERIOD_NS) ) > $$log 2>&1 || passed=0; \
	seconds=$$(( $$(date +%s) - start )); \
	{ grep -E '^bench: ' $$log | head -8; grep -E '^(windows|learn|energy load) drain:|^modes of' $$log; } | sed 's/^/    $* /'; \
	if [ $$passed = 1 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$* two_sof_drain at $(LEVEL_PERIOD_NS) ns: BENCH PASS in $$seconds s, log $$log"; \
	else \
	    echo "$* two_sof_drain at $(LEVEL_PERIOD_NS) ns: no BENCH PASS after $$seconds s, log $$log"; exit 1; \
	fi

# The bench of short frames whose SOFs meet within one drain (a one-beat frame,
# runs of short frames, flushes, idle and learn among them) at every level side
# by side, built as the sign-off builds its bench, through poppy verilate, on
# one build thread each. The base revision leaves the window at p = 1022
# undefined at OVERLAP 0, which the bench is told. A level passes only with
# exit 0, a BENCH PASS line and no BENCH FAIL, within SHORT_FRAMES_SECONDS of
# wall time; the target fails when any level fails.
SHORT_FRAMES_DIR = $(abspath $(BUILD))/short_frames
SHORT_FRAMES_THREADS ?= 1
SHORT_FRAMES_SECONDS ?= 150
SHORT_FRAMES_LEVELS = base eco metal fast

.PHONY: short_frames $(addprefix short_frames_,$(SHORT_FRAMES_LEVELS))

short_frames: fast_rtl $(SRAM_MODEL)
	@$(MAKE) --no-print-directory -k -j 4 $(addprefix short_frames_,$(SHORT_FRAMES_LEVELS))

short_frames_base: LEVEL_RTL = $(abspath rtl)
short_frames_base: LEVEL_REVISION = base
short_frames_eco: LEVEL_RTL = $(abspath $(ECO_BUILD))/rtl
short_frames_metal: LEVEL_RTL = $(abspath $(METAL_BUILD))/rtl
short_frames_fast: LEVEL_RTL = $(abspath $(FAST_BUILD))/rtl
short_frames_fast: LEVEL_PERIOD_NS = 11.111
LEVEL_REVISION ?= eco

$(addprefix short_frames_,$(SHORT_FRAMES_LEVELS)): short_frames_%: $(SRAM_MODEL)
	@rm -rf $(SHORT_FRAMES_DIR)/$* && mkdir -p $(SHORT_FRAMES_DIR)/$*
	@cd $(SHORT_FRAMES_DIR)/$* && echo 'rtl $(LEVEL_RTL)' > build.log && $(POPPY) verilate \
	    --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	    -j $(SHORT_FRAMES_THREADS) --build-jobs $(SHORT_FRAMES_THREADS) $(addprefix -v ,$(CELL_MODELS)) \
	    $$(ls $(LEVEL_RTL)/*.v) $(abspath $(SRAM_MODEL)) $(abspath tb/short_frames_tb.sv) \
	    --top-module short_frames_tb -o short_frames >> build.log 2>&1 \
	    || { tail -20 build.log; echo "$* short_frames: build FAILED, log $(SHORT_FRAMES_DIR)/$*/build.log"; exit 1; }
	@log=$(SHORT_FRAMES_DIR)/$*/short_frames.log; start=$$(date +%s); passed=1; \
	( cd $(SHORT_FRAMES_DIR)/$* && timeout $(SHORT_FRAMES_SECONDS) obj_dir/short_frames +period_ns=$(LEVEL_PERIOD_NS) \
	    +revision=$(LEVEL_REVISION) ) > $$log 2>&1 || passed=0; \
	seconds=$$(( $$(date +%s) - start )); \
	{ grep -E '^bench: ' $$log | head -8; grep -E '^(one-beat|short frames|two short|three and more|closes and modes) ' $$log; } \
	    | sed 's/^/    $* /'; \
	if [ $$passed = 1 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$* short_frames at $(LEVEL_PERIOD_NS) ns: BENCH PASS in $$seconds s, log $$log"; \
	else \
	    echo "$* short_frames at $(LEVEL_PERIOD_NS) ns: no BENCH PASS after $$seconds s, log $$log"; exit 1; \
	fi
