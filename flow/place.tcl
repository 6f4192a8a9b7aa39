source [file join [file dirname [info script]] corners.tcl]

read_design $flow_dir/3_scan.odb
read_constraints
set_wire_parasitics
bar_cells

# The scan stage's placement only ordered the chains. Starting from it, the first
# timing-driven round fell at once on a spread placement and diverged, so cells start afresh.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# PORT BUFFERS
# Every switching port gets its own buffer, so the port's drive and load stay those of the SDC.
set_dont_use *_ASAP7_75t_SL
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
stage_figures 4_1_global_place

# The ring registers were fixed in their columns for global placement only. Repair may size
# them up, so legalization must be free to shift them along their rows.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

# DESIGN REPAIR
# Slew, capacitance and fanout repair uses LVT only, so that SLVT goes to critical paths.
repair_design
estimate_parasitics -placement

# TIMING REPAIR
limit_slvt
repair_timing -setup -repair_tns 100
recover_slvt

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

stage_figures 4_place
write_db $flow_dir/4_place.odb
