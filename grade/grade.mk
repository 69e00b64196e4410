# Release 3.0, the 120 frames/s grade: release 2.1's patched copies at 7.014 ns. Its
# description is release 2.1's with the grade's period and constraints.
GRADE_DIR := $(BUILD)/grade_120fps
GRADE_PATCH := grade/design.patch

.PHONY: grade-sources
grade-sources: $(GRADE_DIR)/design.json

$(GRADE_DIR)/design.json: $(ECO_DIR)/applied $(GRADE_PATCH)
	mkdir -p $(@D)
	cp $(ECO_DIR)/design.json $@.new
	patch --fuzz=0 --no-backup-if-mismatch --reject-file=- -s $@.new < $(GRADE_PATCH) \
	    || { echo "$(GRADE_PATCH) no longer applies to release 2.1's description"; rm -f $@.new; exit 1; }
	mv $@.new $@

# the checks of the grade's layout take release 2.1's RTL as their reference; releases
# 3.2 and 4.0 take their own copies
ifneq ($(filter 120fps spares metal power,$(OUTLINE)),)
ifeq ($(filter metal power,$(OUTLINE)),)
XCHECK_RTL := $(ECO_RTL)
EQCHECK_RTL = $(ECO_RTL)
EQCHECK_HINTS = $(BUILD)/synth_120fps/stages
endif
ifeq ($(OUTLINE),power)
XCHECK_RTL = $(POWER_RTL)
EQCHECK_RTL = $(POWER_RTL)
EQCHECK_HINTS = $(POWER_SYNTH_DIR)/stages
endif
signoff-outline early: grade-sources

# release 2.0's routed database, which the frozen comparison starts from
signoff-outline: $(BUILD)/pnr_compact/final.def

$(BUILD)/pnr_compact/final.def: $(REMAKE)
	$(MAKE) --no-print-directory OUTLINE=compact route

# release 2.0's pins, from its floorplan
$(PNR_PIN_DEF): $(REMAKE)
	$(MAKE) --no-print-directory OUTLINE=compact $(BUILD)/pnr_compact/1_floorplan.odb

endif

# the grade's LEF against release 2.0's, those of releases 3.2 and 4.0 against release
# 3.1's, and release 6.0's against release 5.0's: outline, pins and obstructions equal
ifneq ($(filter 120fps spares metal power hd60,$(OUTLINE)),)
REFERENCE_OUTLINE := $(if $(filter metal power,$(OUTLINE)),spares,$(if $(filter hd60,$(OUTLINE)),hd,compact))
REFERENCE_LEF := $(BUILD)/views_$(REFERENCE_OUTLINE)/dpf.lef

$(REFERENCE_LEF): $(REMAKE)
	$(MAKE) --no-print-directory OUTLINE=$(REFERENCE_OUTLINE) $@

.PHONY: lef-compare lef-compare-case
lef-compare: $(VIEWS_DIR)/dpf.lef $(REFERENCE_LEF) scripts/lef_compare.py
	python3 scripts/lef_compare.py $(VIEWS_DIR)/dpf.lef --reference $(REFERENCE_LEF)

# the clock pin moved by hand in a copy, which the comparison must reject
lef-compare-case: $(VIEWS_DIR)/dpf.lef $(REFERENCE_LEF) scripts/lef_compare.py
	mkdir -p $(CHECKS_DIR)/lef_case
	awk '/^  PIN clk$$/ {pin = 1} pin && /RECT/ {$$2 += 10.08; $$4 += 10.08; pin = 0} {print}' $(VIEWS_DIR)/dpf.lef \
	    > $(CHECKS_DIR)/lef_case/dpf.lef
	if python3 scripts/lef_compare.py $(CHECKS_DIR)/lef_case/dpf.lef --reference $(REFERENCE_LEF) \
	    > $(CHECKS_DIR)/lef_case/check.txt; then echo "moved clk pin not rejected"; exit 1; fi
	cat $(CHECKS_DIR)/lef_case/check.txt
	grep -q 'FAIL  pin clk differs in kind or shape' $(CHECKS_DIR)/lef_case/check.txt
endif
