ECO_BUILD := $(BUILD)/eco
ECO_CASES := tests/cases_eco
ECO_PATCH := $(abspath eco/tmu_window_select.patch)

.PHONY: eco_rtl eco_cases eco_cases-check eco_bench eco_coverage eco_mutants

# the frozen RTL with the patch applied, in a copy
eco_rtl:
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) -i $(ECO_PATCH)

# bench cases of the ECO revision
eco_cases:
	$(PYTHON) model/make_cases.py --revision eco --out $(ECO_CASES)

eco_cases-check:
	rm -rf $(BUILD)/cases_eco
	$(PYTHON) model/make_cases.py --revision eco --out $(BUILD)/cases_eco
	diff -r -q $(BUILD)/cases_eco $(ECO_CASES)

eco_bench: eco_rtl
	$(SIGNOFF) run signoff/tmu_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_bench

eco_coverage: eco_rtl
	$(SIGNOFF) run signoff/tmu_eco.toml --only coverage -j 4 --out $(BUILD)/signoff/eco_coverage

eco_mutants: eco_rtl
	$(SIGNOFF) run signoff/tmu_eco.toml --only mutants -j 4 --out $(BUILD)/signoff/eco_mutants

METAL_BUILD := $(BUILD)/metal
METAL_CASES := tests/cases_metal
METAL_PATCH := $(abspath eco/tmu_learn_arm.patch)

.PHONY: metal_rtl metal_cases metal_cases-check metal_bench metal_coverage metal_mutants

# the ECO revision's RTL with the learn-arm patch applied, in a copy
metal_rtl: eco_rtl
	rm -rf $(METAL_BUILD)/rtl
	mkdir -p $(METAL_BUILD)
	cp -r $(ECO_BUILD)/rtl $(METAL_BUILD)/rtl
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(METAL_BUILD) -i $(METAL_PATCH)

# bench cases of the metal revision
metal_cases:
	$(PYTHON) model/make_cases.py --revision metal --out $(METAL_CASES)

metal_cases-check:
	rm -rf $(BUILD)/cases_metal
	$(PYTHON) model/make_cases.py --revision metal --out $(BUILD)/cases_metal
	diff -r -q $(BUILD)/cases_metal $(METAL_CASES)

metal_bench: metal_rtl
	$(SIGNOFF) run signoff/tmu_metal.toml --only lock,design,bench --out $(BUILD)/signoff/metal_bench

metal_coverage: metal_rtl
	$(SIGNOFF) run signoff/tmu_metal.toml --only coverage -j 4 --out $(BUILD)/signoff/metal_coverage

metal_mutants: metal_rtl
	$(SIGNOFF) run signoff/tmu_metal.toml --only mutants -j 4 --out $(BUILD)/signoff/metal_mutants
include tools/eco_layout.mk
include tools/metal_layout.mk
