SHELL := /bin/bash
BUILD ?= build
KERNEL_TAPS ?= 25
THREADS ?= 4

# the default shape builds in build/synth, the others beside it
SYNTH_TAPS ?= 13 21 25
synth_dir = $(BUILD)/synth$(if $(filter $(KERNEL_TAPS),$(1)),,$(1))
SYNTH_DIR := $(call synth_dir,$(KERNEL_TAPS))
SYNTH_NETLIST := $(SYNTH_DIR)/dpf.v

SYNTH_RTL := $(sort $(wildcard rtl/*.v))
SYNTH_INPUTS := $(SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl

NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR ?= $(dir $(NETLIST))eqcheck
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_RTL ?= $(SYNTH_RTL)
# inputs held at a value in both jobs, such as "scan_en: 0" for a scan-inserted netlist
EQCHECK_CONSTANTS ?=
EQCHECK_REMOVE_PORTS ?=
EQCHECK_CONTROL_RULE ?= on
EQCHECK_MEMORIES ?= RM_IHPSG13_1P_512x64_c2_bm_bist

# the verdicts of the equivalence runs in a folder, one file a test_mode value, each
# holding 'equal' or 'not proved equal'
equiv_verdicts = $(foreach mode,0 1,$(1)/eqcheck/verdict_test_mode_$(mode).txt)

.PHONY: synth cells equiv FORCE

synth: $(SYNTH_NETLIST)

# a stage reruns when the content of its inputs changes, not their dates
$(sort $(foreach taps,$(SYNTH_TAPS) $(KERNEL_TAPS),$(call synth_dir,$(taps))/inputs.sha256)): $(REMAKE)
	mkdir -p $(@D)
	sha256sum $(SYNTH_INPUTS) > $@.new
	echo "KERNEL_TAPS $(or $(patsubst synth%,%,$(notdir $(@D))),$(KERNEL_TAPS))" >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define run_synth
	rm -rf $(@D)/stages && mkdir -p $(@D)
	set -o pipefail; THREADS=$(THREADS) gatesyn tools/synth.tcl $(@D) $(1) 2>&1 | tee $(@D)/synth.log
endef

$(BUILD)/synth/dpf.v: $(BUILD)/synth/inputs.sha256
	$(call run_synth,$(KERNEL_TAPS))

$(foreach taps,$(sort $(filter-out $(KERNEL_TAPS),$(SYNTH_TAPS))),$(BUILD)/synth$(taps)/dpf.v): $(BUILD)/synth%/dpf.v: $(BUILD)/synth%/inputs.sha256
	$(call run_synth,$*)

# per-unit counts at every accepted kernel size
cells: $(foreach taps,$(SYNTH_TAPS),$(call synth_dir,$(taps))/dpf.v)
	cat $(foreach taps,$(SYNTH_TAPS),$(call synth_dir,$(taps))/units.rpt) | tee $(BUILD)/synth/cells.rpt

equiv: $(NETLIST)
	THREADS=$(THREADS) EQCHECK_CONSTANTS="$(EQCHECK_CONSTANTS)" EQCHECK_REMOVE_PORTS="$(EQCHECK_REMOVE_PORTS)" EQCHECK_CONTROL_RULE="$(EQCHECK_CONTROL_RULE)" EQCHECK_MEMORIES="$(EQCHECK_MEMORIES)" tools/eqcheck.sh $(NETLIST) $(EQCHECK_DIR) $(KERNEL_TAPS) $(EQCHECK_HINTS) -- $(EQCHECK_RTL)

# Release 2.1's patched RTL copies through the same script, for release 2.1 with the
# released constraints and for release 3.0 with the grade's, and release 3.2's copies
# with the grade's, as are release 4.0's.
# patched_synth(folder, constraints, folder of the copies, memory macros if not the 512-word one)
define patched_synth
$(1)/inputs.sha256: $(REMAKE) $(3)/applied
	mkdir -p $$(@D)
	sha256sum $$$$(LC_ALL=C ls $(3)/rtl/*.v) $(wildcard constraints/*.sdc) tools/synth.tcl > $$@.new
	echo "KERNEL_TAPS $(KERNEL_TAPS)$(if $(4), $(4))" >> $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(1)/dpf.v: $(1)/inputs.sha256
	rm -rf $$(@D)/stages
	set -o pipefail; THREADS=$(THREADS) gatesyn tools/synth.tcl $$(@D) $(KERNEL_TAPS) $(3)/rtl $(2) $(if $(4),"$(4)") 2>&1 | tee $$(@D)/synth.log
endef

ECO_SYNTH_DIR := $(BUILD)/synth_eco
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/dpf.v
$(eval $(call patched_synth,$(ECO_SYNTH_DIR),,$(ECO_DIR)))

GRADE_SYNTH_DIR := $(BUILD)/synth_120fps
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/dpf.v
$(eval $(call patched_synth,$(GRADE_SYNTH_DIR),$(GRADE_FUNC_SDC),$(ECO_DIR)))

METAL_SYNTH_DIR := $(BUILD)/synth_metal
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/dpf.v
$(eval $(call patched_synth,$(METAL_SYNTH_DIR),$(GRADE_FUNC_SDC),$(METAL_DIR)))

POWER_SYNTH_DIR := $(BUILD)/synth_power
POWER_SYNTH_NETLIST := $(POWER_SYNTH_DIR)/dpf.v
$(eval $(call patched_synth,$(POWER_SYNTH_DIR),$(GRADE_FUNC_SDC),$(POWER_DIR)))

.PHONY: eco-synth grade-synth metal-synth power-synth
eco-synth: $(ECO_SYNTH_NETLIST)
grade-synth: $(GRADE_SYNTH_NETLIST)
metal-synth: $(METAL_SYNTH_NETLIST)
power-synth: $(POWER_SYNTH_NETLIST)

# release 5.0's copies at release 1.0's period, with both memory depths
HD_MEMORIES := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
HD_SYNTH_DIR := $(BUILD)/synth_hd
HD_SYNTH_NETLIST := $(HD_SYNTH_DIR)/dpf.v
$(eval $(call patched_synth,$(HD_SYNTH_DIR),constraints/dpf_func.sdc,$(HD_DIR),$(HD_MEMORIES)))

.PHONY: hd-synth
hd-synth: $(HD_SYNTH_NETLIST)

# release 6.0's copies are release 5.0's, synthesized at the 120 frames/s grade's period
HD60_SYNTH_DIR := $(BUILD)/synth_hd60
HD60_SYNTH_NETLIST := $(HD60_SYNTH_DIR)/dpf.v
$(eval $(call patched_synth,$(HD60_SYNTH_DIR),$(GRADE_FUNC_SDC),$(HD_DIR),$(HD_MEMORIES)))

.PHONY: hd60-synth
hd60-synth: $(HD60_SYNTH_NETLIST)
