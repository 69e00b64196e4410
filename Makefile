SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/views.mk
include model/cases.mk

.PHONY: help ci lint bench-signoff mutants early check-floorplan

help:
	@echo "make ci            the landing checks (README, Tests)"
	@echo "make bench         testbench runs in the simulator"
	@echo "make synth         synthesis to build/synth/dpf.v"
	@echo "make place         floorplan, power grid, scan swap and global placement"
	@echo "make route         scan chains, clock tree, repair, routing and ECO to build/pnr/final.def"
	@echo "make gds           the GDS merged with the SRAMs"
	@echo "make views         hand-off views in build/views"
	@echo "make checks        the block's own checks on the final layout"
	@echo "make port-timing   the Liberty models' port timing beside the routed layout's"
	@echo "make signoff       rebuild to GDS, run the sign-off command and the own checks"
	@echo "make equiv         equivalence of the placed netlist with the RTL"
	@echo "make early         early sign-off on the placed DEF"
	@echo "make density       the kit's density rules on the unfilled layout (fails by design)"
	@echo "make feeds         signoff/dpf_feeds.toml from the final layout's supply straps"
	@echo "make cases         regenerate tests/cases from the reference model"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -DFUNCTIONAL --top-module dpf \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    tb/cells/sg13g2_slgcp_1.v \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

bench-signoff:
	signoff run signoff/dpf.toml --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	signoff run signoff/dpf.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_mutants

early: place
	signoff run signoff/dpf.toml --early $(PLACED_DEF) --out $(BUILD)/signoff_early

check-floorplan: place
	set -o pipefail; python3 flow/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl \
	    | tee $(PNR_DIR)/reports/check_floorplan.txt

# supply feed points for sign-off's IR drop: the chip's TopMetal2 straps over the block
FEEDS_PITCH = 151.2
FEEDS_FIRST = 37.8
FEEDS_ARGS = --def $(FINAL_DEF) --source-name build/pnr/final.def --pitch $(FEEDS_PITCH) --first $(FEEDS_FIRST) \
    --out signoff/dpf_feeds.toml

# densities of the unfilled layout by the kit's rules; expected to fail on the minimum
# densities, which the chip's fill meets
.PHONY: density
density: $(FINAL_GDS) $(FINAL_DEF)
	signoff run signoff/dpf_density.toml --only drc --out $(BUILD)/signoff_density

.PHONY: feeds feeds-check
feeds: $(FINAL_DEF)
	python3 scripts/supply_feeds.py $(FEEDS_ARGS)

feeds-check: $(FINAL_DEF)
	python3 scripts/supply_feeds.py $(FEEDS_ARGS) --check

.PHONY: port-timing

# port timing of the Liberty models against the routed layout, one table a Liberty corner
port-timing: $(FINAL_DEF) $(VIEWS_DIR)/dpf.lef $(views_spef) $(views_liberty) scripts/port_timing.tcl \
    constraints/dpf_func.sdc constraints/dpf_common.sdc
	mkdir -p $(CHECKS_DIR)/port_timing
	@status=0; \
	for corner in $(LIBERTY_CORNERS); do \
	    PORT_CORNER=$$corner PORT_OUT=$(CHECKS_DIR)/port_timing PORT_DEF=$(FINAL_DEF) \
	    PORT_SPEF=$(VIEWS_DIR)/spef/dpf_$$corner.spef PORT_LIB=$(VIEWS_DIR)/lib/dpf_$$corner.lib \
	    PORT_LEF=$(VIEWS_DIR)/dpf.lef $(STA_SHELL) -threads $(THREADS) -no_init -exit scripts/port_timing.tcl \
	        > $(CHECKS_DIR)/port_timing/$$corner.log 2>&1 || status=1; \
	    grep 'PORT-FAIL' $(CHECKS_DIR)/port_timing/$$corner.log; \
	    cat $(CHECKS_DIR)/port_timing/port_timing_$$corner.txt || status=1; \
	done; \
	exit $$status

ci: cases-check mutants bench-taps place equiv-placed early check-floorplan check-chains
	python3 scripts/ci_summary.py --model $(BUILD)/model/test.txt \
	    --signoff $(BUILD)/signoff_mutants/report.json --early $(BUILD)/signoff_early/report.json \
	    $(addprefix --bench-log ,$(BENCH_TAPS_LOGS)) $(addprefix --equiv ,$(PLACED_EQUIV_REPORTS)) \
	    --floorplan $(PNR_DIR)/reports/check_floorplan.txt --floorplan $(PNR_DIR)/reports/check_chains.txt
