set flow_script_dir [file dirname [info script]]
source [file join $flow_script_dir corners.tcl]
source [file join $flow_script_dir hold.tcl]

# A round reads one routed database with its extraction and writes the next. The first reads
# the routing stage's, and the second the first round's, since a round judges its edits on
# the parasitics that it read, and the nets that it routes again come out otherwise.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)

set ::clock_tree_built 1
read_design $flow_dir/$eco_in.odb
read_constraints
set_wire_parasitics
bar_cells
set block [ord::get_db_block]
# The same layer ranges and derating as the routing stage, for the nets that the round routes
# again
set_routing_layers -signal M2-M7 -clock [join $grade_trunk_layers -]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# The routing stage's SPEF is read rather than extracted here, because extraction drops the
# router's patches from the database that this stage writes back.
foreach corner $flow_corners {
  read_spef -corner $corner $flow_dir/$eco_in.spef
}
stage_figures ${eco_out}_before

# VIOLATIONS
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_violation_count]
set data_slew [llength [slew_violators $grade_data_transition]]
set capacitance [sta::max_capacitance_violation_count]
puts "before: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, slew $slew ($data_slew on data pins), capacitance $capacitance"
# Clock pins over their limit that a round cannot mend start no round of their own.
if {$setup >= 0 && $hold >= 0 && $data_slew == 0 && $capacitance == 0} {
  puts "nothing to repair"
  write_db $flow_dir/$eco_out.odb
  file copy -force $flow_dir/$eco_in.spef $flow_dir/$eco_out.spef
  exit
}

# REPAIR
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# SRAM CLOCK WINDOW
# An SRAM clock outside its window less a 4 ps margin at either corner has its feed buffer
# stepped one size toward the window, up to four times. A size changes no wire, so the
# extracted parasitics stay valid, and this step comes before any edit that moves a wire.
set sram_offsets [list slow $::env(SRAM_CLOCK_OFFSET_SLOW) fast $::env(SRAM_CLOCK_OFFSET_FAST)]
set sram_aim 16.0
set feed_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}

# Each corner's latest arrival is read from its own paths, as the pin property gives the
# latest over all corners.
proc corner_arrival {pin scene} {
  get_property $pin arrival_max_rise
  set arrival 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $scene} {
      set arrival [expr {max($arrival, [$path arrival] * 1e12)}]
    }
  }
  $paths finish
  return $arrival
}

# The clock pin's driver chain back from a macro to its feed: drive buffer, clock gate,
# repeater, feed
proc sram_feed {macro} {
  set net [[$macro findITerm clk] getNet]
  foreach step {drive gate repeater feed} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {$step eq "gate" ? "CLK" : "A"}]]
    if {$step ne "feed"} {
      set net [$input getNet]
    }
  }
  return [expr {[regexp {^clkbuf_sram_[0-9]+$} [$inst getName]] ? $inst : "NULL"}]
}

set flop_clock_pins {}
foreach cell [all_registers -edge_triggered -clock clk_core] {
  if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    lappend flop_clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
  }
}
set sram_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set feed [sram_feed $inst]
    if {$feed eq "NULL"} {
      error "no SRAM feed buffer found for [$inst getName]"
    }
    lappend sram_pairs [list $inst $feed]
  }
}
for {set round 1} {$round <= 4} {incr round} {
  set means {}
  foreach scene $flow_corners {
    set total 0.0
    foreach pin $flop_clock_pins {
      set total [expr {$total + [corner_arrival $pin $scene]}]
    }
    dict set means $scene [expr {$total / [llength $flop_clock_pins]}]
  }
  set stepped 0
  foreach pair $sram_pairs {
    lassign $pair macro feed
    set pin [get_pins [$macro getName]/clk]
    set early_by {}
    set late 0
    set soon 0
    foreach scene $flow_corners {
      set early [expr {[dict get $means $scene] - [corner_arrival $pin $scene]}]
      set miss [expr {$early - [dict get $sram_offsets $scene]}]
      lappend early_by [format "%s %.1f" $scene $early]
      if {$miss > $sram_aim} {
        set soon 1
      } elseif {$miss < -$sram_aim} {
        set late 1
      }
    }
    if {$soon == $late} {
      continue
    }
    set size [string map {_ASAP7_75t_L {}} [[$feed getMaster] getName]]
    set index [lsearch -exact $feed_ladder $size]
    set other [expr {$index + ($soon ? -1 : 1)}]
    if {$index < 0 || $other < 0 || $other >= [llength $feed_ladder]} {
      puts "sram [$macro getName]: early by [join $early_by {, }] ps, feed $size has no size beyond, left"
      continue
    }
    puts "sram [$macro getName]: early by [join $early_by {, }] ps, feed [$feed getName] $size to [lindex $feed_ladder $other]"
    $feed swapMaster [[ord::get_db] findMaster [lindex $feed_ladder $other]_ASAP7_75t_L]
    incr stepped
  }
  puts "sram window round $round: $stepped feeds stepped"
  if {!$stepped} {
    break
  }
}

