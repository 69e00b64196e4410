# Release 6.0, the HD 60 frames/s grade: release 5.0's copies, with the description at
# the grade's period and constraints. The design and bench are release 5.0's.
HD60_DIR := $(BUILD)/hd60
HD60_PATCH := eco/hd60/design.patch

.PHONY: hd60-sources
hd60-sources: $(HD60_DIR)/design.json

$(HD60_DIR)/design.json: $(HD_DIR)/applied $(HD60_PATCH)
	mkdir -p $(@D)
	cp $(HD_DIR)/design.json $@.new
	patch --fuzz=0 --no-backup-if-mismatch --reject-file=- -s $@.new < $(HD60_PATCH) \
	    || { echo "$(HD60_PATCH) no longer applies to release 5.0's description"; rm -f $@.new; exit 1; }
	mv $@.new $@

ifeq ($(OUTLINE),hd60)
signoff-outline early: hd60-sources

# release 5.0's routed database, which the frozen comparison starts from
signoff-outline: $(BUILD)/pnr_hd/final.def

$(BUILD)/pnr_hd/final.def: $(REMAKE)
	$(MAKE) --no-print-directory OUTLINE=hd route

# release 5.0's pins, from its floorplan
$(PNR_PIN_DEF): $(REMAKE)
	$(MAKE) --no-print-directory OUTLINE=hd $(BUILD)/pnr_hd/1_floorplan.odb
endif
