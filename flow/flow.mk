FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
GRADE_DIR ?= build/grade
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
MIXER_INPUTS ?=

OPENROAD ?= openroad -exit -no_init -threads 4
OPENROAD_PYTHON ?= openroad -python -exit -threads 4
YOSYS ?= TMPDIR=/tmp yosys
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR)

.PHONY: grade synth floorplan pdn FORCE

FORCE:

grade: $(GRADE_DIR)/grade.tcl
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb

# GRADE
$(GRADE_DIR)/grade.tcl: flow/grade.py
	python3 flow/grade.py --platform $(FLOW_HOME)/platforms/asap7 --out $@

# SYNTHESIS
# The source list and the parameter are kept in a file that changes only when they do, so a
# different list also starts synthesis again.
$(FLOW_DIR)/synth_inputs.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RTL_FILES) MIXER_INPUTS=$(MIXER_INPUTS)" | cmp -s - $@ || echo "$(RTL_FILES) MIXER_INPUTS=$(MIXER_INPUTS)" > $@

$(FLOW_DIR)/1_synth.v: $(RTL_FILES) $(FLOW_DIR)/synth_inputs.txt flow/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" MIXER_INPUTS=$(MIXER_INPUTS) \
	  $(YOSYS) -q -c flow/synth.tcl -l $(FLOW_DIR)/logs/1_synth.log
	cat $(FLOW_DIR)/reports/synth_summary.txt

# FLOORPLAN
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.py flow/floorplan.tcl
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ENV) $(OPENROAD_PYTHON) flow/floorplan.py > $(FLOW_DIR)/logs/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/2_1_floorplan.log; exit 1; }
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/2_2_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/2_2_floorplan.log; exit 1; }
	cat $(FLOW_DIR)/reports/2_floorplan_plan.txt $(FLOW_DIR)/reports/2_floorplan.txt

# POWER GRID
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/logs/3_pdn.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/3_pdn.log; exit 1; }
	cat $(FLOW_DIR)/reports/3_pdn.txt
