FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/flow.sdc
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad -exit -no_init -threads 4
OPENROAD_PYTHON ?= openroad -python -exit -threads 4
KLAYOUT ?= klayout
FLOW_THREADS ?= 4
ROUTE_THREADS ?= 8
# Trunk nets with less of their wire on the trunk layers are routed again after routing
TRUNK_AIM_PCT ?= 99
TRUNK_WINDOW_UM ?= 0.5
TRUNK_END_ITER ?= 8
TRUNK_REPAIR_WINDOWS_UM ?= 1.0 2.0
PLACE_DENSITY ?= 0.55
HOLD_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 5
# The SRAM clock pins' offset ahead of the clk_core flop mean, stated for each corner in ps.
# It is the delay of the tree levels that the macros skip, which shrinks with the cell delays.
SRAM_CLOCK_OFFSET_SLOW ?= 80
SRAM_CLOCK_OFFSET_FAST ?= 50

export FLOW_DIR FLOW_SDC FUNC_SDC FLOW_THREADS ROUTE_THREADS TRUNK_AIM_PCT TRUNK_WINDOW_UM TRUNK_END_ITER TRUNK_REPAIR_WINDOWS_UM PLACE_DENSITY HOLD_MARGIN ECO_HOLD_MARGIN SRAM_CLOCK_OFFSET_SLOW SRAM_CLOCK_OFFSET_FAST

BACKEND_COMMON := flow/corners.tcl $(FLOW_SDC) $(FUNC_SDC) build/grade/grade.tcl
LOG_DIR := $(FLOW_DIR)/logs

.PHONY: scan place cts route trunk eco final views copy-views image

scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
trunk: $(FLOW_DIR)/6_trunk.odb
eco: $(FLOW_DIR)/7_drc.odb
final: $(FLOW_DIR)/final/cangas_cm.gds
views: $(FLOW_DIR)/views/cangas_cm.lef $(FLOW_DIR)/views/cangas_cm_slow.lib $(FLOW_DIR)/views/cangas_cm_fast.lib \
  $(FLOW_DIR)/views/cangas_cm.sdc $(FLOW_DIR)/views/cangas_cm_pins.csv $(FLOW_DIR)/views/cangas_cm_clock_layers.rpt

# STAGES
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_pdn.odb flow/scan.py
	@mkdir -p $(LOG_DIR)
	$(OPENROAD_PYTHON) flow/scan.py $< $@ $(FLOW_DIR)/scan_chains.txt > $(LOG_DIR)/3_scan.log 2>&1

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_scan.odb flow/place.tcl $(BACKEND_COMMON)
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/4_place.log 2>&1

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(BACKEND_COMMON)
	$(OPENROAD) flow/cts.tcl > $(LOG_DIR)/5_cts.log 2>&1

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl $(BACKEND_COMMON)
	$(OPENROAD) flow/route.tcl > $(LOG_DIR)/6_route.log 2>&1

# Trunk nets under the aim are routed again alone, with every other net held. The first pass
# is a target of its own, so that a change in the later passes restarts from it.
$(FLOW_DIR)/6_trunk_pass1.odb: $(FLOW_DIR)/6_route.odb flow/trunk.tcl flow/hold.tcl $(BACKEND_COMMON)
	$(OPENROAD) flow/trunk.tcl > $(LOG_DIR)/6_trunk.log 2>&1

# The later passes route the nets that the router's report names again, and the rule check
# then repairs each net that a marker names among the nets routed since the routing stage:
# the router does not judge corner spacing against held nets (run 9: one M2 marker between a
# trunk net and a held net, which signoff's routing and DRC checks found).
$(FLOW_DIR)/6_trunk.odb: $(FLOW_DIR)/6_trunk_pass1.odb $(FLOW_DIR)/6_route.odb flow/trunk_repair.tcl flow/eco_drc.tcl \
  flow/drc_markers.tcl flow/drc_repair.tcl flow/hold.tcl $(BACKEND_COMMON)
	$(OPENROAD) flow/trunk_repair.tcl > $(LOG_DIR)/6_trunk_repair.log 2>&1
	DRC_IN=6_trunk_routed DRC_OUT=6_trunk DRC_REFERENCE=6_route $(OPENROAD) flow/eco_drc.tcl > $(LOG_DIR)/6_trunk_check.log 2>&1

# Two ECO rounds: the second reads the first's extraction, since a round judges its edits on
# the parasitics that it read, and the nets that it routes again come out otherwise.
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_trunk.odb flow/eco.tcl flow/eco_guides.tcl flow/hold.tcl $(BACKEND_COMMON)
	ECO_IN=6_trunk ECO_OUT=7_eco $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/7_eco.log 2>&1

