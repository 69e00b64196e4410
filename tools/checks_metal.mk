CAPTURE_NETLIST ?= $(VIEWS_DIR)/dpf.v
CAPTURE_CHAINS ?= $(VIEWS_DIR)/scan_chains.txt
CAPTURE_CASE_NETLIST ?= $(BUILD)/views_spares/dpf.v
CAPTURE_CASE_CHAINS ?= $(BUILD)/views_spares/scan_chains.txt

capture_sources := tb/dpf_capture_tb.sv scripts/capture_pattern.py scripts/scan_chains.py

# capture_args(netlist, folder)
capture_args = -nospecify -f $2/capture.f $(KIT_MODELS) $1 tb/dpf_capture_tb.sv --top dpf_capture_tb --seed 1

.PHONY: capture-test capture-test-case mask-compare mask-compare-case

capture-test: $(CAPTURE_NETLIST) $(CAPTURE_CHAINS) $(capture_sources)
	mkdir -p $(CHECKS_DIR)/capture
	$(PYTHON_EXE) scripts/capture_pattern.py $(CAPTURE_CHAINS) --out $(CHECKS_DIR)/capture
	$(call simulate,$(CHECKS_DIR)/capture/capture.log,CAPTURE PASS,$(call capture_args,$(CAPTURE_NETLIST),$(CHECKS_DIR)/capture))

# Release 3.1 takes a configuration beat in a frame without an error, so the bench must
# fail there on u_frame.error in the frame pattern and on no other bit.
capture-test-case: $(CAPTURE_CASE_NETLIST) $(CAPTURE_CASE_CHAINS) $(capture_sources)
	mkdir -p $(CHECKS_DIR)/capture_case
	$(PYTHON_EXE) scripts/capture_pattern.py $(CAPTURE_CASE_CHAINS) --out $(CHECKS_DIR)/capture_case
	@log=$(CHECKS_DIR)/capture_case/capture.log; \
	$(POPPY) sim --threads $(THREADS) $(call capture_args,$(CAPTURE_CASE_NETLIST),$(CHECKS_DIR)/capture_case) > $$log 2>&1; \
	status=$$?; last=$$(grep -v '^poppy: warning' $$log | tail -n 1); \
	grep -E '^[a-z_]+: u_.*, expected' $$log; \
	if [ $$status = 0 ] || [ "$$last" != "CAPTURE FAIL" ]; then \
	    echo "release 3.1's netlist not rejected: $$last"; exit 1; fi; \
	if [ "$$(grep -cE '^[a-z_]+: u_.*, expected' $$log)" != 1 ] \
	    || ! grep -q '^frame: u_frame.error captured 0, expected 1$$' $$log; then \
	    echo "release 3.1's netlist rejected for another reason"; exit 1; fi; \
	echo "release 3.1's netlist rejected on u_frame.error"

MASK_REFERENCE_GDS ?= $(BUILD)/pnr_spares/final.gds

# the mask list of the views, written only when the compare passes
$(VIEWS_DIR)/masks.txt: $(MASK_REFERENCE_GDS) $(FINAL_GDS) scripts/compare_masks.py
	mkdir -p $(VIEWS_DIR) $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/compare_masks.py $(MASK_REFERENCE_GDS) $(FINAL_GDS) --threads $(THREADS) --out $@ \
	    > $(CHECKS_DIR)/masks.log 2>&1; status=$$?; tail -n 3 $(CHECKS_DIR)/masks.log; exit $$status

mask-compare: $(VIEWS_DIR)/masks.txt
	cat $<
	[ "$$(tail -n 1 $(CHECKS_DIR)/masks.log)" = "MASKS PASS" ]

# The standard cell nearest the die centre is moved 3 um to the east. Its active, poly
# and contact shapes move with it, which the compare must reject.
define MASK_CASE_SCRIPT
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
centre = top.bbox().center()
cells = [instance for instance in top.each_inst()
         if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap"))]
moved = min(cells, key=lambda instance: instance.bbox().center().distance(centre))
before = moved.dbbox()
moved.transform(db.Trans(db.Vector(round(3.0 / layout.dbu), 0)))
layout.write(sys.argv[2])
print(f"moved {moved.cell.name} from {before} to {moved.dbbox()}")
endef
export MASK_CASE_SCRIPT

mask-compare-case: $(MASK_REFERENCE_GDS) $(FINAL_GDS) scripts/compare_masks.py
	mkdir -p $(CHECKS_DIR)/mask_case
	$(PYTHON_EXE) -c "$$MASK_CASE_SCRIPT" $(FINAL_GDS) $(CHECKS_DIR)/mask_case/final.gds
	@if $(PYTHON_EXE) scripts/compare_masks.py $(MASK_REFERENCE_GDS) $(CHECKS_DIR)/mask_case/final.gds --threads $(THREADS) \
	    --out $(CHECKS_DIR)/mask_case/masks.txt > $(CHECKS_DIR)/mask_case/compare.log 2>&1; then \
	    echo "moved cell not rejected"; exit 1; fi
	@grep 'FAIL' $(CHECKS_DIR)/mask_case/compare.log
	@grep -q '^FAIL .*, base) changed$$' $(CHECKS_DIR)/mask_case/compare.log && ! grep -q '^FAIL .* only in ' $(CHECKS_DIR)/mask_case/compare.log \
	    && [ "$$(tail -n 1 $(CHECKS_DIR)/mask_case/compare.log)" = "MASKS FAIL" ] \
	    || { echo "moved cell rejected for another reason"; exit 1; }
	@echo "moved cell rejected on base layers"
