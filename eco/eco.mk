# Release 2.1: copies of the released sources with the patches of eco/ applied. The
# released files stay as they are, so make still rebuilds releases 1.0 and 2.0.
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch eco/design.patch
ECO_COPIED := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard model/*.py)) tb/dpf_tb.sv design.json
ECO_RTL := $(addprefix $(ECO_DIR)/,$(sort $(wildcard rtl/*.v)))
ECO_CASES_DIR := tests/cases/eco

# the registers whose next state the ECO changes: the confidence bits of the output word
ECO_REGISTERS := $(foreach bit,12 13 14 15,u_output.m_axis_tdata[$(bit)]$$_DFF_PP0_)
ECO_CASES_CHECK_DIR := $(BUILD)/eco/cases-check

.PHONY: eco-sources eco-cases eco-cases-check

eco-sources: $(ECO_DIR)/applied

# the copies are made again only when a source or a patch changed its content
$(ECO_DIR)/sources.sha256: $(REMAKE)
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPIED) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# every hunk must apply exactly, with no fuzz, or the build stops
$(ECO_DIR)/applied: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb $(ECO_DIR)/design.json $@
	cp --parents $(ECO_COPIED) $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch \
	        || { echo "$$patch no longer applies to the released sources"; exit 1; }; \
	done
	touch $@

$(ECO_RTL): $(ECO_DIR)/applied

# the release 2.1 cases, from the patched model
eco-cases: eco-sources
	rm -rf $(ECO_CASES_DIR)
	python3 $(ECO_DIR)/model/gen_cases.py --out $(ECO_CASES_DIR) --taps $(KERNEL_TAPS) --jobs $(CASES_JOBS)

eco-cases-check: eco-sources
	rm -rf $(ECO_CASES_CHECK_DIR)
	python3 $(ECO_DIR)/model/gen_cases.py --out $(ECO_CASES_CHECK_DIR) --taps $(KERNEL_TAPS) --jobs $(CASES_JOBS)
	diff -r -q $(ECO_CASES_DIR) $(ECO_CASES_CHECK_DIR)

# What the router touched: the changed nets, a few neighbours, and no clock or port net.
# Release 3.2's router holds every other net, so it may touch no neighbour.
ifeq ($(OUTLINE),metal)
ECO_WIRES_START := $(BUILD)/pnr_spares/final.def
ECO_WIRES_LAYOUT := $(BUILD)/pnr_metal
ECO_WIRES_CHANGED := metal_nets.txt
ECO_MAX_NEIGHBOURS := 0
else
ECO_WIRES_START := $(BUILD)/pnr_compact/final.def
ECO_WIRES_LAYOUT := $(BUILD)/pnr_eco
ECO_WIRES_CHANGED := eco_nets.txt
ECO_MAX_NEIGHBOURS := 8
endif
ECO_WIRES_ARGS = --start $(ECO_WIRES_START) --changed $(ECO_WIRES_LAYOUT)/reports/$(ECO_WIRES_CHANGED) \
    --max-neighbours $(ECO_MAX_NEIGHBOURS)
ECO_WIRES_CASE_DIR := $(BUILD)/checks$(notdir $(subst pnr,,$(ECO_WIRES_LAYOUT)))/eco_wires_case

.PHONY: eco-wires eco-wires-case
eco-wires: $(ECO_WIRES_LAYOUT)/final.def scripts/eco_wires.py
	python3 scripts/eco_wires.py $(ECO_WIRES_ARGS) --final $(ECO_WIRES_LAYOUT)/final.def

# a clock net changed by hand in a copy of the ECO's layout, which the check must reject
eco-wires-case: $(ECO_WIRES_LAYOUT)/final.def scripts/eco_wires.py
	mkdir -p $(ECO_WIRES_CASE_DIR)
	sed -e '0,/( clkbuf_0_clk X )/s//( clkbuf_0_clk X ) ( eco_case_load A )/' $(ECO_WIRES_LAYOUT)/final.def \
	    > $(ECO_WIRES_CASE_DIR)/final.def
	if python3 scripts/eco_wires.py $(ECO_WIRES_ARGS) --final $(ECO_WIRES_CASE_DIR)/final.def \
	    > $(ECO_WIRES_CASE_DIR)/check.txt; then echo "clknet_0_clk changed and not rejected"; exit 1; fi
	cat $(ECO_WIRES_CASE_DIR)/check.txt
	grep -q 'FAIL  clock or port net clknet_0_clk was rerouted' $(ECO_WIRES_CASE_DIR)/check.txt

# the new gates and their wiring, for the run record
.PHONY: eco-picture
eco-picture: $(BUILD)/pnr_eco/final.gds flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py --gds $(BUILD)/pnr_eco/final.gds --def $(BUILD)/pnr_eco/final.def \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --top dpf --out $(BUILD)/pnr_eco/eco.png
