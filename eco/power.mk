# Release 4.0: copies of release 3.2's patched sources and description, with the window
# rows rotated among W1 to W4 by eco/power. The bench is release 3.2's, copied unchanged.
POWER_DIR := $(BUILD)/power
POWER_PATCHES := $(wildcard $(addprefix eco/power/,rtl.patch cases.patch design.patch))
POWER_RTL := $(addprefix $(POWER_DIR)/,$(sort $(wildcard rtl/*.v)))
POWER_CASES_DIR := tests/cases/power
POWER_CASES_CHECK_DIR := $(BUILD)/power/cases-check

# directed cases of the ring, run beside the configuration's plusargs
POWER_DIRECTED_RUNS := ring_start ring_reset ring_sizes

.PHONY: power-sources power-cases power-cases-check

power-sources: $(POWER_DIR)/applied

$(POWER_DIR)/sources.sha256: $(REMAKE)
	@mkdir -p $(@D)
	@sha256sum $(POWER_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/applied: $(POWER_DIR)/sources.sha256 $(METAL_DIR)/applied
	rm -rf $(POWER_DIR)/rtl $(POWER_DIR)/model $(POWER_DIR)/tb $(POWER_DIR)/design.json $@
	cp -r $(METAL_DIR)/rtl $(METAL_DIR)/model $(METAL_DIR)/tb $(METAL_DIR)/design.json $(POWER_DIR)/
	@for patch in $(POWER_PATCHES); do \
	    patch -p1 -d $(POWER_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch \
	        || { echo "$$patch no longer applies to release 3.2's patched sources"; exit 1; }; \
	done
	cmp $(METAL_DIR)/tb/dpf_tb.sv $(POWER_DIR)/tb/dpf_tb.sv
	touch $@

$(POWER_RTL): $(POWER_DIR)/applied

# the release 4.0 directed cases, from the patched generator once the model's own checks pass
power-cases: power-sources
	python3 $(POWER_DIR)/model/test_model.py
	rm -rf $(POWER_CASES_DIR)
	python3 $(POWER_DIR)/model/gen_cases.py --power --out $(POWER_CASES_DIR) --taps $(KERNEL_TAPS) --jobs $(CASES_JOBS)

power-cases-check: power-sources
	python3 $(POWER_DIR)/model/test_model.py
	rm -rf $(POWER_CASES_CHECK_DIR)
	python3 $(POWER_DIR)/model/gen_cases.py --power --out $(POWER_CASES_CHECK_DIR) --taps $(KERNEL_TAPS) --jobs $(CASES_JOBS)
	diff -r -q $(POWER_CASES_DIR) $(POWER_CASES_CHECK_DIR)