# CLOCK SLEW
# A clock pin over the limit less a margin of 3 ps has its driver stepped up a size, up to a
# BUFx12 or an ICGx5. A larger driver does not help where the wire is what is slow: extraction
# read 86 to 110 ps at the end of 85 to 105 um of M6 from a BUFx16f or BUFx24 (run 4). Such
# nets are listed and left, since repeaters added here on run 4 lifted clk_core insertion
# delay to 371 ps and skew to 85.8 ps, both over their targets: long tree wires are the tree
# stage's to repeat.
set clock_ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set clock_aim [expr {$grade_clock_transition - 3.0}]
set clock_nets_changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set loads 0
  set over 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_aim} {
      incr over
    }
  }
  if {!$over} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set larger {}
  if {[regexp {^((BUF|ICG)x[0-9]+f?)_ASAP7_75t_L$} $master -> size family]} {
    set ladder [dict get $clock_ladders $family]
    set index [lsearch -exact $ladder $size]
    set strong [lsearch -exact $ladder [expr {$family eq "BUF" ? "BUFx12" : "ICGx5"}]]
    if {$index >= 0 && $index < $strong} {
      set larger [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_L
    }
  }
  if {$larger eq ""} {
    puts [format "clock net %s: %d of %d pins over %.1f ps, worst %.1f, driver %s %s, left to the tree stage" \
      [$net getName] $over $loads $clock_aim $worst [$inst getName] $master]
    continue
  }
  puts [format "clock net %s: %d of %d pins over %.1f ps, worst %.1f, driver %s %s to %s" [$net getName] \
    $over $loads $clock_aim $worst [$inst getName] $master $larger]
  $inst swapMaster [[ord::get_db] findMaster $larger]
  incr clock_nets_changed
}
puts "clock slew: $clock_nets_changed drivers resized"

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
global_route -end_incremental -congestion_report_file $report_dir/${eco_out}_congestion.rpt

# Trunk nets routed again take their guides from the alternative router, as in the route
# stage, made in a session of its own (eco_guides.tcl) from this round's database: the
# detailed router's pin_access, which the alternative router needs for new cells (run 4,
# GRT-0076 without it), leaves that router's whole design in the session, and detailed_route
# then routed every net again, held ones too (26 GB and 250 violations halfway through its
# first pass on run 6's database). Should the side session fail, the stock router's guides
# stand for every net, and the log says so.
if {$clock_nets_changed} {
  write_guides $flow_dir/${eco_out}_fastroute.guide
  write_db $flow_dir/${eco_out}_guides.odb
  if {[catch {
    exec env GUIDE_DB=$flow_dir/${eco_out}_guides.odb GUIDE_OUT=$flow_dir/${eco_out}_cugr.guide \
      openroad -exit -no_init -threads $::env(FLOW_THREADS) [file join $flow_script_dir eco_guides.tcl] \
      >& $report_dir/${eco_out}_guides.log
  } message]} {
    puts "trunk guides: the alternative router's session failed ([lindex [split $message \n] end]), the stock router's guides stand"
  } else {
    set routed_trunks {}
    foreach name [trunk_nets] {
      if {[dict exists $changed_nets $name]} {
        lappend routed_trunks $name
      }
    }
    merge_trunk_guides $flow_dir/${eco_out}_fastroute.guide $flow_dir/${eco_out}_cugr.guide \
      $flow_dir/${eco_out}_merged.guide $routed_trunks
    read_guides $flow_dir/${eco_out}_merged.guide
  }
  file delete $flow_dir/${eco_out}_guides.odb
}

# Every net that the round did not route again is held, so that the router routes only the
# changed nets and leaves all other wires as they were.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]]} {
    lappend held_nets $net
  }
}
set held [hold_nets $held_nets]
clear_access_points
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/${eco_out}_route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)
puts "router violations [detailed_route_num_drvs]"
release_nets $held

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $flow_dir/$eco_out.odb

read_extracted_parasitics $flow_dir/$eco_out.spef
stage_figures $eco_out
