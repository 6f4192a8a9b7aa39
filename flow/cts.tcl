source [file join [file dirname [info script]] corners.tcl]

read_design $flow_dir/4_place.odb
read_constraints
set_wire_parasitics
bar_cells
set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each macro is clocked through its own clock gate. The gates leave the tree while it is
# built, so that the builder neither balances the macros with the flops nor gives them a
# tree of their own, and they return below as taps of the register tree. An ICGx1 gives
# about 100 ps of slew on the 25 fF macro clock pin and an ICGx4 65 ps, so the gates take
# the largest plain ICG.
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  $gate swapMaster $sram_gate_master
  lappend sram_gates [list $gate $inst]
  $gate_clock disconnect
}

# The placer puts a gate near its enable logic, up to 80 um from the macro. Each gate moves
# just outside the macro edge that carries the clock pin, and the later legalization
# settles it.
set gate_clearance [expr {3 * [$block getDbUnitsPerMicron]}]
foreach entry $sram_gates {
  lassign $entry gate macro
  set box [$macro getBBox]
  set pin [[$macro findITerm clk] getBBox]
  set pin_x [$pin xCenter]
  set pin_y [$pin yCenter]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set edges [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gate_clearance - $width}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gate_clearance}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gate_clearance - $height}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gate_clearance}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  $gate setLocation $x $y
}

# CLOCK TREES
# Branches are buffered every 40 um, because a leaf level strung along a ring column from one
# distant buffer reached 200 ps of slew. Smaller leaf clusters and a 50 um wire repair met
# the 60 ps limit everywhere but spread the flops' arrivals over 139 ps, so neither is used.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 40 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# SRAM CLOCK TAPS
# A gate hangs on the path from its nearest tree buffer back to the clk_core root, at the
# level whose arrival puts the macro's clock pin closest to the SRAM offset ahead of the mean
# arrival at the flops, at the slow corner. Only buffers lie on that path, so no macro is
# gated by another enable. Parasitics are estimated afresh after each round, because the
# incremental estimate of a net with a new load read up to 80 ps early.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

proc flop_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach cell [all_registers -edge_triggered -clock $clock] {
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set total [expr {$total + [clock_arrival [get_pins -of_objects $cell -filter "name == CLK"]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Nets from a buffer's input back to the root, or nothing if a gate lies on the way
proc path_to_root {buffer port} {
  set path {}
  set net [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lappend path $net
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port ? $path : {}}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [llength [path_to_root $inst clk_core]]} {
    lappend tree_buffers $inst
  }
}

sta::set_cmd_scene [sta::find_scene slow]
set flop_mean [flop_mean_arrival clk_core]
set target [expr {$flop_mean - $::env(SRAM_CLOCK_OFFSET)}]
puts [format "clk_core flop mean arrival %.1f ps, SRAM target %.1f ps" $flop_mean $target]

set taps {}
foreach entry $sram_gates {
  lassign $entry gate macro
  lassign [$gate getLocation] gate_x gate_y
  set nearest {}
  foreach buffer $tree_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $buffer]
    }
  }
  set path [path_to_root [lindex $nearest 1] clk_core]
  set arrivals {}
  foreach net $path {
    lappend arrivals [driver_arrival $net]
  }
  [$gate findITerm CLK] connect [lindex $path 0]
  dict set taps [$gate getName] [list $gate $macro $path $arrivals 0]
}

proc sram_clock_miss {macro target} {
  return [expr {[clock_arrival [get_pins -of_objects [get_cells [$macro getName]] -filter "name == clk"]] - $target}]
}

foreach round {1 2} {
  estimate_parasitics -placement
  set moved 0
  foreach name [dict keys $taps] {
    lassign [dict get $taps $name] gate macro path arrivals level
    set miss [sram_clock_miss $macro $target]
    set best $level
    for {set other 0} {$other < [llength $path]} {incr other} {
      set shift [expr {[lindex $arrivals $other] - [lindex $arrivals $level]}]
      set best_shift [expr {[lindex $arrivals $best] - [lindex $arrivals $level]}]
      if {abs($miss + $shift) < abs($miss + $best_shift)} {
        set best $other
      }
    }
    if {$best != $level && abs($miss) > 10.0} {
      set gate_clock [$gate findITerm CLK]
      $gate_clock disconnect
      $gate_clock connect [lindex $path $best]
      dict set taps $name [list $gate $macro $path $arrivals $best]
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

estimate_parasitics -placement
foreach name [dict keys $taps] {
  lassign [dict get $taps $name] gate macro path arrivals level
  puts [format "%s on %s, %d levels above its nearest tree buffer, %+.1f ps from its target" \
    [$macro getName] [[lindex $path $level] getName] $level [sram_clock_miss $macro $target]]
}

# CLOCK TRUNK LAYERS
# The global router gives the clock layer range only to clock nets that drive no register
# clock pin, which are the nets from each root to the inputs of the last buffer level.
proc mark_clock_nets {net} {
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$cell getMaster] getName]]} {
      continue
    }
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
        mark_clock_nets [$output getNet]
      }
    }
  }
}
foreach port {clk_core clk_ring} {
  mark_clock_nets [[$block findBTerm $port] getNet]
}
set_routing_layers -signal M2-M7 -clock [join $grade_trunk_layers -]

# TIMING REPAIR WITH THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
stage_figures 5_1_tree

set_dont_use *_ASAP7_75t_SL
repair_design

limit_slvt
repair_timing -setup -repair_tns 100
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
recover_slvt

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $report_dir/5_cts.skew.rpt
stage_figures 5_cts
write_db $flow_dir/5_cts.odb
