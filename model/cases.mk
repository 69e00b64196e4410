CASES_DIR := tests/cases
CASES_JOBS ?= 3
CASES_CHECK_DIR := $(BUILD)/model/cases-check

.PHONY: cases cases-check model-test

model-test:
	mkdir -p $(BUILD)/model
	set -o pipefail; python3 model/test_model.py | tee $(BUILD)/model/test.txt

cases: model-test
	rm -rf $(CASES_DIR)/taps13 $(CASES_DIR)/taps21 $(CASES_DIR)/taps25
	python3 model/gen_cases.py --out $(CASES_DIR) --jobs $(CASES_JOBS)

cases-check: model-test
	rm -rf $(CASES_CHECK_DIR)
	python3 model/gen_cases.py --out $(CASES_CHECK_DIR) --jobs $(CASES_JOBS)
	diff -r -q $(CASES_DIR) $(CASES_CHECK_DIR)
