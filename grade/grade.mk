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

# the checks of the grade's layout take release 2.1's RTL as their reference
ifeq ($(OUTLINE),120fps)
XCHECK_RTL := $(ECO_RTL)
EQCHECK_RTL = $(ECO_RTL)
EQCHECK_HINTS = $(BUILD)/synth_120fps/stages
signoff-outline early: grade-sources

# release 2.0's pins, from its floorplan
$(PNR_PIN_DEF): FORCE
	$(MAKE) --no-print-directory OUTLINE=compact $(BUILD)/pnr_compact/1_floorplan.odb
endif
