source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]

# TRUNK NETS ROUTED AGAIN
# Detailed routing leaves about 5% of the trunk wire on M2 to M5 (run 6: 95.0%, against a
# target of 95%): short stacks at the pins, and legs between a trunk wire and its pins that
# run on M3 to M5 outside the guides. Here the trunk nets under the target's margin are routed
# again alone, every other net held, with M3 to M5 blocked outside windows around their pins.
# The routing stage's database stays as it was, and this stage writes the next one.
set ::clock_tree_built 1
read_design $flow_dir/6_route.odb
read_constraints
set_wire_parasitics
set block [ord::get_db_block]

set aim $::env(TRUNK_AIM_PCT)
set routed {}
set total 0
set trunk 0
foreach name [trunk_nets] {
  set net [$block findNet $name]
  lassign [trunk_layer_share $net] length on_trunk
  set total [expr {$total + $length}]
  set trunk [expr {$trunk + $on_trunk}]
  if {$length > 0 && 100.0 * $on_trunk / $length < $aim} {
    lappend routed $net
  }
}
puts [format "trunk wire before: %.1f um, %.2f%% on %s; %d nets under %.1f%% routed again" \
  [expr {double($total) / [$block getDbUnitsPerMicron]}] [expr {100.0 * $trunk / $total}] \
  [join $grade_trunk_layers /] [llength $routed] $aim]

foreach net $routed {
  odb::dbWire_destroy [$net getWire]
}
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $routed $net] < 0} {
    lappend held_nets $net
  }
}
set held [hold_nets $held_nets]
set blockages [pin_window_blockages $routed $::env(TRUNK_WINDOW_UM) {M3 M4 M5}]
clear_access_points
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/6_trunk_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)
puts "router violations [detailed_route_num_drvs]"
remove_blockages $blockages
release_nets $held

set total 0
set trunk 0
foreach name [trunk_nets] {
  lassign [trunk_layer_share [$block findNet $name]] length on_trunk
  set total [expr {$total + $length}]
  set trunk [expr {$trunk + $on_trunk}]
}
puts [format "trunk wire after: %.1f um, %.2f%% on %s" \
  [expr {double($total) / [$block getDbUnitsPerMicron]}] [expr {100.0 * $trunk / $total}] \
  [join $grade_trunk_layers /]]

check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $flow_dir/6_trunk.odb

read_extracted_parasitics $flow_dir/6_trunk.spef
stage_figures 6_trunk
