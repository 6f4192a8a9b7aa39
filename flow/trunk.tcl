source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]

# TRUNK NETS ROUTED AGAIN
# Detailed routing leaves about 5% of the trunk wire on M2 to M5 (run 6: 95.0%, against a
# target of 95%): short stacks at the pins, and legs between a trunk wire and its pins that
# run on M3 to M5 outside the guides. Here the trunk nets under the target's margin are routed
# again alone, every other net held, with M3 to M5 blocked outside windows around their pins.
# With windows of 0.5 um the router was left with 23 violations that no further iteration
# cleared (run 8 trial), so it stops after a set number of iterations, and trunk_repair.tcl
# routes the nets that it names again in wider windows.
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
set channel [open $flow_dir/6_trunk.nets w]
puts $channel [join [lmap net $routed {$net getName}] \n]
close $channel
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
detailed_route -output_drc $report_dir/6_trunk_drc.rpt -droute_end_iter $::env(TRUNK_END_ITER) -verbose 1
set_thread_count $::env(FLOW_THREADS)
puts "router violations [detailed_route_num_drvs]"
remove_blockages $blockages
release_nets $held

check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $flow_dir/6_trunk_pass1.odb
