# FUNCTIONAL ECO 1: BLOCK SEQUENCE NUMBER
# The frozen design's RTL and bench stay as they are. The ECO's changes are patches applied
# to a copy under its own build folder, and its stages start from the frozen final database.
ECO_DIR ?= build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_LOGS := $(ECO_DIR)/logs
ECO_FLOW := FLOW_DIR=$(ECO_DIR)
ECO_END_ITER ?= 8
# Nets held while the stage routes: zone (all but the changed nets and the nets wholly inside
# a zone of ECO_ZONE_GCELLS routing cells round them), clock (the clock nets) or none; the
# repair passes route the nets inside ECO_REPAIR_GCELLS cells round each new marker
ECO_HOLD ?= zone
ECO_ZONE_GCELLS ?= 4
ECO_REPAIR_GCELLS ?= 4
# The rule checks' markers over a box round the shapes and cells that differ from the start,
# grown by ECO_CHECK_BOX_MARGIN um, with the start's markers outside it; 0 checks the whole
# block each pass, as ECO run 12 did. With 10, both checks wrote run 12's databases byte for
# byte from its inputs, in 53 and 38 min against 91 and 67 (runs/eco1.rst).
ECO_CHECK_BOX_MARGIN ?= 10
export ECO_END_ITER ECO_HOLD ECO_ZONE_GCELLS ECO_REPAIR_GCELLS ECO_CHECK_BOX_MARGIN

.PHONY: eco-source eco-synth eco eco-final eco-views eco-image eco-check-own eco-signoff-run eco-bench eco-test eco-copy-views

# PATCHED COPY
# The copy is patched in a scratch folder, and a file replaces its older copy only where its
# content differs, so that a later stage starts again only when a patched file changes.
eco-source:
	@rm -rf $(ECO_DIR)/scratch
	@mkdir -p $(ECO_DIR)/scratch $(ECO_SRC)
	@cp -r rtl tb $(ECO_DIR)/scratch/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/scratch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_DIR)/scratch && for file in $$(find rtl tb -type f); do \
	  mkdir -p ../src/$$(dirname $$file); \
	  cmp -s $$file ../src/$$file || cp $$file ../src/$$file; \
	done
	@rm -rf $(ECO_DIR)/scratch

# The ECO's rules stand only in the top make, where FLOW_DIR is the frozen design's: the
# synthesis below runs the flow's own rule in a make whose FLOW_DIR is the ECO's.
ifneq ($(FLOW_DIR),$(ECO_DIR))

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: FORCE
	@$(MAKE) --no-print-directory eco-source
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" synth

# ECO STAGE
# The frozen final database is copied as the stage's start and its reference for the rule
# check and for the frozen check.
eco: $(ECO_DIR)/7_drc.odb
eco-final: $(ECO_DIR)/final/cangas_cm.gds

$(ECO_DIR)/0_start.odb: $(FLOW_DIR)/final/cangas_cm.odb
	@mkdir -p $(ECO_LOGS)
	cp $< $@

# The router's rule check on the start database: its markers are the stock ones
$(ECO_DIR)/reports/0_start.drc: $(ECO_DIR)/0_start.odb flow/drc_markers.tcl
	@mkdir -p $(ECO_DIR)/reports
	rm -f $@
	MARKER_DB=$< MARKER_OUT=$@ $(OPENROAD) flow/drc_markers.tcl > $(ECO_LOGS)/0_start_drc.log 2>&1
	test -f $@

$(ECO_DIR)/2_eco.odb $(ECO_DIR)/scan_chains.txt &: $(ECO_DIR)/0_start.odb $(ECO_DIR)/1_synth.v \
  $(ECO_DIR)/reports/0_start.drc eco/eco1_registers.txt $(FLOW_DIR)/scan_chains.txt flow/eco1.py flow/eco1_netlist.py \
  flow/eco1_zone.py flow/hold.tcl $(BACKEND_COMMON)
	$(ECO_FLOW) ECO_START=$(ECO_DIR)/0_start.odb ECO_START_MARKERS=$(ECO_DIR)/reports/0_start.drc \
	  ECO_SYNTH=$(ECO_DIR)/1_synth.v ECO_REGISTERS=eco/eco1_registers.txt \
	  ECO_CHAINS_IN=$(FLOW_DIR)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_DIR)/scan_chains.txt ECO_OUT=$(ECO_DIR)/2_eco.odb \
	  $(OPENROAD_PYTHON) flow/eco1.py > $(ECO_LOGS)/2_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/2_eco.log; exit 1; }

