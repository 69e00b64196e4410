# Release 5.0, the HD derivative: copies of release 4.0's patched sources, description,
# model and bench, with the frame widened to 1920 x 2047 and the 1024-word memories of
# eco/hd. The locked sources, bench and cases stay as released.
HD_DIR := $(BUILD)/hd
HD_PATCHES := $(wildcard $(addprefix eco/hd/,rtl.patch model.patch tb.patch design.patch))
HD_RTL := $(addprefix $(HD_DIR)/,$(sort $(wildcard rtl/*.v) rtl/dpf_sram_1024.v))
HD_CASES_DIR := tests/cases/hd
HD_CASES_CHECK_DIR := $(BUILD)/hd/cases-check

.PHONY: hd-sources

hd-sources: $(HD_DIR)/applied

$(HD_DIR)/sources.sha256: $(REMAKE)
	@mkdir -p $(@D)
	@sha256sum $(HD_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HD_DIR)/applied: $(HD_DIR)/sources.sha256 $(POWER_DIR)/applied
	rm -rf $(HD_DIR)/rtl $(HD_DIR)/model $(HD_DIR)/tb $(HD_DIR)/design.json $@
	cp -r $(POWER_DIR)/rtl $(POWER_DIR)/model $(POWER_DIR)/tb $(POWER_DIR)/design.json $(HD_DIR)/
	@for patch in $(HD_PATCHES); do \
	    patch -p1 -d $(HD_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch \
	        || { echo "$$patch no longer applies to release 4.0's patched sources"; exit 1; }; \
	done
	touch $@

$(HD_RTL): $(HD_DIR)/applied

# directed cases and frame plans of the derivative, run beside the configuration's
# plusargs. The locked cases that write a width above 1280 or a height above 1023 run from
# their copies regenerated with the derivative's model.
HD_DIRECTED_RUNS := hd_widest hd_clamp hd_heights hd_blanking hd_abandon hd_reset
HD_PLAN_RUNS := hd_switch hd_workload
HD_REGENERATED_RUNS := config

.PHONY: hd-cases hd-cases-check

# the release 5.0 cases, from the patched generator once the model's own checks pass
hd-cases: hd-sources
	python3 $(HD_DIR)/model/test_model.py
	rm -rf $(HD_CASES_DIR)
	python3 $(HD_DIR)/model/gen_cases.py --hd --out $(HD_CASES_DIR) --taps $(KERNEL_TAPS) --jobs $(CASES_JOBS)

hd-cases-check: hd-sources
	python3 $(HD_DIR)/model/test_model.py
	rm -rf $(HD_CASES_CHECK_DIR)
	python3 $(HD_DIR)/model/gen_cases.py --hd --out $(HD_CASES_CHECK_DIR) --taps $(KERNEL_TAPS) --jobs $(CASES_JOBS)
	diff -r -q $(HD_CASES_DIR) $(HD_CASES_CHECK_DIR)
