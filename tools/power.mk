# power at a stage (POWER_STAGE=6_cts) with the workload's activity from a sign-off run of
# the same function (POWER_ACTIVITY), for judging a change before routing. OpenROAD's timer
# stands in for laypnr's here: on release 3.1's routed layout laypnr gave the flops' clock
# pins half the internal power that the sign-off's timer gives (86.7 mW in all against 94.8).
POWER_STAGE ?= 6_cts
POWER_ACTIVITY ?= $(BUILD)/signoff_metal/activity/activity.tcl
POWER_SPEF ?=
# release 3.2's activity stands in for the ring memories' by scaling W1's
POWER_RING_SCALE ?= $(if $(filter $(BUILD)/signoff_metal/%,$(POWER_ACTIVITY)),1,0)
.PHONY: power-estimate
power-estimate: $(PNR_DIR)/$(POWER_STAGE).odb flow/power_estimate.tcl scripts/power_breakdown.py
	@[ -f $(POWER_ACTIVITY) ] || { echo "no activity at $(POWER_ACTIVITY): run the sign-off of release 3.2 first"; exit 1; }
	$(pnr_env) POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) POWER_RING_SCALE=$(POWER_RING_SCALE) \
	    openroad -no_splash -no_init -threads 4 -exit flow/power_estimate.tcl > $(PNR_DIR)/logs/power_$(POWER_STAGE).log 2>&1 \
	    || { grep -E 'FLOW-FAIL|ERROR|Error' $(PNR_DIR)/logs/power_$(POWER_STAGE).log | tail -20; exit 1; }
	python3 scripts/power_breakdown.py --instances $(PNR_DIR)/reports/power_$(POWER_STAGE)_instances.rpt \
	    --def $(PNR_DIR)/$(POWER_STAGE).def --activity $(POWER_ACTIVITY) \
	    | tee $(PNR_DIR)/reports/power_$(POWER_STAGE)_breakdown.txt
