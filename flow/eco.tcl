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

# CLOCK SLEW
# A clock pin over the limit less a margin of 3 ps has its driver stepped up a size. Where the
# driver is the largest of its kind already, the wire is what is slow, and the loads over the
# limit move to a new repeater amid them, so that the long wire ends on a single input.
set clock_ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set clock_aim [expr {$grade_clock_transition - 3.0}]
set clock_repeaters 0
set clock_nets_changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set over {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_aim} {
      lappend over $iterm
    }
  }
  if {![llength $over]} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set larger {}
  if {[regexp {^((BUF|ICG)x[0-9]+f?)_ASAP7_75t_L$} $master -> size family]} {
    set ladder [dict get $clock_ladders $family]
    set index [lsearch -exact $ladder $size]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      set larger [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_L
    }
  }
  incr clock_nets_changed
  if {$larger ne ""} {
    puts [format "clock net %s: %d pins over %.1f ps, worst %.1f, driver %s %s to %s" [$net getName] \
      [llength $over] $clock_aim $worst [$inst getName] $master $larger]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $over {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set name clkbuf_eco_$clock_repeaters
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set repeater_net [odb::dbNet_create $block clknet_eco_$clock_repeaters]
  $repeater_net setSigType CLOCK
  foreach iterm $over {
    $iterm disconnect
    $iterm connect $repeater_net
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeater_net
  $repeater setLocation [expr {$sum_x / [llength $over]}] [expr {$sum_y / [llength $over]}]
  $repeater setPlacementStatus PLACED
  incr clock_repeaters
  puts [format "clock net %s: %d pins over %.1f ps, worst %.1f, driver %s %s is the largest, %s amid them" \
    [$net getName] [llength $over] $clock_aim $worst [$inst getName] $master $name]
}
puts "clock slew: $clock_nets_changed nets changed, $clock_repeaters repeaters added"

set_dont_use *_ASAP7_75t_SL
# Long data nets first get stronger drivers, which move no wire, and repair inserts buffers
# only where that was not enough. The aim lies 10% under the limit.
upsize_slew_drivers [expr {0.9 * $grade_data_transition}] 6 {}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design
}
limit_slvt
repair_timing -setup -repair_tns 100
set_dont_use *_ASAP7_75t_SL
# The parasitics here are extracted ones, which sign-off reads within a few picoseconds, so
# hold is repaired with a smaller margin than before routing and the round touches fewer nets.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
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

# Trunk nets routed again take their guides from the alternative router, as in the route stage.
if {$clock_nets_changed} {
  write_guides $flow_dir/7_fastroute.guide
  global_route -use_cugr
  write_guides $flow_dir/7_cugr.guide
  merge_trunk_guides $flow_dir/7_fastroute.guide $flow_dir/7_cugr.guide $flow_dir/7_merged.guide
  read_guides $flow_dir/7_merged.guide
}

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
