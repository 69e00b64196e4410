BUILD ?= build
SIM_DIR ?= $(BUILD)/sim
SIM_THREADS ?= 3
VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing -Wno-fatal -DFUNCTIONAL --build-jobs $(SIM_THREADS)

SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_RTL ?= $(wildcard rtl/*.v) $(wildcard tb/cells/*.v) $(SRAM_MODELS)
BENCH_TB ?= tb/dpf_tb.sv
BENCH_ROOT ?= .

BENCH_RUNS = workload dr1_idle dr2_borders dr3_frames dr4_weights dr6_gaps config bypass malformed reset random_1 random_2

# bench_build(variant, rtl files, bench file)
define bench_build
$(SIM_DIR)/$1/obj/dpf_tb: $2 $3
	mkdir -p $(SIM_DIR)/$1
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module dpf_tb --Mdir $(SIM_DIR)/$1/obj -o dpf_tb $2 $3 > $(SIM_DIR)/$1/build.log 2>&1 || (tail -30 $(SIM_DIR)/$1/build.log; exit 1)
endef

# bench_runs(variants)
define bench_runs
	@status=0; \
	for variant in $1; do \
	    mkdir -p $(SIM_DIR)/$$variant/runs; \
	    for run in $(BENCH_RUNS); do \
	        case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
	        log=$(abspath $(SIM_DIR))/$$variant/runs/$$run.log; \
	        start=$$(date +%s.%N); \
	        (cd $(BENCH_ROOT) && $(abspath $(SIM_DIR))/$$variant/obj/dpf_tb $$args > $$log 2>&1); \
	        end=$$(date +%s.%N); \
	        last=$$(grep -v '^- ' $$log | tail -n 1); \
	        printf '%-7s %-24s %6.1f s  %s\n' $$variant "$$args" $$(awk "BEGIN { print $$end - $$start }") "$$last"; \
	        if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	    done; \
	done; \
	exit $$status
endef

.PHONY: bench bench-taps

$(eval $(call bench_build,taps25,$(BENCH_RTL),$(BENCH_TB)))

bench: $(SIM_DIR)/taps25/obj/dpf_tb
	$(call bench_runs,taps25)

# other kernel sizes: copies of dpf.v and the bench with their defaults changed
TAPS_RTL = $(filter-out rtl/dpf.v,$(BENCH_RTL))

$(SIM_DIR)/taps%/dpf.v: rtl/dpf.v
	mkdir -p $(@D)
	sed -E 's/(parameter[[:space:]]+(integer[[:space:]]+)?KERNEL_TAPS[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' $< > $@
	grep -Eq 'KERNEL_TAPS[[:space:]]*=[[:space:]]*$*' $@

$(SIM_DIR)/taps%/dpf_tb.sv: $(BENCH_TB)
	mkdir -p $(@D)
	sed -E 's/(localparam int KERNEL_TAPS = )[0-9]+/\1$*/' $< > $@
	grep -q 'localparam int KERNEL_TAPS = $*;' $@

$(eval $(call bench_build,taps13,$(TAPS_RTL) $(SIM_DIR)/taps13/dpf.v,$(SIM_DIR)/taps13/dpf_tb.sv))
$(eval $(call bench_build,taps21,$(TAPS_RTL) $(SIM_DIR)/taps21/dpf.v,$(SIM_DIR)/taps21/dpf_tb.sv))

BENCH_TAPS_LOGS = $(foreach variant,taps13 taps21,$(foreach run,$(BENCH_RUNS),$(SIM_DIR)/$(variant)/runs/$(run).log))

bench-taps: $(SIM_DIR)/taps13/obj/dpf_tb $(SIM_DIR)/taps21/obj/dpf_tb
	$(call bench_runs,taps13 taps21)

# four-state runs, in which the bench's assertions also catch unknown outputs after reset
POPPY ?= poppy
BENCH_4STATE_RUNS ?= reset dr1_idle

.PHONY: bench-4state
bench-4state:
	@mkdir -p $(SIM_DIR)/4state
	@status=0; \
	for run in $(BENCH_4STATE_RUNS); do \
	    log=$(abspath $(SIM_DIR))/4state/$$run.log; \
	    (cd $(BENCH_ROOT) && $(POPPY) sim -DFUNCTIONAL $(abspath $(BENCH_RTL) $(BENCH_TB)) --top dpf_tb +test=$$run > $$log 2>&1) || status=1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    printf '%-7s %-24s %s\n' 4state "+test=$$run" "$$last"; \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	exit $$status

# release 2.1: the patched bench runs the ECO configuration's plusargs and eco_invalid
# alone on the patched RTL, and eco_invalid alone on the released RTL, where it must fail
ECO_BENCH_TB = $(ECO_DIR)/tb/dpf_tb.sv

$(ECO_BENCH_TB) $(ECO_DIR)/design.json: $(ECO_DIR)/applied

$(eval $(call bench_build,eco,$(ECO_RTL) $(wildcard tb/cells/*.v) $(SRAM_MODELS),$(ECO_BENCH_TB)))
$(eval $(call bench_build,eco_released,$(BENCH_RTL),$(ECO_BENCH_TB)))

# eco_bench_runs(variant, file with the plusargs of one run a line)
define eco_bench_runs
	@status=0; \
	mkdir -p $(SIM_DIR)/$1/runs; \
	while read -r args; do \
	    log=$(abspath $(SIM_DIR))/$1/runs/$$(echo $$args | tr -d + | tr ' /' ',_').log; \
	    start=$$(date +%s.%N); \
	    (cd $(BENCH_ROOT) && $(abspath $(SIM_DIR))/$1/obj/dpf_tb $$args < /dev/null > $$log 2>&1); \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    printf '%-12s %-30s %6.1f s  %s\n' $1 "$$args" $$(awk "BEGIN { print $$end - $$start }") "$$last"; \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done < $2; \
	exit $$status
endef

.PHONY: bench-eco bench-eco-released

bench-eco: $(SIM_DIR)/eco/obj/dpf_tb $(ECO_DIR)/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(ECO_DIR)/design.json > $(SIM_DIR)/eco/runs.txt
	echo +test=eco_invalid >> $(SIM_DIR)/eco/runs.txt
	$(call eco_bench_runs,eco,$(SIM_DIR)/eco/runs.txt)

bench-eco-released: $(SIM_DIR)/eco_released/obj/dpf_tb
	echo +test=eco_invalid > $(SIM_DIR)/eco_released/runs.txt
	$(call eco_bench_runs,eco_released,$(SIM_DIR)/eco_released/runs.txt)

# release 3.2: the patched bench runs the metal configuration's plusargs and metal_config
# alone on the patched RTL, and metal_config alone on release 2.1's RTL, where it must fail
METAL_BENCH_TB = $(METAL_DIR)/tb/dpf_tb.sv

$(METAL_BENCH_TB) $(METAL_DIR)/design.json: $(METAL_DIR)/applied

$(eval $(call bench_build,metal,$(METAL_RTL) $(wildcard tb/cells/*.v) $(SRAM_MODELS),$(METAL_BENCH_TB)))
$(eval $(call bench_build,metal_released,$(ECO_RTL) $(wildcard tb/cells/*.v) $(SRAM_MODELS),$(METAL_BENCH_TB)))

.PHONY: bench-metal bench-metal-released bench-metal-netlist

bench-metal: $(SIM_DIR)/metal/obj/dpf_tb $(METAL_DIR)/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(METAL_DIR)/design.json > $(SIM_DIR)/metal/runs.txt
	echo +test=metal_config >> $(SIM_DIR)/metal/runs.txt
	$(call eco_bench_runs,metal,$(SIM_DIR)/metal/runs.txt)

bench-metal-released: $(SIM_DIR)/metal_released/obj/dpf_tb
	echo +test=metal_config > $(SIM_DIR)/metal_released/runs.txt
	$(call eco_bench_runs,metal_released,$(SIM_DIR)/metal_released/runs.txt)

# metal_config on a routed netlist (NETLIST=.../dpf.v), four-state from X with the kit's
# cell models; the log is named after the netlist's folder
METAL_NETLIST_LOG = $(abspath $(SIM_DIR))/metal_netlist/$(notdir $(patsubst %/,%,$(dir $(NETLIST)))).log

bench-metal-netlist: $(METAL_BENCH_TB)
	@[ "$(origin NETLIST)" = "command line" ] && [ -f "$(NETLIST)" ] \
	    || { echo "give a routed netlist: make bench-metal-netlist NETLIST=build/views_spares/dpf.v"; exit 1; }
	@mkdir -p $(SIM_DIR)/metal_netlist
	@start=$$(date +%s.%N); \
	(cd $(BENCH_ROOT) && $(POPPY) sim --threads $(SIM_THREADS) -nospecify $(abspath $(KIT_MODELS) $(NETLIST) $(METAL_BENCH_TB)) \
	    --top dpf_tb +test=metal_config < /dev/null > $(METAL_NETLIST_LOG) 2>&1); status=$$?; \
	end=$$(date +%s.%N); \
	last=$$(grep -v -e '^- ' -e '^poppy: warning' $(METAL_NETLIST_LOG) | tail -n 1); \
	printf '%-12s %-30s %6.1f s  %s\n' netlist "$(NETLIST)" $$(awk "BEGIN { print $$end - $$start }") "$$last"; \
	[ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(METAL_NETLIST_LOG)

# release 4.0: release 3.2's bench, copied unchanged, runs the power configuration's plusargs
# and the directed cases of the ring on the rotated RTL. The bench reads its cases from
# release 3.2's folder, so these are named by a path relative to it.
POWER_BENCH_TB = $(POWER_DIR)/tb/dpf_tb.sv

$(POWER_BENCH_TB) $(POWER_DIR)/design.json: $(POWER_DIR)/applied

$(eval $(call bench_build,power,$(POWER_RTL) $(wildcard tb/cells/*.v) $(SRAM_MODELS),$(POWER_BENCH_TB)))

.PHONY: bench-power

bench-power: $(SIM_DIR)/power/obj/dpf_tb $(POWER_DIR)/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(POWER_DIR)/design.json > $(SIM_DIR)/power/runs.txt
	for name in $(POWER_DIRECTED_RUNS); do echo +test=../../power/taps$(KERNEL_TAPS)/$$name; done >> $(SIM_DIR)/power/runs.txt
	$(call eco_bench_runs,power,$(SIM_DIR)/power/runs.txt)

POWER_BENCH_LOGS = $(foreach name,$(POWER_DIRECTED_RUNS),$(SIM_DIR)/power/runs/test=.._.._power_taps$(KERNEL_TAPS)_$(name).log)

# the directed cases alone, on release 3.2's RTL as well, where they pass too because
# the ports see the same values
$(eval $(call bench_build,power_released,$(METAL_RTL) $(wildcard tb/cells/*.v) $(SRAM_MODELS),$(POWER_BENCH_TB)))

.PHONY: bench-power-released
bench-power-released: $(SIM_DIR)/power_released/obj/dpf_tb
	for name in $(POWER_DIRECTED_RUNS); do echo +test=../../power/taps$(KERNEL_TAPS)/$$name; done > $(SIM_DIR)/power_released/runs.txt
	$(call eco_bench_runs,power_released,$(SIM_DIR)/power_released/runs.txt)

# release 4.0's memory accesses: the same bench with tb/dpf_ring_checks.sv bound into the
# rotated RTL, on the workload and the directed cases of the ring. The checks print their
# verdict after the bench's, so the bench's last line is found without their lines.
POWER_ACCESS_RUNS = +test=workload $(foreach name,$(POWER_DIRECTED_RUNS),+test=../../power/taps$(KERNEL_TAPS)/$(name))

$(eval $(call bench_build,power_access,$(POWER_RTL) $(wildcard tb/cells/*.v) $(SRAM_MODELS),$(POWER_BENCH_TB) tb/dpf_ring_checks.sv))

# access_bench_runs(variant, plusargs of one run each, without spaces)
define access_bench_runs
	@mkdir -p $(SIM_DIR)/$1/runs
	@status=0; \
	for args in $2; do \
	    log=$(abspath $(SIM_DIR))/$1/runs/$$(echo $$args | tr -d + | tr / _).log; \
	    start=$$(date +%s.%N); \
	    (cd $(BENCH_ROOT) && $(abspath $(SIM_DIR))/$1/obj/dpf_tb $$args < /dev/null > $$log 2>&1); \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v -e '^- ' -e '^ACCESS' $$log | tail -n 1); \
	    access=$$(grep '^ACCESS' $$log | tail -n 1); \
	    printf '%-12s %-42s %6.1f s  %s, %s\n' $1 "$$args" $$(awk "BEGIN { print $$end - $$start }") "$$last" "$${access:-no access verdict}"; \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	    if grep -q '^ACCESS-FAIL' $$log || ! grep -qx 'ACCESS PASS' $$log; then status=1; fi; \
	done; \
	exit $$status
endef

.PHONY: bench-power-access
bench-power-access: $(SIM_DIR)/power_access/obj/dpf_tb
	$(call access_bench_runs,power_access,$(POWER_ACCESS_RUNS))

# release 5.0: the derivative's bench on its RTL, with the 1024-word memory's model beside
# the 512-word one. It runs the configuration's plusargs, with the locked cases that the
# derivative takes differently read from their regenerated copies, then release 4.0's ring
# cases, the derivative's directed cases and its frame plans where the plusargs leave them
# out.
HD_BENCH_TB = $(HD_DIR)/tb/dpf_tb.sv
HD_SRAM_MODELS = $(SRAM_MODELS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v

$(HD_BENCH_TB) $(HD_DIR)/design.json: $(HD_DIR)/applied

$(eval $(call bench_build,hd,$(HD_RTL) $(wildcard tb/cells/*.v) $(HD_SRAM_MODELS),$(HD_BENCH_TB)))

.PHONY: bench-hd

bench-hd: $(SIM_DIR)/hd/obj/dpf_tb $(HD_DIR)/design.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(HD_DIR)/design.json \
	    | sed -E $(foreach name,$(HD_REGENERATED_RUNS),-e 's#=$(name)( |$$)#=../../hd/taps$(KERNEL_TAPS)/$(name)\1#g') \
	    > $(SIM_DIR)/hd/runs.txt
	for run in $(addprefix ../../power/taps$(KERNEL_TAPS)/,$(POWER_DIRECTED_RUNS)) \
	        $(addprefix ../../hd/taps$(KERNEL_TAPS)/,$(HD_DIRECTED_RUNS)) $(HD_PLAN_RUNS); do \
	    grep -Eq "=$$run( |$$)" $(SIM_DIR)/hd/runs.txt || echo +test=$$run >> $(SIM_DIR)/hd/runs.txt; \
	done
	$(call eco_bench_runs,hd,$(SIM_DIR)/hd/runs.txt)

# the runs that only bench-hd makes, outside the description's twelve
HD_BENCH_LOGS = $(SIM_DIR)/hd/runs/test=.._.._hd_taps$(KERNEL_TAPS)_hd_abandon.log \
    $(SIM_DIR)/hd/runs/test=.._.._hd_taps$(KERNEL_TAPS)_hd_reset.log $(SIM_DIR)/hd/runs/test=hd_switch.log

# release 6.0: the same runs at the grade's period, which the bench takes from +period_ns
.PHONY: bench-hd60
bench-hd60: bench-hd
	sed 's/$$/ +period_ns=7.014/' $(SIM_DIR)/hd/runs.txt > $(SIM_DIR)/hd/runs_hd60.txt
	$(call eco_bench_runs,hd,$(SIM_DIR)/hd/runs_hd60.txt)

HD60_BENCH_LOGS = $(SIM_DIR)/hd/runs/test=.._.._hd_taps$(KERNEL_TAPS)_hd_abandon,period_ns=7.014.log \
    $(SIM_DIR)/hd/runs/test=.._.._hd_taps$(KERNEL_TAPS)_hd_reset,period_ns=7.014.log \
    $(SIM_DIR)/hd/runs/test=hd_switch,period_ns=7.014.log

# release 5.0's memory accesses: release 4.0's access check bound into the derivative's
# RTL, on the HD workload, the widest rows and release 4.0's ring cases
HD_ACCESS_RUNS = +test=hd_workload +test=../../hd/taps$(KERNEL_TAPS)/hd_widest \
    $(foreach name,$(POWER_DIRECTED_RUNS),+test=../../power/taps$(KERNEL_TAPS)/$(name))

$(eval $(call bench_build,hd_access,$(HD_RTL) $(wildcard tb/cells/*.v) $(HD_SRAM_MODELS),$(HD_BENCH_TB) tb/dpf_ring_checks.sv))

.PHONY: bench-hd-access
bench-hd-access: $(SIM_DIR)/hd_access/obj/dpf_tb
	$(call access_bench_runs,hd_access,$(HD_ACCESS_RUNS))