$(FLOW_DIR)/7_eco2.odb: $(FLOW_DIR)/7_eco.odb flow/eco.tcl flow/eco_guides.tcl flow/hold.tcl $(BACKEND_COMMON)
	ECO_IN=7_eco ECO_OUT=7_eco2 $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/7_eco2.log 2>&1

# The router's rule check on the rounds' wires, and a repair of the nets that it names
$(FLOW_DIR)/7_drc.odb: $(FLOW_DIR)/7_eco2.odb $(FLOW_DIR)/6_trunk.odb flow/eco_drc.tcl flow/drc_markers.tcl flow/drc_repair.tcl flow/hold.tcl $(BACKEND_COMMON)
	DRC_IN=7_eco2 DRC_OUT=7_drc DRC_REFERENCE=6_trunk $(OPENROAD) flow/eco_drc.tcl > $(LOG_DIR)/7_drc.log 2>&1

$(FLOW_DIR)/final/cangas_cm.odb: $(FLOW_DIR)/7_drc.odb flow/final.tcl $(BACKEND_COMMON)
	$(OPENROAD) flow/final.tcl > $(LOG_DIR)/8_final.log 2>&1

$(FLOW_DIR)/final/cangas_cm.gds: $(FLOW_DIR)/final/cangas_cm.odb flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(FLOW_DIR)/final/cangas_cm.def -rd gds_file=$@ \
	  -rd png_file=$(FLOW_DIR)/final/cangas_cm.png -rd top=cangas_cm -r flow/gds.py > $(LOG_DIR)/8_gds.log 2>&1

# VIEWS
VIEW_INPUTS := $(FLOW_DIR)/final/cangas_cm.odb flow/views.tcl $(BACKEND_COMMON)

# The slow corner's session also writes the abstract, the SDC and the pin order.
$(FLOW_DIR)/views/cangas_cm_slow.lib $(FLOW_DIR)/views/cangas_cm.lef $(FLOW_DIR)/views/cangas_cm.sdc \
  $(FLOW_DIR)/views/cangas_cm_pins.csv &: $(VIEW_INPUTS)
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(LOG_DIR)/9_views_slow.log 2>&1

$(FLOW_DIR)/views/cangas_cm_fast.lib: $(VIEW_INPUTS)
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(LOG_DIR)/9_views_fast.log 2>&1

# The clock-layer report of the hand-off is the trunk check's table. A share under the limit
# fails check-trunk, not the views, but a script that writes no table fails here.
$(FLOW_DIR)/views/cangas_cm_clock_layers.rpt: $(FLOW_DIR)/final/cangas_cm.odb scripts/check_trunk_layers.py
	@mkdir -p $(FLOW_DIR)/views
	rm -f $@
	openroad -python -exit -no_splash scripts/check_trunk_layers.py $< --report $@ || true
	test -s $@

# The port slacks and clock insertion delays of the integration notes. The report is not a
# hand-off view and is not committed. Both sessions write to a scratch file, so a failed corner
# leaves no report behind.
views: $(FLOW_DIR)/views/cangas_cm_port_timing.rpt

$(FLOW_DIR)/views/cangas_cm_port_timing.rpt: $(FLOW_DIR)/final/cangas_cm.odb scripts/port_timing.tcl $(BACKEND_COMMON)
	@mkdir -p $(FLOW_DIR)/views $(LOG_DIR)
	rm -f $@ $@.part
	PORT_CORNER=slow PORT_REPORT=$@.part $(OPENROAD) scripts/port_timing.tcl > $(LOG_DIR)/9_port_timing_slow.log 2>&1
	PORT_CORNER=fast PORT_REPORT=$@.part $(OPENROAD) scripts/port_timing.tcl > $(LOG_DIR)/9_port_timing_fast.log 2>&1
	mv $@.part $@

# COMMITTED VIEWS
# views/frozen/ keeps the frozen design's text views as the card took them (run 10), and views/
# the hand-off's, the ECO's (eco-copy-views). copy-views refreshes the frozen design's from a
# build, and signoff's rebuilt check then holds them to what make views writes on every later build.
COMMITTED_VIEWS := cangas_cm.lef cangas_cm_slow.lib cangas_cm_fast.lib cangas_cm_pins.csv cangas_cm_clock_layers.rpt

copy-views: views
	cp $(addprefix $(FLOW_DIR)/views/,$(COMMITTED_VIEWS)) views/frozen/

# LAYOUT PICTURE
image: $(FLOW_DIR)/final/layout.png

$(FLOW_DIR)/final/layout.png: $(FLOW_DIR)/final/cangas_cm.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_PNG=$@ $(OPENROAD) -no_splash flow/image.tcl > $(LOG_DIR)/9_image.log 2>&1