# The router's rule check on the stage's wires with its repair passes, and the extraction that
# the ECO rounds read
$(ECO_DIR)/3_eco.odb: $(ECO_DIR)/2_eco.odb $(ECO_DIR)/reports/0_start.drc flow/eco1_check.py flow/eco1_zone.py \
  flow/eco1_extract.tcl flow/drc_markers.tcl flow/eco1_markers.tcl flow/hold.tcl $(BACKEND_COMMON)
	$(ECO_FLOW) ECO_START_MARKERS=$(ECO_DIR)/reports/0_start.drc ECO_CHECK_REF=$(ECO_DIR)/0_start.odb \
	  ECO_CHECK_IN=$(ECO_DIR)/2_eco.odb ECO_CHECK_OUT=$@ \
	  $(OPENROAD_PYTHON) flow/eco1_check.py > $(ECO_LOGS)/3_eco_check.log 2>&1 || { tail -20 $(ECO_LOGS)/3_eco_check.log; exit 1; }
	$(ECO_FLOW) ECO_STAGE=3_eco $(OPENROAD) flow/eco1_extract.tcl > $(ECO_LOGS)/3_eco_extract.log 2>&1

# Timing repair in the flow's two ECO rounds and their rule check
$(ECO_DIR)/7_eco.odb: $(ECO_DIR)/3_eco.odb flow/eco.tcl flow/eco_guides.tcl flow/hold.tcl $(BACKEND_COMMON)
	$(ECO_FLOW) ECO_IN=3_eco ECO_OUT=7_eco $(OPENROAD) flow/eco.tcl > $(ECO_LOGS)/7_eco.log 2>&1

$(ECO_DIR)/7_eco2.odb: $(ECO_DIR)/7_eco.odb flow/eco.tcl flow/eco_guides.tcl flow/hold.tcl $(BACKEND_COMMON)
	$(ECO_FLOW) ECO_IN=7_eco ECO_OUT=7_eco2 $(OPENROAD) flow/eco.tcl > $(ECO_LOGS)/7_eco2.log 2>&1

# The ECO rounds' wires get the stage's own rule check against the markers of 3_eco.odb: the
# flow's check (eco_drc.tcl), whose repair passes route each marker's nets with every other
# net held, went from 19 markers to 1, 2 and 4 in ECO run 11 and would stop after its fourth
# pass.
$(ECO_DIR)/7_drc.odb: $(ECO_DIR)/7_eco2.odb $(ECO_DIR)/3_eco.odb flow/eco1_check.py flow/eco1_zone.py \
  flow/eco1_extract.tcl flow/drc_markers.tcl flow/eco1_markers.tcl flow/hold.tcl $(BACKEND_COMMON)
	$(ECO_FLOW) ECO_START_MARKERS=$(ECO_DIR)/reports/3_eco.drc ECO_CHECK_REF=$(ECO_DIR)/3_eco.odb ECO_CHECK_PREFIX=7_eco \
	  ECO_CHECK_IN=$(ECO_DIR)/7_eco2.odb \
	  ECO_CHECK_OUT=$@ $(OPENROAD_PYTHON) flow/eco1_check.py > $(ECO_LOGS)/7_drc.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/7_drc.log; exit 1; }
	$(ECO_FLOW) ECO_STAGE=7_drc $(OPENROAD) flow/eco1_extract.tcl > $(ECO_LOGS)/7_drc_extract.log 2>&1

# FINAL DATABASE, GDS AND VIEWS
$(ECO_DIR)/final/cangas_cm.odb: $(ECO_DIR)/7_drc.odb flow/final.tcl $(BACKEND_COMMON)
	$(ECO_FLOW) $(OPENROAD) flow/final.tcl > $(ECO_LOGS)/8_final.log 2>&1

$(ECO_DIR)/final/cangas_cm.gds: $(ECO_DIR)/final/cangas_cm.odb flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(ECO_DIR)/final/cangas_cm.def -rd gds_file=$@ \
	  -rd png_file=$(ECO_DIR)/final/cangas_cm.png -rd top=cangas_cm -r flow/gds.py > $(ECO_LOGS)/8_gds.log 2>&1

# VIEWS AND PICTURE
# The same view scripts as the frozen design's, one corner a session
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_INPUTS := $(ECO_DIR)/final/cangas_cm.odb flow/views.tcl $(BACKEND_COMMON)
eco-views: $(ECO_VIEWS)/cangas_cm.lef $(ECO_VIEWS)/cangas_cm_slow.lib $(ECO_VIEWS)/cangas_cm_fast.lib \
  $(ECO_VIEWS)/cangas_cm.sdc $(ECO_VIEWS)/cangas_cm_pins.csv $(ECO_VIEWS)/cangas_cm_clock_layers.rpt \
  $(ECO_VIEWS)/cangas_cm_port_timing.rpt
eco-image: $(ECO_DIR)/final/layout.png

# The hand-off's committed views are the ECO's
eco-copy-views: eco-views
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) views/

$(ECO_VIEWS)/cangas_cm_slow.lib $(ECO_VIEWS)/cangas_cm.lef $(ECO_VIEWS)/cangas_cm.sdc \
  $(ECO_VIEWS)/cangas_cm_pins.csv &: $(ECO_VIEW_INPUTS)
	$(ECO_FLOW) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(ECO_LOGS)/9_views_slow.log 2>&1

