# Release 2.1: the functional ECO, a stage on the compact outline's routed database.
# OUTLINE=eco builds in build/pnr_eco from build/pnr_compact, which make eco builds first.
ifeq ($(OUTLINE),eco)
ECO_BASE := $(BUILD)/pnr_compact/final
ECO_CONE := $(PNR_DIR)/cone.tcl
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# the chains, the floorplan and the reference of the checks are those of the patched release
FINAL_CHAINS := $(BUILD)/pnr_compact/views/scan_chains.txt
FINAL_CHAINS_DEF := $(BUILD)/pnr_compact/views/scan_chains.def
FLOORPLAN_DEF := $(BUILD)/pnr_compact/1_floorplan.def
XCHECK_RTL := $(ECO_RTL)
EQCHECK_RTL = $(ECO_RTL)
EQCHECK_HINTS = $(ECO_SYNTH_DIR)/stages

# the changed registers' cones in the resynthesized netlist
$(ECO_CONE): $(ECO_SYNTH_NETLIST) flow/eco_cone.py
	mkdir -p $(PNR_DIR)/reports
	set -o pipefail; python3 flow/eco_cone.py --netlist $(ECO_SYNTH_NETLIST) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --macro RM_IHPSG13_1P_512x64_c2_bm_bist $(foreach register,$(ECO_REGISTERS),--register '$(register)') --out $@ \
	    | tee $(PNR_DIR)/reports/cone.rpt

pnr_inputs_functional_eco := flow/functional_eco.tcl flow/outline_compact.tcl $(ECO_BASE).odb $(ECO_CONE) $(PNR_SDC)
$(PNR_DIR)/functional_eco.stamp: $(ECO_BASE).odb $(ECO_CONE)

# takes the place of the released flow's routed ECO stage
$(PNR_DIR)/10_eco.odb: $(PNR_DIR)/functional_eco.stamp
	rm -f $@
	$(pnr_env) PNR_ECO_BASE=$(ECO_BASE) PNR_ECO_CONE=$(ECO_CONE) $(LAYPNR) -threads $(PNR_THREADS) -no_init \
	    --no-guess --allow $(LAYPNR_ALLOW) -exit -log $(PNR_DIR)/logs/10_eco.log flow/functional_eco.tcl > /dev/null 2>&1 \
	    || (grep -E 'FLOW-FAIL|ERROR|Error|ends: fail' $(PNR_DIR)/logs/10_eco.log | tail -20; exit 1)
	cat $(PNR_DIR)/reports/functional_eco.rpt
endif

# the compact database, then the ECO on it, to the GDS
.PHONY: eco
eco:
	$(MAKE) --no-print-directory OUTLINE=compact route
	$(MAKE) --no-print-directory OUTLINE=eco gds
