# ============================================================================
# eco1.mk
# Functional ECO 1: patched copy and its checks
# ============================================================================

# The frozen design stays as released. ECO 1's RTL, model and bench
# changes are patches in eco/, applied to a copy in build/eco1.
ECO1_DIR     := build/eco1
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch
ECO1_SIGNOFF := signoff run signoff/gfr_chip_eco1.toml

STAMP_INPUTS_eco1_copy := $(ECO1_PATCHES) scripts/eco_design.py design.json \
                          $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*))

$(ECO1_DIR)/design.json: $(STAMPS)/eco1_copy.sha
	rm -rf $(ECO1_DIR)
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb model tests design.json $(ECO1_DIR)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_DIR) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO1_DIR)

.PHONY: eco1-copy eco1-model eco1-bench eco1-bench-unpatched
eco1-copy: $(ECO1_DIR)/design.json

eco1-model: $(ECO1_DIR)/design.json
	cd $(ECO1_DIR) && $(PYTHON) model/test_model.py
	rm -rf $(ECO1_DIR)/cases_check
	cd $(ECO1_DIR) && $(PYTHON) model/gen_cases.py --out cases_check
	diff -r $(ECO1_DIR)/tests/cases $(ECO1_DIR)/cases_check

eco1-bench: $(ECO1_DIR)/design.json
	$(ECO1_SIGNOFF) --only lock,design,bench,mutants -j 4 --out build/signoff/eco1_bench

# The ECO's bench on the released RTL must fail on its new checks
ECO1_UNPATCHED := build/eco1_unpatched
eco1-bench-unpatched: $(ECO1_DIR)/design.json
	rm -rf $(ECO1_UNPATCHED)
	cp -r $(ECO1_DIR) $(ECO1_UNPATCHED)
	rm -rf $(ECO1_UNPATCHED)/rtl && cp -r rtl $(ECO1_UNPATCHED)/rtl
	sed 's|$(ECO1_DIR)/|$(ECO1_UNPATCHED)/|g' signoff/gfr_chip_eco1.toml > $(ECO1_UNPATCHED)/eco1_unpatched.toml
	sed -i 's|"$(ECO1_DIR)/design.json"|"$(ECO1_UNPATCHED)/design.json"|' $(ECO1_UNPATCHED)/eco1_unpatched.toml
	sed -i 's|$(ECO1_DIR)/|$(ECO1_UNPATCHED)/|g' $(ECO1_UNPATCHED)/design.json
	if signoff run $(ECO1_UNPATCHED)/eco1_unpatched.toml --only design,bench -j 4 \
	     --out build/signoff/eco1_unpatched > $(ECO1_UNPATCHED)/signoff.log 2>&1; then \
	  echo "the ECO's bench passed on the released RTL"; exit 1; \
	fi
	grep 'fail run/test=monitor_pairs' $(ECO1_UNPATCHED)/signoff.log || \
	  { tail -n 20 $(ECO1_UNPATCHED)/signoff.log; echo "no ECO check failed on the released RTL"; exit 1; }
	echo "the ECO's checks fail on the released RTL"