$(ECO_VIEWS)/cangas_cm_fast.lib: $(ECO_VIEW_INPUTS)
	$(ECO_FLOW) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(ECO_LOGS)/9_views_fast.log 2>&1

$(ECO_VIEWS)/cangas_cm_clock_layers.rpt: $(ECO_DIR)/final/cangas_cm.odb scripts/check_trunk_layers.py
	@mkdir -p $(ECO_VIEWS)
	rm -f $@
	openroad -python -exit -no_splash scripts/check_trunk_layers.py $< --report $@ || true
	test -s $@

$(ECO_VIEWS)/cangas_cm_port_timing.rpt: $(ECO_DIR)/final/cangas_cm.odb scripts/port_timing.tcl $(BACKEND_COMMON)
	@mkdir -p $(ECO_VIEWS)
	rm -f $@ $@.part
	$(ECO_FLOW) PORT_CORNER=slow PORT_REPORT=$@.part $(OPENROAD) scripts/port_timing.tcl > $(ECO_LOGS)/9_port_timing_slow.log 2>&1
	$(ECO_FLOW) PORT_CORNER=fast PORT_REPORT=$@.part $(OPENROAD) scripts/port_timing.tcl > $(ECO_LOGS)/9_port_timing_fast.log 2>&1
	mv $@.part $@

$(ECO_DIR)/final/layout.png: $(ECO_DIR)/final/cangas_cm.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_PNG=$@ $(OPENROAD) -no_splash flow/image.tcl > $(ECO_LOGS)/9_image.log 2>&1

endif

# OWN CHECKS ON THE ECO'S LAYOUT
# The floorplan check reads the starting utilization from the frozen design's scan database,
# since the ECO starts from its final layout.
ECO_CHECKS := FLOW_DIR=$(ECO_DIR) CHECK_DIR=build/checks_eco1 FLOORPLAN_DB=$(ECO_DIR)/final/cangas_cm.odb \
  FLOORPLAN_START_DB=build/flow/3_scan.odb

eco-check-own:
	@$(MAKE) --no-print-directory $(ECO_CHECKS) check-own

eco-check-%:
	@$(MAKE) --no-print-directory $(ECO_CHECKS) check-$*

# SIGN-OFF OF THE ECO
ECO_CONFIG := signoff/cangas_cm_eco1.toml

eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

# CI: the ECO's RTL checks with its coverage and mutants, on the patched copy
eco-test: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_ci

eco-signoff-run: eco-source
	signoff run $(ECO_CONFIG) --out build/signoff/cangas_cm_eco1

# BLOCK SEQUENCE PROOF
# prove is the induction over every counter value, wrap a cover trace from a count of 65,535.
# Both must report PASS, so a failed or undecided proof fails the target.
ECO_PROOF_DIR ?= $(ECO_DIR)/proof
ECO_PROOF := eco/eco1_proof/cm_stream_out_seq.sby
ECO_STREAM_OUT := $(abspath $(ECO_SRC))/rtl/cm_stream_out.sv

.PHONY: eco-proof eco-proof-fault

eco-proof: eco-source
	@mkdir -p $(ECO_PROOF_DIR)
	ECO_STREAM_OUT=$(ECO_STREAM_OUT) sby -f --prefix $(ECO_PROOF_DIR)/seq $(ECO_PROOF) prove wrap
	@for task in prove wrap; do \
	  grep -q "^PASS" $(ECO_PROOF_DIR)/seq_$$task/status || { echo "block sequence $$task did not pass"; exit 1; }; \
	done
	@echo "block sequence proof passed"

# The same properties on a copy whose count steps by two must fail in bounded model checking.
eco-proof-fault: eco-source
	@mkdir -p $(ECO_PROOF_DIR)
	sed "s/block_seq_q <= block_seq_q + 16'd1;/block_seq_q <= block_seq_q + 16'd2;/" $(ECO_SRC)/rtl/cm_stream_out.sv \
	  > $(ECO_PROOF_DIR)/cm_stream_out_fault.sv
	@! cmp -s $(ECO_SRC)/rtl/cm_stream_out.sv $(ECO_PROOF_DIR)/cm_stream_out_fault.sv \
	  || { echo "the fault was not placed in the copy"; exit 1; }
	-ECO_STREAM_OUT=$(abspath $(ECO_PROOF_DIR))/cm_stream_out_fault.sv sby -f -d $(ECO_PROOF_DIR)/seq_fault $(ECO_PROOF) fault
	@grep -q "^FAIL" $(ECO_PROOF_DIR)/seq_fault/status \
	  || { echo "the proof did not fail on a count that steps by two"; exit 1; }
	@echo "block sequence proof fails on a count that steps by two, as it must"
