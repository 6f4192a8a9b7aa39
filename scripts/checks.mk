CHECK_DIR ?= build/checks
CHECK_PYTHON ?= python3
CHECK_OPENROAD ?= openroad -exit -no_init -no_splash -threads 4
CHECK_OPENROAD_PYTHON ?= openroad -python -exit -no_splash
FINAL_DIR ?= $(FLOW_DIR)/final
FLOORPLAN_DB ?= $(FLOW_DIR)/4_place.odb
FLOORPLAN_START_DB ?= $(FLOW_DIR)/3_scan.odb
OWN_CHECKS := check-xprop check-scan check-vt check-floorplan check-clocks check-trunk

.PHONY: check-own $(OWN_CHECKS)

# OWN CHECKS
# No target here builds its input: a missing file fails the check, and a damaged file is
# never rebuilt behind it.
check-xprop:
	$(CHECK_PYTHON) scripts/check_xprop.py --netlist $(FLOW_DIR)/1_synth.v --work $(CHECK_DIR)/xprop

check-scan:
	$(CHECK_PYTHON) scripts/check_scan_shift.py --netlist $(FINAL_DIR)/cangas_cm.v \
	  --chains $(FLOW_DIR)/scan_chains.txt --work $(CHECK_DIR)/scan

check-vt:
	$(CHECK_PYTHON) scripts/check_vt_share.py $(FINAL_DIR)/cangas_cm.v

check-floorplan:
	$(CHECK_OPENROAD_PYTHON) scripts/check_floorplan.py --db $(FLOORPLAN_DB) \
	  --start-db $(FLOORPLAN_START_DB) --chains $(FLOW_DIR)/scan_chains.txt

check-clocks:
	CLOCK_DB=$(FINAL_DIR)/cangas_cm.odb CLOCK_SPEF=$(FINAL_DIR)/cangas_cm_CORNER.spef \
	  $(CHECK_OPENROAD) scripts/check_clocks.tcl

check-trunk:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_OPENROAD_PYTHON) scripts/check_trunk_layers.py $(FINAL_DIR)/cangas_cm.odb \
	  --report $(CHECK_DIR)/clock_layers.rpt

# Every check runs, and the target fails if any of them does.
check-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"
