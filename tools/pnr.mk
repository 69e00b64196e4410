BUILD ?= build
THREADS ?= 4
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/dpf.v
PNR_SDC ?= constraints/dpf_func.sdc
PYTHON_EXE ?= python3

PLACED_DEF := $(PNR_DIR)/4_place.def
PLACED_NETLIST := $(PNR_DIR)/4_place.v

# laypnr stops on a dropped connection or a guessed default (--no-guess), and
# then ends with the result of its own end checks. Those would fail the report
# stage on the SRAM input hold that is repaired after the clock tree, so the
# report stage runs without them and makes its own checks.
LAYPNR ?= laypnr
LAYPNR_STAGE = $(LAYPNR) -threads $(THREADS) -no_init --no-guess -exit
LAYPNR_REPORT = $(LAYPNR) -threads $(THREADS) -no_init -exit

pnr_env = PNR_OUT=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC="$(PNR_SDC)"
pnr_common := flow/settings.tcl flow/checks.tcl tools/pnr.mk
pnr_inputs_1_floorplan := flow/floorplan.tcl $(PNR_NETLIST) $(PNR_SDC)
pnr_inputs_2_scan := flow/scan.tcl $(PNR_DIR)/1_floorplan.odb
pnr_inputs_3_pdn := flow/pdn.tcl $(PNR_DIR)/2_scan.odb
pnr_inputs_4_place := flow/place.tcl $(PNR_DIR)/3_pdn.odb $(PNR_SDC)
pnr_inputs_report := flow/report.tcl $(PNR_DIR)/4_place.odb $(PNR_DIR)/channels.tcl $(PNR_SDC)

.PHONY: place floorplan equiv-placed layout-picture FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(PNR_DIR)/%.stamp $(PNR_DIR)/%.odb

place: $(PNR_DIR)/reports/placed.rpt
floorplan: $(PNR_DIR)/3_pdn.odb

# A stage runs again only when the content of an input changed: its stamp holds
# their hashes and is rewritten only when these differ.
$(PNR_DIR)/%.stamp: FORCE
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@sha256sum $(pnr_common) $(pnr_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# each stage starts from the database of the one before
$(PNR_DIR)/%.odb: $(PNR_DIR)/%.stamp
	rm -f $@
	$(pnr_env) $(LAYPNR_STAGE) -log $(PNR_DIR)/logs/$*.log flow/$(word 2,$(subst _, ,$*)).tcl > /dev/null 2>&1 \
	    || (grep -E 'FLOW-FAIL|ERROR|Error|ends: fail' $(PNR_DIR)/logs/$*.log | tail -20; exit 1)

$(PNR_DIR)/reports/placed.rpt: $(PNR_DIR)/report.stamp
	rm -f $@
	$(pnr_env) $(LAYPNR_REPORT) -log $(PNR_DIR)/logs/report.log flow/report.tcl > /dev/null 2>&1 \
	    || (grep -E 'FLOW-FAIL|ERROR|Error' $(PNR_DIR)/logs/report.log | tail -20; exit 1)
	cat $@

$(PNR_DIR)/1_floorplan.stamp: $(PNR_NETLIST)
$(PNR_DIR)/2_scan.stamp: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_pdn.stamp: $(PNR_DIR)/2_scan.odb
$(PNR_DIR)/4_place.stamp: $(PNR_DIR)/3_pdn.odb
$(PNR_DIR)/report.stamp: $(PNR_DIR)/4_place.odb
$(PNR_DIR)/channels.tcl $(PNR_DIR)/reports/floorplan.rpt: $(PNR_DIR)/1_floorplan.odb
$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/4_place.odb

layout-picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/layout.png: $(PLACED_DEF) flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def $(PLACED_DEF) --out $@ --width 800 \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# the placed netlist is up to date here, so the inner make must not chase its inputs again
equiv-placed: $(PLACED_NETLIST)
	$(MAKE) -o $(PLACED_NETLIST) equiv NETLIST=$(PLACED_NETLIST)
