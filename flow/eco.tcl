source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_design $flow_dir/6_route.odb
read_constraints
set_wire_parasitics
bar_cells
set block [ord::get_db_block]

# The routing stage's SPEF is read rather than extracted here, because extraction drops the
# router's patches from the database that this stage writes back.
foreach corner $flow_corners {
  read_spef -corner $corner $flow_dir/6_route.spef
}
stage_figures 7_eco_before

# VIOLATIONS
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts "before: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, slew $slew, capacitance $capacitance"
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0} {
  puts "nothing to repair"
  write_db $flow_dir/7_eco.odb
  exit
}

# REPAIR
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
set_dont_use *_ASAP7_75t_SL
repair_design
limit_slvt
repair_timing -setup -repair_tns 100
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
recover_slvt

# Unchanged cells are locked around legalization, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# Nets on a new, resized or moved cell lose their wires and are routed again.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $changed_nets] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/7_congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)
puts "router violations [detailed_route_num_drvs]"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $flow_dir/7_eco.odb

read_extracted_parasitics $flow_dir/7_eco.spef
stage_figures 7_eco
