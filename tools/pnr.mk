BUILD ?= build
PNR_THREADS ?= 8
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/dpf.v
PNR_SDC ?= constraints/dpf_func.sdc
PYTHON_EXE ?= python3

PLACED_DEF := $(PNR_DIR)/4_place.def
PLACED_NETLIST := $(PNR_DIR)/4_place.v

# laypnr stops on a dropped connection or a guessed default (--no-guess), and
# then ends with the result of its own end checks. Those would fail the report
# stage and the clock tree stage on the SRAM input hold that is repaired after
# the clock tree, so these two run without them and make their own checks.
# Stages that load the slow and the fast corner name the corner in every report,
# but the end checks time without one (STA-1556). The router holds none of the
# LEF's density, current and preferred-enclosure rules (DRT-9890): density and
# current are judged on the GDS and the grid. Both are let pass.
LAYPNR ?= laypnr
LAYPNR_ALLOW = STA-1556,DRT-9890
LAYPNR_STAGE = $(LAYPNR) -threads $(PNR_THREADS) -no_init $(if $(filter 6_cts,$*),,--no-guess --allow $(LAYPNR_ALLOW)) -exit
LAYPNR_REPORT = $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit

# laypnr's tree builder trades skew for slack unless a bound is given, which the SRAM
# read paths and the port registers cannot afford
PNR_CTS_OPTIONS ?= -max_skew 0.15

PNR_PIN_DEF ?=
pnr_env = PNR_OUT=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC="$(PNR_SDC)" PNR_FUNC_SDC=$(FUNC_SDC) PNR_PIN_DEF=$(PNR_PIN_DEF) PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)"
pnr_common := flow/settings.tcl $(OUTLINE_FILES) flow/checks.tcl flow/open_timed.tcl tools/pnr.mk
pnr_inputs_1_floorplan := flow/floorplan.tcl flow/macros_$(MACRO_ARRANGEMENT).tcl $(PNR_NETLIST) $(PNR_SDC) $(PNR_PIN_DEF)
pnr_inputs_2_scan := flow/scan.tcl $(PNR_DIR)/1_floorplan.odb
pnr_inputs_3_pdn := flow/pdn.tcl $(PNR_DIR)/2_scan.odb
pnr_inputs_4_place := flow/place.tcl flow/spares.tcl $(PNR_DIR)/3_pdn.odb $(PNR_SDC)
pnr_inputs_5_stitch := flow/stitch.tcl flow/netlist_edit.tcl flow/scan_enable.tcl $(PNR_DIR)/4_place.odb $(PNR_SDC)
pnr_inputs_6_cts := flow/cts.tcl flow/sram_clock.tcl flow/netlist_edit.tcl flow/scan_enable.tcl $(PNR_DIR)/5_stitch.odb $(PNR_SDC)
pnr_inputs_7_repair := flow/repair.tcl flow/capture_view.tcl $(PNR_DIR)/6_cts.odb $(PNR_SDC)
pnr_inputs_8_grt := flow/grt.tcl $(PNR_DIR)/7_repair.odb $(PNR_SDC)
pnr_inputs_9_route := flow/route.tcl tools/route_stage.tcl $(PNR_DIR)/8_grt.odb $(PNR_SDC)
pnr_script_9_route := tools/route_stage.tcl
pnr_inputs_10_eco := flow/eco.tcl flow/capture_view.tcl $(PNR_DIR)/9_route.odb $(PNR_SDC)
pnr_inputs_final := flow/finish.tcl $(PNR_DIR)/10_eco.odb
pnr_inputs_timing := flow/timing.tcl $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef $(FUNC_SDC) constraints/dpf_shift.sdc constraints/dpf_common.sdc
pnr_inputs_gds := flow/gds.py $(PNR_DIR)/final.def
pnr_inputs_report := flow/report.tcl $(PNR_DIR)/4_place.odb $(PNR_DIR)/channels.tcl $(PNR_SDC)

.PHONY: place floorplan route gds timing chains check-chains check-final equiv-placed equiv-final layout-picture FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(PNR_DIR)/%.stamp $(PNR_DIR)/%.odb

place: $(PNR_DIR)/reports/placed.rpt
floorplan: $(PNR_DIR)/3_pdn.odb

