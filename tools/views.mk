BUILD ?= build
THREADS ?= 4
PNR_DIR ?= $(BUILD)/pnr
VIEWS_DIR ?= $(BUILD)/views
CHECKS_DIR ?= $(BUILD)/checks
LAYPNR ?= laypnr
POPPY ?= poppy
STA_SHELL ?= openroad
PYTHON_EXE ?= python3

# the routed layout and its chain definitions, from the flow
FINAL_ODB ?= $(PNR_DIR)/final.odb
FINAL_DEF ?= $(PNR_DIR)/final.def
FINAL_GDS ?= $(PNR_DIR)/final.gds
FINAL_CHAINS ?= $(PNR_DIR)/views/scan_chains.txt
FINAL_CHAINS_DEF ?= $(PNR_DIR)/views/scan_chains.def
FLOORPLAN_DEF ?= $(PNR_DIR)/1_floorplan.def

VIEW_CORNERS := slow typ fast
VIEW_MODES ?= func shift
LIBERTY_CORNERS := slow fast
# test modes whose timing the chip's models carry beside the functional one
LIBERTY_TEST_MODES ?=

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(if $(filter hd hd60,$(OUTLINE)),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v)
XCHECK_RTL ?= $(sort $(wildcard rtl/*.v))

views_spef := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/dpf_$(corner).spef)
views_liberty := $(foreach corner,$(LIBERTY_CORNERS),$(VIEWS_DIR)/lib/dpf_$(corner).lib)
views_test_liberty := $(foreach mode,$(LIBERTY_TEST_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(VIEWS_DIR)/lib/dpf_$(mode)_$(corner).lib))
views_sdc := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/dpf_$(mode).sdc)
views_timing := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/reports/$(mode)_$(corner).rpt))
views_all := $(VIEWS_DIR)/dpf.gds $(VIEWS_DIR)/dpf.lef $(VIEWS_DIR)/dpf.v $(VIEWS_DIR)/scan_chains.txt \
             $(VIEWS_DIR)/scan_chains.def $(views_spef) $(views_liberty) $(views_test_liberty) $(views_sdc) $(views_timing)

view_env = VIEWS_DB=$(FINAL_ODB) VIEWS_OUT=$(VIEWS_DIR)

# view_session(view, log, corner, mode, sdc files)
define view_session
	mkdir -p $(VIEWS_DIR)/logs
	$(view_env) VIEW=$1 VIEW_CORNER=$3 VIEW_MODE=$4 VIEW_SDC="$5" \
	    $(LAYPNR) -threads $(THREADS) -no_init -exit -log $(VIEWS_DIR)/logs/$2.log flow/views.tcl > /dev/null 2>&1 \
	    || (grep -E 'FLOW-FAIL|ERROR|Error' $(VIEWS_DIR)/logs/$2.log | tail -20; exit 1)
endef

.PHONY: views signoff checks xcheck xcheck-rtl xcheck-netlist scan-shift clock-tree outline topmetal2 weight-stage weight-stage-case

views: $(views_all)

$(VIEWS_DIR)/dpf.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# the chain definitions are written when the chains are stitched, ahead of the final database
$(FINAL_CHAINS) $(FINAL_CHAINS_DEF): $(FINAL_ODB)

$(VIEWS_DIR)/scan_chains.txt: $(FINAL_CHAINS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/scan_chains.def: $(FINAL_CHAINS_DEF)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dpf.lef $(VIEWS_DIR)/dpf.v &: $(FINAL_ODB) flow/views.tcl
	$(call view_session,abstract,abstract)

$(views_spef) &: $(FINAL_ODB) flow/views.tcl
	$(call view_session,spef,spef)

# the constraints of a mode: the functional ones are the layout's own
mode_sdc = $(if $(filter func,$1),$(FUNC_SDC),constraints/dpf_$1.sdc)

$(VIEWS_DIR)/lib/dpf_%.lib: $(VIEWS_DIR)/spef/dpf_%.spef $(FUNC_SDC) constraints/dpf_common.sdc flow/views.tcl
	$(call view_session,liberty,liberty_$*,$*,func,$(FUNC_SDC))

define test_liberty
$(VIEWS_DIR)/lib/dpf_$1_$2.lib: $(VIEWS_DIR)/spef/dpf_$2.spef $(call mode_sdc,$1) constraints/dpf_common.sdc flow/views.tcl
	$$(call view_session,liberty,liberty_$1_$2,$2,$1,$(call mode_sdc,$1))
endef
$(foreach mode,$(LIBERTY_TEST_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(eval $(call test_liberty,$(mode),$(corner)))))

define sdc_view
$(VIEWS_DIR)/sdc/dpf_$1.sdc: $(VIEWS_DIR)/spef/dpf_slow.spef $(call mode_sdc,$1) constraints/dpf_common.sdc flow/views.tcl
	$$(call view_session,sdc,sdc_$1,slow,$1,$(call mode_sdc,$1))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,$(mode))))

define timing_report
$(VIEWS_DIR)/reports/$1_$2.rpt: $(VIEWS_DIR)/spef/dpf_$2.spef $(call mode_sdc,$1) constraints/dpf_common.sdc flow/views.tcl
	$$(call view_session,timing,timing_$1_$2,$2,$1,$(call mode_sdc,$1))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

# checks of the final layout and netlist

# simulate(log, pass line, arguments): the run must end well, on the pass line
define simulate
	mkdir -p $(dir $1)
	@$(POPPY) sim --threads $(THREADS) $3 > $1 2>&1; status=$$?; \
	last=$$(grep -v '^poppy: warning' $1 | tail -n 1); echo "$$last"; \
	[ $$status = 0 ] && [ "$$last" = "$2" ]
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK_RTL) tb/dpf_xcheck_tb.sv
	$(call simulate,$(CHECKS_DIR)/xcheck/rtl.log,XCHECK PASS,-DFUNCTIONAL $(XCHECK_RTL) $(KIT_MODELS) \
	    tb/dpf_xcheck_tb.sv --top dpf_xcheck_tb --seed 1)

xcheck-netlist: $(VIEWS_DIR)/dpf.v tb/dpf_xcheck_tb.sv
	$(call simulate,$(CHECKS_DIR)/xcheck/netlist.log,XCHECK PASS,-nospecify $(KIT_MODELS) $(VIEWS_DIR)/dpf.v \
	    tb/dpf_xcheck_tb.sv --top dpf_xcheck_tb --seed 1)

scan-shift: $(VIEWS_DIR)/dpf.v $(VIEWS_DIR)/scan_chains.txt tb/dpf_scan_tb.sv scripts/scan_chains.py
	mkdir -p $(CHECKS_DIR)/scan
	$(PYTHON_EXE) scripts/scan_chains.py $(VIEWS_DIR)/scan_chains.txt --plusargs $(CHECKS_DIR)/scan/lengths.f
	$(call simulate,$(CHECKS_DIR)/scan/shift.log,SCAN PASS,-nospecify -f $(CHECKS_DIR)/scan/lengths.f $(KIT_MODELS) \
	    $(VIEWS_DIR)/dpf.v tb/dpf_scan_tb.sv --top dpf_scan_tb --seed 1)

clock-tree: $(FINAL_DEF) $(views_spef) scripts/clock_tree.tcl
	mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        rm -f $(CHECKS_DIR)/clock/$${mode}_$$corner.txt; \
	        CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_OUT=$(CHECKS_DIR)/clock CLOCK_DEF=$(FINAL_DEF) \
	        CLOCK_SPEF=$(VIEWS_DIR)/spef/dpf_$$corner.spef CLOCK_SDC=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo constraints/dpf_$$mode.sdc; fi) \
	            $(STA_SHELL) -no_init -exit scripts/clock_tree.tcl > $(CHECKS_DIR)/clock/$${mode}_$$corner.log 2>&1 || status=1; \
	        grep 'CLOCK-FAIL' $(CHECKS_DIR)/clock/$${mode}_$$corner.log; \
	        cat $(CHECKS_DIR)/clock/$${mode}_$$corner.txt || status=1; \
	    done; \
	done; \
	exit $$status

outline: $(FINAL_DEF) $(FLOORPLAN_DEF) scripts/check_outline.py
	$(PYTHON_EXE) scripts/check_outline.py --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) $(OUTLINE_SETTINGS)

topmetal2: $(FINAL_GDS) scripts/check_topmetal2.py
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_GDS) --top dpf

weight-stage: $(FINAL_DEF) $(VIEWS_DIR)/spef/dpf_slow.spef scripts/weight_stage.tcl
	mkdir -p $(CHECKS_DIR)/weight_stage
	WEIGHT_OUT=$(CHECKS_DIR)/weight_stage WEIGHT_DEF=$(FINAL_DEF) WEIGHT_SPEF=$(VIEWS_DIR)/spef/dpf_slow.spef \
	WEIGHT_SDC=$(FUNC_SDC) WEIGHT_PERIOD=$(FUNC_PERIOD) $(STA_SHELL) -no_init -exit scripts/weight_stage.tcl \
	    > $(CHECKS_DIR)/weight_stage/check.log 2>&1; status=$$?; \
	grep -E 'WEIGHT' $(CHECKS_DIR)/weight_stage/check.log; exit $$status

# the bad inputs of weight-stage: this target passes only when the check rejects each
WEIGHT_CASES := $(sort $(wildcard tests/cases/weight_stage/*.sdc))

weight-stage-case: $(FINAL_DEF) $(VIEWS_DIR)/spef/dpf_slow.spef scripts/weight_stage.tcl $(WEIGHT_CASES)
	@mkdir -p $(CHECKS_DIR)/weight_stage_case
	@[ -n "$(WEIGHT_CASES)" ] || { echo "no bad inputs in tests/cases/weight_stage"; exit 1; }
	@status=0; \
	for case in $(WEIGHT_CASES); do \
	    log=$(CHECKS_DIR)/weight_stage_case/$$(basename $$case .sdc).log; \
	    WEIGHT_OUT=$(CHECKS_DIR)/weight_stage_case WEIGHT_DEF=$(FINAL_DEF) WEIGHT_SPEF=$(VIEWS_DIR)/spef/dpf_slow.spef \
	    WEIGHT_SDC=$$case WEIGHT_PERIOD=$(FUNC_PERIOD) $(STA_SHELL) -no_init -exit scripts/weight_stage.tcl > $$log 2>&1; \
	    if grep -q 'WEIGHT-FAIL' $$log && ! grep -q 'WEIGHT PASS' $$log; then \
	        echo "$$case rejected: $$(grep 'WEIGHT-FAIL' $$log)"; \
	    else \
	        echo "$$case not rejected"; status=1; \
	    fi; \
	done; \
	exit $$status

OWN_CHECKS := xcheck-rtl xcheck-netlist scan-shift clock-tree outline topmetal2 weight-stage feeds-check \
    equiv-final

# a copy of the layout with one SRAM's clock behind a clock gate, which the clock-tree
# check must reject
.PHONY: clock-tree-case
clock-tree-case: $(FINAL_DEF) $(views_spef) scripts/clock_tree.tcl scripts/gated_sram_case.py
	mkdir -p $(CHECKS_DIR)/clock_case
	python3 scripts/gated_sram_case.py --def $(FINAL_DEF) --out $(CHECKS_DIR)/clock_case/final.def
	if CLOCK_CORNER=typ CLOCK_MODE=func CLOCK_OUT=$(CHECKS_DIR)/clock_case CLOCK_DEF=$(CHECKS_DIR)/clock_case/final.def \
	    CLOCK_SPEF=$(VIEWS_DIR)/spef/dpf_typ.spef CLOCK_SDC=$(FUNC_SDC) \
	    $(STA_SHELL) -no_init -exit scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_case/check.log 2>&1; then \
	    echo "SRAM clock behind a gate not rejected"; exit 1; fi
	grep 'CLOCK-FAIL: 1 SRAM clock pins behind a clock gate' $(CHECKS_DIR)/clock_case/check.log

# every own check runs, and the target fails if any of them failed
checks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1 || { status=1; failed="$$failed $$check"; }; \
	    printf '%-16s %s\n' $$check "$$(grep -v '^make' $(CHECKS_DIR)/$$check.log | tail -n 1)"; \
	done; \
	[ $$status = 0 ] || echo "failed:$$failed"; \
	exit $$status

SIGNOFF_FLAGS ?=

SIGNOFF_OUTLINES ?= frozen compact eco 120fps spares metal power hd hd60

# Outlines whose sign-off runs go side by side once every layout is built, each lane a
# comma-separated list taken in order. Three runs at once fit the machine's memory (a run
# takes up to 13 GB while the kit's DRC deck runs).
SIGNOFF_LANES ?= hd60,120fps,compact hd,frozen,metal power,spares,eco
SIGNOFF_LOGS := $(BUILD)/signoff_logs

.PHONY: signoff-outline

# every outline is rebuilt to its views in turn, then judged in its lane, and the target
# fails if any of them failed
signoff:
	@$(MAKE) --no-print-directory eco-sources grade-sources metal-sources metal-synth power-sources power-synth \
	    hd-sources hd-synth hd60-sources hd60-synth
	@for outline in $(SIGNOFF_OUTLINES); do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline gds views || exit 1; \
	done
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@for lane in $(SIGNOFF_LANES); do \
	    ( for outline in $$(echo $$lane | tr , ' '); do \
	        $(MAKE) --no-print-directory OUTLINE=$$outline PREBUILT=1 signoff-outline > $(SIGNOFF_LOGS)/$$outline.log 2>&1; \
	        echo $$? > $(SIGNOFF_LOGS)/$$outline.status; \
	    done ) & \
	done; \
	wait
	@status=0; \
	for outline in $(SIGNOFF_OUTLINES); do \
	    cat $(SIGNOFF_LOGS)/$$outline.log; \
	    [ "$$(cat $(SIGNOFF_LOGS)/$$outline.status 2>/dev/null)" = 0 ] || { echo "$$outline failed"; status=1; }; \
	done; \
	exit $$status

# The sign-off command builds its faults with make in copies of the project, where every
# stamp must be checked again, so it runs without the lane's PREBUILT.
signoff-outline: $(FINAL_GDS) $(FINAL_DEF) $(FINAL_ODB)
	@status=0; \
	env -u PREBUILT -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	    signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff$(OUTLINE_SUFFIX) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory views $(SIGNOFF_VIEWS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory port-timing || status=1; \
	exit $$status
