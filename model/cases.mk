CASES_DIR := tests/cases
CASES_SETS := taps13 taps21 taps25
CASES_JOBS ?= 3
CASES_CHECK_DIR := $(BUILD)/model/cases-check

.PHONY: cases cases-check model-test

model-test:
	mkdir -p $(BUILD)/model
	set -o pipefail; python3 model/test_model.py | tee $(BUILD)/model/test.txt

cases: model-test
	rm -rf $(addprefix $(CASES_DIR)/,$(CASES_SETS))
	python3 model/gen_cases.py --out $(CASES_DIR) --jobs $(CASES_JOBS)

cases-check: model-test
	rm -rf $(CASES_CHECK_DIR)
	python3 model/gen_cases.py --out $(CASES_CHECK_DIR) --jobs $(CASES_JOBS)
	diff -q <(ls $(CASES_CHECK_DIR)) <(printf '%s\n' $(CASES_SETS))
	for set in $(CASES_SETS); do diff -r -q $(CASES_DIR)/$$set $(CASES_CHECK_DIR)/$$set || exit 1; done
