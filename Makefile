SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
export TMPDIR ?= /tmp

# Stamps and the layouts that a layout starts from are checked on every call, unless
# PREBUILT is set: the sign-off lanes run side by side on a build that is complete, and
# each then takes what it reads as it is.
REMAKE := $(if $(PREBUILT),,FORCE)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# The layout: frozen (release 1.0, fixed at RTL freeze) or compact (release 2.0), or
# eco (release 2.1: the compact database with the functional ECO of eco/), 120fps
# (release 3.0: the 120 frames/s grade in the compact outline), spares (release 3.1:
# the grade with spare cells and a timed scan capture), metal (release 3.2: release
# 3.1's database with the metal-only change of eco/metal), power (release 4.0: the
# grade with the rotated window rows of eco/power, laid out again for power), hd
# (release 5.0: release 4.0's function for a 1920 x 1080 frame with the 1024-word
# memories of eco/hd, in an outline of its own), or hd60 (release 6.0: release 5.0's
# function at 7.014 ns in release 5.0's outline with its pins).
# Each builds in its own folders and signs off with its own configuration.
OUTLINE ?= frozen
export OUTLINE
ifeq ($(wildcard flow/outline_$(OUTLINE).tcl),)
$(error no outline named $(OUTLINE) in flow/)
endif
OUTLINE_SUFFIX := $(if $(filter frozen,$(OUTLINE)),,_$(OUTLINE))
OUTLINE_NAME := dpf$(OUTLINE_SUFFIX)
PNR_DIR := $(BUILD)/pnr$(OUTLINE_SUFFIX)
VIEWS_DIR := $(BUILD)/views$(OUTLINE_SUFFIX)
CHECKS_DIR := $(BUILD)/checks$(OUTLINE_SUFFIX)
SIGNOFF_CONFIG := signoff/$(OUTLINE_NAME).toml
OUTLINE_BASE := $(if $(filter eco 120fps spares metal power hd hd60,$(OUTLINE)),compact)
OUTLINE_FILES := $(if $(OUTLINE_BASE),flow/outline_$(OUTLINE_BASE).tcl) $(if $(filter spares metal power hd hd60,$(OUTLINE)),flow/outline_120fps.tcl) \
    $(if $(filter metal power hd hd60,$(OUTLINE)),flow/outline_spares.tcl) $(if $(filter hd hd60,$(OUTLINE)),flow/outline_power.tcl) \
    $(if $(filter hd60,$(OUTLINE)),flow/outline_hd.tcl) flow/outline_$(OUTLINE).tcl
MACRO_ARRANGEMENT := $(or $(OUTLINE_BASE),$(OUTLINE))
SETTINGS_FILES := --settings flow/settings.tcl $(addprefix --settings ,$(OUTLINE_FILES))
OUTLINE_SETTINGS := $(SETTINGS_FILES) --outline $(OUTLINE)

# Release 3.0, the 120 frames/s grade (OUTLINE=120fps): release 2.1's RTL synthesized
# and laid out again for 7.014 ns in the compact outline, with the same pins. Release 3.1
# (OUTLINE=spares) lays out the same netlist again with spare cells, and release 3.2
# (OUTLINE=metal) changes its metal. Release 4.0 (OUTLINE=power) lays out its own netlist,
# synthesized from release 3.2's copies with the rotation, as release 3.1 did.
GRADE_FUNC_SDC := constraints/dpf_120fps_func.sdc
ifneq ($(filter 120fps spares metal power,$(OUTLINE)),)
PNR_NETLIST := $(BUILD)/synth_120fps/dpf.v
PNR_SDC := $(GRADE_FUNC_SDC)
PNR_PIN_DEF := $(BUILD)/pnr_compact/1_floorplan.def
FUNC_SDC := $(GRADE_FUNC_SDC)
FUNC_PERIOD := 7.014
endif
ifeq ($(OUTLINE),power)
PNR_NETLIST := $(BUILD)/synth_power/dpf.v
endif

