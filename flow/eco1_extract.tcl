set flow_script_dir [file dirname [info script]]
source [file join $flow_script_dir corners.tcl]
source [file join $flow_script_dir hold.tcl]

# EXTRACTION AFTER THE ECO'S RULE CHECK
# The ECO rounds read the stage's SPEF, as they read the trunk stage's in the frozen flow.
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
read_design $flow_dir/$stage.odb
read_constraints
set_wire_parasitics
set block [ord::get_db_block]

set total 0
set trunk 0
foreach name [trunk_nets] {
  lassign [trunk_layer_share [$block findNet $name]] length on_trunk
  set total [expr {$total + $length}]
  set trunk [expr {$trunk + $on_trunk}]
}
puts [format "trunk wire: %.1f um, %.2f%% on %s" \
  [expr {double($total) / [$block getDbUnitsPerMicron]}] [expr {100.0 * $trunk / $total}] \
  [join $grade_trunk_layers /]]
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain"
}
read_extracted_parasitics $flow_dir/$stage.spef
stage_figures $stage
