# Release 3.2: the metal-only change, a stage on release 3.1's routed database.
# OUTLINE=metal builds in build/pnr_metal from build/pnr_spares, which make builds first.
ifeq ($(OUTLINE),metal)
comma := ,
METAL_BASE := $(BUILD)/pnr_spares/final

# the chains, floorplan and spare plan are release 3.1's; the checks' reference is the patched RTL
FINAL_CHAINS := $(BUILD)/pnr_spares/views/scan_chains.txt
FINAL_CHAINS_DEF := $(BUILD)/pnr_spares/views/scan_chains.def
FLOORPLAN_DEF := $(BUILD)/pnr_spares/1_floorplan.def
XCHECK_RTL := $(METAL_RTL)
EQCHECK_RTL = $(METAL_RTL)
EQCHECK_HINTS = $(METAL_SYNTH_DIR)/stages

# the sign-off run reads the patched copies and compares with their synthesized netlist
signoff-outline: metal-sources $(METAL_SYNTH_NETLIST)

$(METAL_BASE).odb $(METAL_BASE).def $(FINAL_CHAINS) $(FINAL_CHAINS_DEF) $(FLOORPLAN_DEF): $(REMAKE)
	$(MAKE) --no-print-directory OUTLINE=spares $(METAL_BASE).def $(FINAL_CHAINS) $(FLOORPLAN_DEF)

# release 3.1's GDS and netlist, which the mask list and the capture test's bad input take
$(METAL_BASE).gds $(BUILD)/views_spares/dpf.v $(BUILD)/views_spares/scan_chains.txt: $(REMAKE)
	$(MAKE) --no-print-directory OUTLINE=spares $@

# the change on the base, the changed nets routed in two passes with every other net
# held, each pass spliced in
pnr_inputs_metal_edit := flow/metal_eco.tcl $(METAL_BASE).odb $(PNR_SDC)
pnr_inputs_metal_route := flow/metal_route.tcl flow/metal_splice.py tools/metal_route_stage.tcl $(PNR_DIR)/metal_edit.odb \
    $(METAL_BASE).def
pnr_inputs_metal_load := flow/metal_load.tcl flow/metal_splice.py flow/capture_view.tcl $(PNR_DIR)/metal_route_2.def $(PNR_DIR)/metal_edit.odb \
    $(METAL_BASE).def $(PNR_SDC)
$(PNR_DIR)/metal_edit.stamp: $(METAL_BASE).odb
$(PNR_DIR)/metal_route.stamp: $(PNR_DIR)/metal_edit.odb $(METAL_BASE).def
$(PNR_DIR)/metal_load.stamp: $(PNR_DIR)/metal_route_2.def $(PNR_DIR)/metal_edit.odb $(METAL_BASE).def

# metal_splice(routed DEF, nets, edited DEF, out)
define metal_splice
	python3 flow/metal_splice.py --edited $(PNR_DIR)/$3 --routed $(PNR_DIR)/$1 --nets $(PNR_DIR)/reports/$2 \
	    --changed $(PNR_DIR)/reports/metal_nets.txt --base $(METAL_BASE).def --base-sha256 $(METAL_BASE_SHA256) \
	    --out $(PNR_DIR)/$4
endef

# metal_run(script, log, messages let pass)
define metal_run
	$(pnr_env) PNR_METAL_BASE=$(METAL_BASE) $(LAYPNR) -threads $(PNR_THREADS) -no_init --no-guess --allow $(LAYPNR_ALLOW)$3 \
	    -exit -log $(PNR_DIR)/logs/$2.log $1 > /dev/null 2>&1 \
	    || (grep -E 'FLOW-FAIL|ERROR|Error|ends: fail' $(PNR_DIR)/logs/$2.log | tail -20; exit 1)
endef

$(PNR_DIR)/metal_edit.odb $(PNR_DIR)/metal_edit.def &: $(PNR_DIR)/metal_edit.stamp
	rm -f $(PNR_DIR)/metal_edit.odb
	$(call metal_run,flow/metal_eco.tcl,metal_edit)
	cat $(PNR_DIR)/reports/metal_eco.rpt

# The scratch sessions that route the changed nets have no timing, so the global router
# says that it routes without critical nets (GRT-0300, GRT-0301).
$(PNR_DIR)/metal_route_2.def: $(PNR_DIR)/metal_route.stamp
	rm -f $(PNR_DIR)/metal_route_1.def $@
	PNR_METAL_PASS=1 $(call metal_run,tools/metal_route_stage.tcl,metal_route_1,$(comma)GRT-0300$(comma)GRT-0301)
	$(call metal_splice,metal_route_1.def,metal_nets_1.txt,metal_edit.def,metal_edit_2.def)
	PNR_METAL_PASS=2 $(call metal_run,tools/metal_route_stage.tcl,metal_route_2,$(comma)GRT-0300$(comma)GRT-0301)

# takes the place of the released flow's routed ECO stage
$(PNR_DIR)/10_eco.odb: $(PNR_DIR)/metal_load.stamp
	rm -f $@
	$(call metal_splice,metal_route_2.def,metal_nets_2.txt,metal_edit_2.def,metal_routed.def) --wires $(PNR_DIR)/metal_wires.txt
	$(call metal_run,flow/metal_load.tcl,metal_load)
	cmp $(PNR_DIR)/10_eco.def $(PNR_DIR)/metal_routed.def
	cat $(PNR_DIR)/reports/metal_timing.rpt
endif