# Release 5.0 (OUTLINE=hd) lays out its own netlist at release 1.0's period with new pins,
# and its checks take its own copies with both memory depths.
ifeq ($(OUTLINE),hd)
PNR_NETLIST := $(BUILD)/synth_hd/dpf.v
XCHECK_RTL = $(HD_RTL)
EQCHECK_RTL = $(HD_RTL)
EQCHECK_HINTS = $(HD_SYNTH_DIR)/stages
EQCHECK_MEMORIES = $(HD_MEMORIES)
endif

# Release 6.0 (OUTLINE=hd60) lays out release 5.0's copies, synthesized at the grade's
# period, with release 5.0's pins.
ifeq ($(OUTLINE),hd60)
PNR_NETLIST := $(BUILD)/synth_hd60/dpf.v
PNR_SDC := $(GRADE_FUNC_SDC)
PNR_PIN_DEF := $(BUILD)/pnr_hd/1_floorplan.def
FUNC_SDC := $(GRADE_FUNC_SDC)
FUNC_PERIOD := 7.014
XCHECK_RTL = $(HD_RTL)
EQCHECK_RTL = $(HD_RTL)
EQCHECK_HINTS = $(HD60_SYNTH_DIR)/stages
EQCHECK_MEMORIES = $(HD_MEMORIES)
endif
FUNC_SDC ?= constraints/dpf_func.sdc
FUNC_PERIOD ?= 8.417

# releases 3.1 to 6.0 also time the scan capture, and model it for the chip
ifneq ($(filter spares metal power hd hd60,$(OUTLINE)),)
VIEW_MODES := func shift capture
LIBERTY_TEST_MODES := capture
endif

include eco/eco.mk
include grade/grade.mk
include eco/metal.mk
include eco/power.mk
include eco/hd.mk
include eco/hd60.mk
include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/power.mk
include tools/eco.mk
include tools/metal.mk
include tools/views.mk
include tools/checks_metal.mk
include model/cases.mk

ifeq ($(OUTLINE),hd)
signoff-outline early: hd-sources
endif

# release 2.1 also checks what the router touched, and release 3.0 its LEF against release 2.0's
ifeq ($(OUTLINE),eco)
OWN_CHECKS += eco-wires
endif
ifneq ($(filter 120fps spares metal power hd60,$(OUTLINE)),)
OWN_CHECKS += lef-compare
endif
ifneq ($(filter spares power hd hd60,$(OUTLINE)),)
OWN_CHECKS += spare-check spare-check-case
endif

# releases 4.0 to 6.0 also check that no SRAM clock stands behind the hole fill's clock gates,
# and releases 5.0 and 6.0 that no scan enable sink stands over 500 um from its driver
ifneq ($(filter power hd hd60,$(OUTLINE)),)
OWN_CHECKS += clock-tree-case
endif
ifneq ($(filter hd hd60,$(OUTLINE)),)
OWN_CHECKS += scan-enable-tree scan-enable-far-case
endif

# release 3.2 also checks the spares that it used, what the router touched, the capture of
# the changed register and the masks that changed
ifeq ($(OUTLINE),metal)
OWN_CHECKS += spare-check spare-check-case spare-change-case eco-wires eco-wires-case capture-test capture-test-case \
    mask-compare mask-compare-case
endif

# spare cells of release 3.1 against the plan, and the spare list of its views; release
# 3.2's against the change too
SPARE_CHECK = python3 scripts/check_spares.py $(SETTINGS_FILES) --chains $(FINAL_CHAINS) \
    $(if $(filter metal,$(OUTLINE)),--base $(BUILD)/pnr_spares/final.def)

.PHONY: spare-check spare-check-case
spare-check: $(FINAL_DEF) $(FINAL_CHAINS) scripts/check_spares.py
	$(SPARE_CHECK) --def $(FINAL_DEF)