# A stage runs again only when the content of an input changed: its stamp holds
# their hashes and is rewritten only when these differ.
$(PNR_DIR)/%.stamp: $(REMAKE)
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@sha256sum $(pnr_common) $(pnr_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# each stage starts from the database of the one before
$(PNR_DIR)/%.odb: $(PNR_DIR)/%.stamp
	rm -f $@
	$(pnr_env) $(LAYPNR_STAGE) -log $(PNR_DIR)/logs/$*.log $(or $(pnr_script_$*),flow/$(word 2,$(subst _, ,$*)).tcl) > /dev/null 2>&1 \
	    || (grep -E 'FLOW-FAIL|ERROR|Error|ends: fail' $(PNR_DIR)/logs/$*.log | tail -20; exit 1)

$(PNR_DIR)/reports/placed.rpt: $(PNR_DIR)/report.stamp
	rm -f $@
	$(pnr_env) $(LAYPNR_REPORT) -log $(PNR_DIR)/logs/report.log flow/report.tcl > /dev/null 2>&1 \
	    || (grep -E 'FLOW-FAIL|ERROR|Error' $(PNR_DIR)/logs/report.log | tail -20; exit 1)
	cat $@

$(PNR_DIR)/1_floorplan.stamp: $(PNR_NETLIST) $(PNR_PIN_DEF)
$(PNR_DIR)/2_scan.stamp: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_pdn.stamp: $(PNR_DIR)/2_scan.odb
$(PNR_DIR)/4_place.stamp: $(PNR_DIR)/3_pdn.odb
$(PNR_DIR)/report.stamp: $(PNR_DIR)/4_place.odb
$(PNR_DIR)/channels.tcl $(PNR_DIR)/reports/floorplan.rpt: $(PNR_DIR)/1_floorplan.odb
$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/4_place.odb
$(PNR_DIR)/5_stitch.stamp: $(PNR_DIR)/4_place.odb
$(PNR_DIR)/views/scan_chains.txt $(PNR_DIR)/views/scan_chains.def: $(PNR_DIR)/5_stitch.odb
$(PNR_DIR)/6_cts.stamp: $(PNR_DIR)/5_stitch.odb
$(PNR_DIR)/7_repair.stamp: $(PNR_DIR)/6_cts.odb
$(PNR_DIR)/8_grt.stamp: $(PNR_DIR)/7_repair.odb
$(PNR_DIR)/9_route.stamp: $(PNR_DIR)/8_grt.odb
$(PNR_DIR)/10_eco.stamp: $(PNR_DIR)/9_route.odb
$(PNR_DIR)/final.stamp: $(PNR_DIR)/10_eco.odb
$(PNR_DIR)/timing.stamp: $(PNR_DIR)/final.odb
$(PNR_DIR)/gds.stamp: $(PNR_DIR)/final.def

# routed layout, its timing at each corner and mode, the GDS and the chain definitions
route: $(PNR_DIR)/final.def
chains: $(PNR_DIR)/views/scan_chains.txt $(PNR_DIR)/views/scan_chains.def
timing: $(PNR_DIR)/reports/final_func.rpt
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.stamp
	rm -f $@
	$(pnr_env) $(LAYPNR_STAGE) -log $(PNR_DIR)/logs/final.log flow/finish.tcl > /dev/null 2>&1 \
	    || (grep -E 'FLOW-FAIL|ERROR|Error|ends: fail' $(PNR_DIR)/logs/final.log | tail -20; exit 1)
	cat $(PNR_DIR)/reports/final.rpt

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef $(PNR_DIR)/final_slow.spef $(PNR_DIR)/final_fast.spef: $(PNR_DIR)/final.odb

$(PNR_DIR)/reports/final_func.rpt: $(PNR_DIR)/timing.stamp
	rm -f $@
	for mode in shift func; do \
	    $(pnr_env) PNR_MODE=$$mode $(LAYPNR_REPORT) -log $(PNR_DIR)/logs/timing_$$mode.log flow/timing.tcl > /dev/null 2>&1 \
	        || { grep -E 'FLOW-FAIL|ERROR|Error' $(PNR_DIR)/logs/timing_$$mode.log | tail -20; exit 1; }; \
	done
	cat $(PNR_DIR)/reports/final_shift.rpt $@

PDK_CELL_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PDK_SRAM_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
PDK_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
ifneq ($(filter hd hd60,$(OUTLINE)),)
PDK_SRAM_GDS += $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
PDK_SRAM_LEF += $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
endif

# TopVia2 (133) and TopMetal2 (134) belong to the chip's grid

$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.stamp
	rm -f $@
	$(PYTHON_EXE) flow/gds.py --def $(PNR_DIR)/final.def --top dpf --out $@ \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(addprefix --lef ,$(PDK_SRAM_LEF)) \
	    --gds $(PDK_CELL_GDS) $(addprefix --gds ,$(PDK_SRAM_GDS)) --empty-layer 133 --empty-layer 134 > $(PNR_DIR)/logs/gds.log 2>&1 \
	    || (tail -20 $(PNR_DIR)/logs/gds.log; exit 1)
	cat $(PNR_DIR)/logs/gds.log

check-chains: $(PNR_DIR)/5_stitch.odb
	set -o pipefail; python3 flow/check_floorplan.py --def $(PNR_DIR)/5_stitch.def $(OUTLINE_SETTINGS) --chains \
	    | tee $(PNR_DIR)/reports/check_chains.txt

check-final: $(PNR_DIR)/final.def
	python3 flow/check_floorplan.py --def $(PNR_DIR)/final.def $(OUTLINE_SETTINGS) --chains

layout-picture: $(PNR_DIR)/layout.png

# the README's picture, from the final GDS
$(PNR_DIR)/layout.png: $(PNR_DIR)/final.gds flow/picture.py
	$(PYTHON_EXE) flow/picture.py --gds $(PNR_DIR)/final.gds --top dpf --out $@ --width 800

# the equivalence reports of the placed netlist, one per test_mode value
PLACED_EQUIV_REPORTS = $(PNR_DIR)/eqcheck/report_test_mode_0.json $(PNR_DIR)/eqcheck/report_test_mode_1.json

# the routed netlist against the RTL: the stitched scan outputs are taken off both, and
# the control rule is dropped for the lockup latches (tools/eqcheck.sh)
equiv-final: $(PNR_DIR)/final.v
	$(MAKE) -o $(PNR_DIR)/final.v equiv NETLIST=$(PNR_DIR)/final.v EQCHECK_REMOVE_PORTS=scan_out \
	    EQCHECK_CONTROL_RULE=off EQCHECK_DIR=$(PNR_DIR)/eqcheck_final
	@echo "routed netlist against the RTL: test_mode 0 $$(cat $(PNR_DIR)/eqcheck_final/verdict_test_mode_0.txt)," \
	    "test_mode 1 $$(cat $(PNR_DIR)/eqcheck_final/verdict_test_mode_1.txt)"

# the placed netlist is up to date here, so the inner make must not chase its inputs again
equiv-placed: $(PLACED_NETLIST)
	$(MAKE) -o $(PLACED_NETLIST) equiv NETLIST=$(PLACED_NETLIST)
