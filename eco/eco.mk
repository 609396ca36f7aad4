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
include tools/eco_layout.mk