ifneq ($(filter spares metal power hd hd60,$(OUTLINE)),)
views: $(VIEWS_DIR)/spare_cells.txt
endif

# power by group, unit and cell class from the sign-off run's table of instances, made
# after that run for releases 4.0 to 6.0
ifneq ($(filter power hd hd60,$(OUTLINE)),)
SIGNOFF_VIEWS += power-report
endif

.PHONY: power-report
power-report: $(BUILD)/signoff$(OUTLINE_SUFFIX)/power/instances.tsv scripts/power_breakdown.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/power_breakdown.py --instances $< \
	    --activity $(BUILD)/signoff$(OUTLINE_SUFFIX)/activity/activity.tcl > $(VIEWS_DIR)/power.txt
	head -n 9 $(VIEWS_DIR)/power.txt

# the scan enable tree in capture at the slow corner, a record of the designed trees of
# releases 4.0 to 6.0 beside release 3.1's, made with the views of each
ifneq ($(filter spares metal power hd hd60,$(OUTLINE)),)
SIGNOFF_VIEWS += scan-enable-tree
endif

.PHONY: scan-enable-tree
scan-enable-tree: $(FINAL_DEF) $(VIEWS_DIR)/spef/dpf_slow.spef scripts/scan_enable_tree.tcl constraints/dpf_capture.sdc
	mkdir -p $(VIEWS_DIR)/reports $(VIEWS_DIR)/logs
	SCAN_ENABLE_OUT=$(VIEWS_DIR)/reports/scan_enable_tree.txt SCAN_ENABLE_DEF=$(FINAL_DEF) \
	SCAN_ENABLE_FAR_FAIL=$(filter hd hd60,$(OUTLINE)) \
	SCAN_ENABLE_SPEF=$(VIEWS_DIR)/spef/dpf_slow.spef SCAN_ENABLE_SDC=constraints/dpf_capture.sdc \
	    $(STA_SHELL) -no_init -exit scripts/scan_enable_tree.tcl > $(VIEWS_DIR)/logs/scan_enable_tree.log 2>&1 \
	    || { grep -E 'SCAN-ENABLE-FAIL|Error' $(VIEWS_DIR)/logs/scan_enable_tree.log; exit 1; }
	cat $(VIEWS_DIR)/reports/scan_enable_tree.txt

# the far-sink rule of release 5.0 on release 4.0's routed layout, whose tree was built
# before the clock tree moved its gates, which the report must reject
.PHONY: scan-enable-far-case
scan-enable-far-case: $(BUILD)/pnr_power/final.def $(BUILD)/views_power/spef/dpf_slow.spef scripts/scan_enable_tree.tcl
	mkdir -p $(CHECKS_DIR)/scan_enable_case
	if SCAN_ENABLE_OUT=$(CHECKS_DIR)/scan_enable_case/scan_enable_tree.txt SCAN_ENABLE_DEF=$(BUILD)/pnr_power/final.def \
	    SCAN_ENABLE_SPEF=$(BUILD)/views_power/spef/dpf_slow.spef SCAN_ENABLE_SDC=constraints/dpf_capture.sdc \
	    SCAN_ENABLE_FAR_FAIL=1 $(STA_SHELL) -no_init -exit scripts/scan_enable_tree.tcl \
	    > $(CHECKS_DIR)/scan_enable_case/check.log 2>&1; then \
	    echo "release 4.0's far scan enable sinks not rejected"; exit 1; fi
	grep 'SCAN-ENABLE-FAIL: [0-9]* sinks over 500.0 um from their driver' $(CHECKS_DIR)/scan_enable_case/check.log

# release 3.2's change list and mask list
ifeq ($(OUTLINE),metal)
views: $(VIEWS_DIR)/change_list.txt $(VIEWS_DIR)/masks.txt
endif

