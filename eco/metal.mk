# Release 3.2: copies of release 2.1's patched sources and the grade's description, with
# the metal-only change of eco/metal applied on top
METAL_DIR := $(BUILD)/metal
METAL_PATCHES := $(addprefix eco/metal/,rtl.patch model.patch cases.patch tb.patch design.patch)
METAL_RTL := $(addprefix $(METAL_DIR)/,$(sort $(wildcard rtl/*.v)))
METAL_CASES_DIR := tests/cases/metal
METAL_CASES_CHECK_DIR := $(BUILD)/metal/cases-check

# release 3.1's final.def as released (commit cb2d7a4): the change is made on its rebuild
# only if the rebuild is that layout byte for byte
METAL_BASE_SHA256 := 390c7d4200e725b36db9537c6c8be3fcbb35263d08df92633fc7f3a888894abf

.PHONY: metal-sources metal-cases metal-cases-check

metal-sources: $(METAL_DIR)/applied

$(METAL_DIR)/sources.sha256: $(REMAKE)
	@mkdir -p $(@D)
	@sha256sum $(METAL_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_DIR)/applied: $(METAL_DIR)/sources.sha256 $(ECO_DIR)/applied $(GRADE_DIR)/design.json
	rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/model $(METAL_DIR)/tb $(METAL_DIR)/design.json $@
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb $(METAL_DIR)/
	cp $(GRADE_DIR)/design.json $(METAL_DIR)/design.json
	@for patch in $(METAL_PATCHES); do \
	    patch -p1 -d $(METAL_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch \
	        || { echo "$$patch no longer applies to release 2.1's patched sources"; exit 1; }; \
	done
	touch $@

$(METAL_RTL): $(METAL_DIR)/applied

# the release 3.2 cases, from the patched model once its own checks pass
metal-cases: metal-sources
	python3 $(METAL_DIR)/model/test_model.py
	rm -rf $(METAL_CASES_DIR)
	python3 $(METAL_DIR)/model/gen_cases.py --out $(METAL_CASES_DIR) --taps $(KERNEL_TAPS) --jobs $(CASES_JOBS)

metal-cases-check: metal-sources
	python3 $(METAL_DIR)/model/test_model.py
	rm -rf $(METAL_CASES_CHECK_DIR)
	python3 $(METAL_DIR)/model/gen_cases.py --out $(METAL_CASES_CHECK_DIR) --taps $(KERNEL_TAPS) --jobs $(CASES_JOBS)
	diff -r -q $(METAL_CASES_DIR) $(METAL_CASES_CHECK_DIR)