# setup and hold through release 3.2's changed nets in func and capture at each corner
.PHONY: changed-paths
changed-paths: $(BUILD)/pnr_metal/final.def $(BUILD)/views_metal/spef/dpf_slow.spef scripts/changed_paths.tcl
	mkdir -p $(BUILD)/checks_metal/changed_paths
	@for mode in func capture; do \
	    for corner in slow typ fast; do \
	        PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_DEF=$(BUILD)/pnr_metal/final.def \
	        PATHS_SPEF=$(BUILD)/views_metal/spef/dpf_$$corner.spef \
	        PATHS_SDC=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo constraints/dpf_$$mode.sdc; fi) \
	        PATHS_NETS=$(BUILD)/pnr_metal/reports/metal_nets.txt PATHS_OUT=$(BUILD)/checks_metal/changed_paths/$${mode}_$$corner.txt \
	            $(STA_SHELL) -no_init -exit scripts/changed_paths.tcl > $(BUILD)/checks_metal/changed_paths/$${mode}_$$corner.log 2>&1 \
	            || { tail -3 $(BUILD)/checks_metal/changed_paths/$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cat $(BUILD)/checks_metal/changed_paths/*.txt

# the changed cells and nets on the layout, for the run record
.PHONY: metal-picture
metal-picture: $(BUILD)/pnr_metal/metal.png

$(BUILD)/pnr_metal/metal.png: $(BUILD)/pnr_metal/final.gds $(BUILD)/views_metal/change_list.txt flow/metal_picture.py
	$(PYTHON_EXE) flow/metal_picture.py --gds $(BUILD)/pnr_metal/final.gds --def $(BUILD)/pnr_metal/final.def \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --changes $(BUILD)/views_metal/change_list.txt \
	    --top dpf --out $@

$(VIEWS_DIR)/change_list.txt: $(FINAL_DEF) $(BUILD)/pnr_spares/final.def scripts/change_list.py
	mkdir -p $(@D)
	python3 scripts/change_list.py --before $(BUILD)/pnr_spares/final.def --after $(FINAL_DEF) --out $@

$(VIEWS_DIR)/spare_cells.txt: $(FINAL_DEF) $(FINAL_CHAINS) scripts/check_spares.py
	mkdir -p $(@D) $(CHECKS_DIR)
	$(SPARE_CHECK) --def $(FINAL_DEF) --list $@ > $(CHECKS_DIR)/spare_list.log

# a copy of the layout with one spare's input moved onto the rst_n net, which the check must reject
spare-check-case: $(FINAL_DEF) $(FINAL_CHAINS) scripts/check_spares.py
	mkdir -p $(CHECKS_DIR)/spare_case
	sed -e 's/ ( spare_00_nand2_2 A )//' -e 's/^\(    - rst_n ( PIN rst_n )\)/\1 ( spare_00_nand2_2 A )/' $(FINAL_DEF) \
	    > $(CHECKS_DIR)/spare_case/final.def
	[ $$(grep -c 'spare_00_nand2_2 A' $(CHECKS_DIR)/spare_case/final.def) = 1 ] && grep -q '^    - rst_n ( PIN rst_n ) ( spare_00_nand2_2 A )' $(CHECKS_DIR)/spare_case/final.def \
	    || { echo "the bad copy was not made"; exit 1; }
	if $(SPARE_CHECK) --def $(CHECKS_DIR)/spare_case/final.def > $(CHECKS_DIR)/spare_case/check.txt; then \
	    echo "spare input on rst_n not rejected"; exit 1; fi
	grep 'FAIL' $(CHECKS_DIR)/spare_case/check.txt
	grep -q 'FAIL  every spare input on a tie cell of its cluster' $(CHECKS_DIR)/spare_case/check.txt

# a copy of release 3.2's layout with the multiplexer's A1 moved from state[0] to state[1],
# which the check must reject
.PHONY: spare-change-case
spare-change-case: $(FINAL_DEF) $(FINAL_CHAINS) scripts/check_spares.py
	mkdir -p $(CHECKS_DIR)/spare_change_case
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	    text = text.replace(" ( spare_09_mux2_1 A1 )", "", 1); \
	    text = text.replace("\n    - _0649_ ", "\n    - _0649_ ( spare_09_mux2_1 A1 ) ", 1); \
	    open(sys.argv[2], "w").write(text)' $(FINAL_DEF) $(CHECKS_DIR)/spare_change_case/final.def
	[ $$(grep -c 'spare_09_mux2_1 A1' $(CHECKS_DIR)/spare_change_case/final.def) = 1 ] \
	    && grep -q '^    - _0649_ ( spare_09_mux2_1 A1 )' $(CHECKS_DIR)/spare_change_case/final.def \
	    || { echo "the bad copy was not made"; exit 1; }
	if $(SPARE_CHECK) --def $(CHECKS_DIR)/spare_change_case/final.def > $(CHECKS_DIR)/spare_change_case/check.txt; then \
	    echo "multiplexer input on state[1] not rejected"; exit 1; fi
	grep 'FAIL' $(CHECKS_DIR)/spare_change_case/check.txt
	grep -q 'FAIL  the used spares connected as planned' $(CHECKS_DIR)/spare_change_case/check.txt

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
	@echo "make signoff       rebuild both outlines to GDS, run the sign-off command and the own checks"
	@echo "make equiv         equivalence of the placed netlist with the RTL"
	@echo "make placement-picture  placed cells, channels and congestion in build/pnr/placement.png"
	@echo "make early         early sign-off on the placed DEF"
	@echo "make density       the kit's density rules on the unfilled layout (fails by design)"
	@echo "make feeds         signoff/dpf_feeds.toml (or dpf_compact_feeds.toml) from the final layout's straps"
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
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early$(OUTLINE_SUFFIX)

check-floorplan: place
	set -o pipefail; python3 flow/check_floorplan.py --def $(PLACED_DEF) $(OUTLINE_SETTINGS) \
	    | tee $(PNR_DIR)/reports/check_floorplan.txt

# the placed cells, channels and the gcells over capacity after placement
.PHONY: placement-picture
placement-picture: $(PNR_DIR)/placement.png

$(PNR_DIR)/placement.png: $(PNR_DIR)/reports/placed.rpt flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py --def $(PLACED_DEF) $(SETTINGS_FILES) --channels $(PNR_DIR)/channels.tcl \
	    --overflow $(PNR_DIR)/reports/placed_overflow.rpt --out $@

# supply feed points for sign-off's IR drop: the chip's TopMetal2 straps over the block
FEEDS_PITCH = 151.2
FEEDS_FIRST = 37.8
FEEDS_ARGS = --def $(FINAL_DEF) --source-name $(FINAL_DEF) --pitch $(FEEDS_PITCH) --first $(FEEDS_FIRST) \
    --out signoff/$(OUTLINE_NAME)_feeds.toml

# densities of the unfilled layout by the kit's rules; expected to fail on the minimum
# densities, which the chip's fill meets
.PHONY: density
density: $(FINAL_GDS) $(FINAL_DEF)
	signoff run signoff/$(OUTLINE_NAME)_density.toml --only drc --out $(BUILD)/signoff_density$(OUTLINE_SUFFIX)

.PHONY: feeds feeds-check
feeds: $(FINAL_DEF)
	python3 scripts/supply_feeds.py $(FEEDS_ARGS)

feeds-check: $(FINAL_DEF)
	python3 scripts/supply_feeds.py $(FEEDS_ARGS) --check

.PHONY: port-timing

# port timing of the Liberty models against the routed layout, one table a Liberty corner
port-timing: $(FINAL_DEF) $(VIEWS_DIR)/dpf.lef $(views_spef) $(views_liberty) scripts/port_timing.tcl \
    $(FUNC_SDC) constraints/dpf_common.sdc
	mkdir -p $(CHECKS_DIR)/port_timing
	@status=0; \
	for corner in $(LIBERTY_CORNERS); do \
	    PORT_CORNER=$$corner PORT_OUT=$(CHECKS_DIR)/port_timing PORT_DEF=$(FINAL_DEF) PORT_SDC=$(FUNC_SDC) \
	    PORT_SPEF=$(VIEWS_DIR)/spef/dpf_$$corner.spef PORT_LIB=$(VIEWS_DIR)/lib/dpf_$$corner.lib \
	    PORT_LEF=$(VIEWS_DIR)/dpf.lef $(STA_SHELL) -threads $(THREADS) -no_init -exit scripts/port_timing.tcl \
	        > $(CHECKS_DIR)/port_timing/$$corner.log 2>&1 || status=1; \
	    grep 'PORT-FAIL' $(CHECKS_DIR)/port_timing/$$corner.log; \
	    cat $(CHECKS_DIR)/port_timing/port_timing_$$corner.txt || status=1; \
	done; \
	exit $$status

# landing checks of one outline: placement, its equivalence with the RTL, the early
# sign-off run, and the floorplan and scan targets before and after stitching
.PHONY: ci-outline ci-run ci-summary
ci-outline: place equiv-placed early check-floorplan check-chains

CI_OUTLINES ?= frozen compact 120fps spares power hd hd60
ci_suffix = $(if $(filter frozen,$1),,_$1)

ci-run: cases-check mutants bench-taps eco-cases-check eco-bench-signoff grade-bench-signoff spares-bench-signoff \
    metal-cases-check metal-bench-signoff power-cases-check power-bench-signoff bench-power bench-power-access \
    hd-cases-check hd-bench-signoff bench-hd bench-hd-access hd60-bench-signoff bench-hd60
	for outline in $(CI_OUTLINES); do $(MAKE) --no-print-directory OUTLINE=$$outline ci-outline || exit 1; done

# release 2.1's design and bench on the patched copies
.PHONY: eco-bench-signoff
eco-bench-signoff: eco-sources
	signoff run signoff/dpf_eco.toml --only lock,design,bench --out $(BUILD)/signoff_eco_bench

# release 3.0's design and bench at 7.014 ns
.PHONY: grade-bench-signoff
grade-bench-signoff: grade-sources
	signoff run signoff/dpf_120fps.toml --only lock,design,bench --out $(BUILD)/signoff_120fps_bench

# release 3.1's lock, and the grade's design and bench under its configuration
.PHONY: spares-bench-signoff
spares-bench-signoff: grade-sources
	signoff run signoff/dpf_spares.toml --only lock,design,bench --out $(BUILD)/signoff_spares_bench

# release 3.2's design and bench on its patched copies
.PHONY: metal-bench-signoff
metal-bench-signoff: metal-sources
	signoff run signoff/dpf_metal.toml --only lock,design,bench --out $(BUILD)/signoff_metal_bench

# release 4.0's design and bench on its patched copies
.PHONY: power-bench-signoff
power-bench-signoff: power-sources
	signoff run signoff/dpf_power.toml --only lock,design,bench --out $(BUILD)/signoff_power_bench

# release 5.0's design and bench on its patched copies, with the HD workload
.PHONY: hd-bench-signoff
hd-bench-signoff: hd-sources
	signoff run signoff/dpf_hd.toml --only lock,design,bench --out $(BUILD)/signoff_hd_bench

# release 6.0's design and bench on release 5.0's copies at 7.014 ns
.PHONY: hd60-bench-signoff
hd60-bench-signoff: hd60-sources
	signoff run signoff/dpf_hd60.toml --only lock,design,bench --out $(BUILD)/signoff_hd60_bench

ci-summary:
	@python3 scripts/ci_summary.py --model $(BUILD)/model/test.txt \
	    --signoff $(BUILD)/signoff_mutants/report.json $(addprefix --bench-log ,$(BENCH_TAPS_LOGS) $(POWER_BENCH_LOGS) $(HD_BENCH_LOGS) $(HD60_BENCH_LOGS)) \
	    --eco-signoff $(BUILD)/signoff_eco_bench/report.json --grade-signoff $(BUILD)/signoff_120fps_bench/report.json \
	    --spares-signoff $(BUILD)/signoff_spares_bench/report.json --metal-signoff $(BUILD)/signoff_metal_bench/report.json \
	    --power-signoff $(BUILD)/signoff_power_bench/report.json --hd-signoff $(BUILD)/signoff_hd_bench/report.json \
	    --hd60-signoff $(BUILD)/signoff_hd60_bench/report.json \
	    $(foreach o,$(CI_OUTLINES),--early $o:$(BUILD)/signoff_early$(call ci_suffix,$o)/report.json \
	        $(foreach v,$(call equiv_verdicts,$(BUILD)/pnr$(call ci_suffix,$o)),--equiv $o:$v) \
	        --floorplan $o:$(BUILD)/pnr$(call ci_suffix,$o)/reports/check_floorplan.txt \
	        --floorplan $o:$(BUILD)/pnr$(call ci_suffix,$o)/reports/check_chains.txt)

ci: ci-run
	@$(MAKE) --no-print-directory -s ci-summary

# each SRAM's clock offset on its earliest capture register, and its reads and inputs by
# setup and hold slack, at the slow and fast corners (SRAM_PATHS_SDC to time another period)
SRAM_PATHS_SDC ?= $(FUNC_SDC)

.PHONY: sram-paths
sram-paths: $(FINAL_DEF) $(VIEWS_DIR)/spef/dpf_slow.spef $(VIEWS_DIR)/spef/dpf_fast.spef scripts/sram_paths.tcl
	mkdir -p $(CHECKS_DIR)/sram_paths
	@for corner in slow fast; do \
	    SRAM_CORNER=$$corner SRAM_DEF=$(FINAL_DEF) SRAM_SPEF=$(VIEWS_DIR)/spef/dpf_$$corner.spef SRAM_SDC=$(SRAM_PATHS_SDC) \
	    SRAM_OUT=$(CHECKS_DIR)/sram_paths/$$corner.txt $(STA_SHELL) -no_init -exit scripts/sram_paths.tcl \
	        > $(CHECKS_DIR)/sram_paths/$$corner.log 2>&1 \
	        || { grep -E 'SRAM-PATHS-FAIL|Error' $(CHECKS_DIR)/sram_paths/$$corner.log; exit 1; }; \
	    cat $(CHECKS_DIR)/sram_paths/$$corner.txt; \
	done

# register inputs by setup slack on the routed layout, the basis of the spare-cell distance
.PHONY: endpoint-slack
endpoint-slack: $(FINAL_DEF) $(VIEWS_DIR)/spef/dpf_slow.spef scripts/endpoint_slack.tcl
	SLACK_DEF=$(FINAL_DEF) SLACK_SPEF=$(VIEWS_DIR)/spef/dpf_slow.spef SLACK_SDC=$(FUNC_SDC) \
	    $(STA_SHELL) -threads $(THREADS) -no_init -exit scripts/endpoint_slack.tcl

# setup endpoints of the routed layout by path class, under a bound of slack (ns)
.PHONY: endpoint-classes
CLASS_BOUND ?= 1.2
endpoint-classes: $(FINAL_ODB) scripts/endpoint_classes.tcl
	$(pnr_env) CLASS_BOUND=$(CLASS_BOUND) $(LAYPNR_REPORT) -log $(PNR_DIR)/logs/classes.log scripts/endpoint_classes.tcl > /dev/null
	cat $(PNR_DIR)/reports/final_classes.rpt
