source [file join [file dirname [info script]] corners.tcl]

read_design $flow_dir/4_place.odb
read_constraints
set_wire_parasitics
bar_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set gate_clearance [expr {3 * $dbu}]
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

# Even an ICGx5 left 71 ps of slew on a macro clock pin at the slow corner, so a BUFx12
# beside each gate drives the pin, and the gate drives only the buffer.
set drive_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $sram_gates {
  lassign $entry gate macro
  set output [$gate findITerm GCLK]
  set macro_net [$output getNet]
  set gated_net [odb::dbNet_create $block clknet_sram_gated_$index]
  $gated_net setSigType CLOCK
  $macro_net setSigType CLOCK
  set drive [odb::dbInst_create $block $drive_master clkbuf_sram_drive_$index]
  $output disconnect
  $output connect $gated_net
  [$drive findITerm A] connect $gated_net
  [$drive findITerm Y] connect $macro_net
  $drive setLocation {*}[$gate getLocation]
  $drive setPlacementStatus PLACED
  incr index
}

# CLK_RING TRUNK
# The ring's flops stand in a column at each edge beside the south row, 288 to a column. A
# trunk from the north pin splits above the middle of the south row into two arms of equal
# length, each repeated twice on its way to a column, and the builder then buffers each
# column alone, so that the two columns come out alike. The two reset synchronizer flops in
# the north band hang on the nearer column through a buffer of their own.
set ring_net [[$block findBTerm clk_ring] getNet]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set columns {west {} east {} north {}}
foreach iterm [$ring_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {$y > 90 * $dbu} {
    dict lappend columns north $iterm
  } else {
    dict lappend columns [expr {$x < $core_middle ? "west" : "east"}] $iterm
  }
}
set column_points {}
foreach side {west east north} {
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $columns $side] {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $columns $side]]
  dict set column_points $side [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc ring_buffer {name input point} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $net
}

set split_y [expr {88 * $dbu}]
set west_x [lindex [dict get $column_points west] 0]
set east_x [lindex [dict get $column_points east] 0]
set split_x [expr {($west_x + $east_x) / 2}]
foreach iterm [$ring_net getITerms] {
  $iterm disconnect
}
set split_net [ring_buffer clkbuf_ring_split $ring_net [list $split_x $split_y]]
foreach side {west east} {
  lassign [dict get $column_points $side] column_x column_y
  set net $split_net
  foreach step {1 2} {
    set x [expr {$split_x + ($column_x - $split_x) * $step / 3}]
    set net [ring_buffer clkbuf_ring_${side}_arm_$step $net [list $x $split_y]]
  }
  set column_net [ring_buffer clkbuf_ring_${side} $net [list $column_x $column_y]]
  dict set column_nets $side $column_net
  foreach iterm [dict get $columns $side] {
    $iterm connect $column_net
  }
}
lassign [dict get $column_points east] column_x column_y
lassign [dict get $column_points north] north_x north_y
set north_net [ring_buffer clkbuf_ring_north [dict get $column_nets east] \
  [list [expr {($column_x + $north_x) / 2}] [expr {($column_y + $north_y) / 2}]]]
foreach iterm [dict get $columns north] {
  $iterm connect $north_net
}

# CLOCK TREES
# The register clock gates stay on the net as plain sinks. With insertion delays on, the
# builder puts them on a macro tree of their own and balances their branches only coarsely
# against the flops, which left 207 ps of skew. Only the listed nets get a tree, so the ring
# trunk stays as built and the gated nets get no buffers. Branches are buffered every 40 um,
# because a leaf level strung along a ring column from one distant buffer reached 200 ps of
# slew.
clock_tree_synthesis \
  -clk_nets {clk_core clknet_clkbuf_ring_west clknet_clkbuf_ring_east} \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 40 \
  -no_insertion_delay \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# ROOT BUFFERS
# The builder puts each root buffer amid its sinks, 80 um from the north pin, where the
# port's own driver gave 82 ps of slew. A buffer between the pin and the sinks splits that
# wire. On clk_core it stands halfway, because from beside the pin it drove 82 um to eleven
# loads and left 62 ps at the far end (run 4). The ring's single load stays driven from the pin.
foreach {port fraction} {clk_core 0.5 clk_ring 0.0} {
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[$block findNet $port] getITerms] {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  set x [expr {$pin_x + ($sum_x / $loads - $pin_x) * $fraction}]
  set y [expr {min($pin_y - 3 * $dbu, $pin_y + ($sum_y / $loads - $pin_y) * $fraction)}]
  insert_buffer -net $port -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clkbuf_port_$port \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# REGISTER CLOCK GATES
# Each gate drives its registers directly. An ICGx3 left 61 ps of slew on the 14 flops of a
# match entry, so gates take an ICGx4 for up to 8 flops and an ICGx5 above.
set register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [lsearch -exact [lmap entry $sram_gates {lindex $entry 0}] $inst] >= 0} {
    continue
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [expr {$loads > 8 ? "ICGx5_ASAP7_75t_L" : "ICGx4_ASAP7_75t_L"}]]
  lappend register_gates $inst
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [pin_of $iterm]
    }
  }
  return $pins
}

# GATE GROUPS
# The builder clusters gates with flops by count, so one leaf buffer can drive a dozen gates
# of 2.1 fF each. The gates of a leaf net go, six at most and in order of height, to
# buffers of their own beside its leaf buffer, which can then hang higher in the tree
# without loading the flops' branch.
set group_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set group_size 6
set gate_groups {}
set leaf_nets {}
foreach gate $register_gates {
  dict lappend leaf_nets [[[$gate findITerm CLK] getNet] getName] $gate
}
foreach name [dict keys $leaf_nets] {
  set net [$block findNet $name]
  set gates {}
  foreach gate [dict get $leaf_nets $name] {
    lappend gates [list [lindex [$gate getLocation] 1] $gate]
  }
  set gates [lmap entry [lsort -integer -index 0 $gates] {lindex $entry 1}]
  set driver [[$net getFirstOutput] getInst]
  if {[llength [load_pins $net]] == [llength $gates] && [llength $gates] <= $group_size} {
    lappend gate_groups $driver
    continue
  }
  for {set first 0} {$first < [llength $gates]} {incr first $group_size} {
    set index [llength $gate_groups]
    set group [odb::dbInst_create $block $group_master clkbuf_gates_$index]
    set group_net [odb::dbNet_create $block clknet_gates_$index]
    $group_net setSigType CLOCK
    [$group findITerm Y] connect $group_net
    [$group findITerm A] connect [[$driver findITerm A] getNet]
    set members [lrange $gates $first [expr {$first + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach gate $members {
      set clock [$gate findITerm CLK]
      $clock disconnect
      $clock connect $group_net
      lassign [$gate getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $group setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $group setPlacementStatus PLACED
    lappend gate_groups $group
  }
}
puts "[llength $register_gates] register clock gates in [llength $gate_groups] groups"
detailed_placement

# GATE TAPS
# Each gate group hangs at the tree level whose arrival puts its registers closest to the
# mean arrival at the flops, and each SRAM clock gate at the level that puts the macro's
# clock pin closest to the SRAM offset ahead of that mean. Both corners are weighed,
# because the offset shrinks with the cell delays at the fast corner. Parasitics are
# estimated afresh after each round, because the incremental estimate of a net with a new
# load read up to 80 ps early.
set corner_scenes {slow fast}

# The pin property gives the latest arrival over all corners, so each corner's is read from
# its own path. Reading the property first brings the arrivals up to date.
proc clock_arrival {pin scene} {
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

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc driver_arrival {net scene} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [clock_arrival [pin_of $driver] $scene]
}

# Nets from a net back to the root port, or nothing if a gate lies on the way
proc nets_to_root {net port} {
  set path {}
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

set flop_pins {}
foreach cell [all_registers -edge_triggered -clock clk_core] {
  if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    lappend flop_pins [get_pins -of_objects $cell -filter "name == CLK"]
  }
}

# Gate groups aim for the mean of the ungated flops, which stays put while the groups move
set free_pins {}
foreach pin $flop_pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend free_pins $pin
  }
}

# A tap is a pin that moves between nets, the sink pins that judge it and the offset they aim
# for. A tap buffer that moves up follows its new net, and drives the wire to its loads.
set taps {}
set tap_points {}
set feed_repeaters {}
foreach group $gate_groups {
  set pins {}
  foreach iterm [[[$group findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins {*}[load_pins [[[$iterm getInst] findITerm GCLK] getNet]]
    }
  }
  dict set taps [$group getName] [list [$group findITerm A] $pins {slow 0.0 fast 0.0} free]
  dict set tap_points [$group getName] [$group getLocation]
}

# Each SRAM gate is fed by a buffer of its own, placed at the tap net's nearest pin, so that
# the long wire to the macro loads neither the tap net nor its other branches.
set leaf_buffers {}
set remote_branches {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]] \
      && [llength [nets_to_root [[$inst findITerm A] getNet] clk_core]]} {
    lappend leaf_buffers $inst
  }
}

# A tap buffer that moves up stands at its new net's pin nearest to the point that it
# drives, so that it loads the net with no more than a short stub.
proc nearest_pin {net point skip} {
  lassign $point target_x target_y
  set nearest {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip || [dict exists $::remote_branches [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  return $nearest
}

proc place_on_net {buffer point} {
  lassign [nearest_pin [[$buffer findITerm A] getNet] $point $buffer] distance x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The height span of a repeater's loads
proc load_span {repeater} {
  set low {}
  set high {}
  foreach iterm [load_pins_of [[$repeater findITerm Y] getNet]] {
    lassign [$iterm getAvgXY] found x y
    if {$low eq {} || $y < $low} {
      set low $y
    }
    if {$high eq {} || $y > $high} {
      set high $y
    }
  }
  return [list $low $high]
}

# A repeater on a long tap wire keeps its slew in bounds. An SRAM gate's repeater stands
# halfway, so that the feed and the repeater each drive half of the wire to a single pin. A
# gate group's repeater stands amid its gates, so that the long wire ends on one input and
# not on six gates: halfway, such repeaters drove 80 um of wire to their gates and left up
# to 86.7 ps of slew (run 3).
proc place_feed {feed repeater point fraction} {
  place_on_net $feed $point
  lassign [$feed getLocation] feed_x feed_y
  lassign $point target_x target_y
  set repeater_point [list [expr {round($feed_x + ($target_x - $feed_x) * $fraction)}] \
    [expr {round($feed_y + ($target_y - $feed_y) * $fraction)}]]
  if {$fraction == 1.0} {
    set feed_point [slide [list $feed_x $feed_y] $point]
    set repeater_point [slide $point [list $feed_x $feed_y]]
    # The two then stand at one height, so that the wire between them crosses the macros as
    # one straight trunk wire. With the two 22 um apart, routing took such a wire 25 um round
    # the context tables and left 69.8 ps of slew at the repeater (run 7). The height is the
    # feed's, as long as the repeater stays within 15 um of its loads' span: feeds moved to
    # their repeaters' heights spread 55 um along one column and lengthened two upper tree
    # nets by as much, and the 697 flops under one of them arrived 19 ps later (run 8). A
    # repeater 20 to 27 um from its loads left 58 to 66 ps of slew there (tree trial).
    if {$repeater_point ne $point} {
      lassign [load_span $repeater] low high
      set reach [expr {15 * $::dbu}]
      set level [expr {min(max([lindex $feed_point 1], $low - $reach), $high + $reach)}]
      set moved_repeater [list [lindex $repeater_point 0] $level]
      set lined_up [list [lindex $feed_point 0] $level]
      if {![in_macro {*}$moved_repeater] && ![in_macro {*}$lined_up]} {
        set repeater_point $moved_repeater
        set feed_point $lined_up
      }
    }
    $feed setLocation {*}$feed_point
  }
  $repeater setLocation {*}$repeater_point
  $repeater setPlacementStatus PLACED
}

# Where a macro lies between a feed and its repeater, each slides toward the other up to
# the macro's edge, so that the wire between them is no longer than the span of macros
# that it crosses. From the tree's nearest pin, such wires ran 96 to 116 um into the channel
# between the two westmost context tables and left up to 86 ps of slew (run 4).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

proc slide {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, $length / $::dbu)}]
  set clearance [expr {2 * $::dbu}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {round($from_x + ($to_x - $from_x) * double($step) / $steps)}]
    set y [expr {round($from_y + ($to_y - $from_y) * double($step) / $steps)}]
    if {[in_macro $x $y]} {
      set back [expr {min(1.0, double($step * $::dbu - $clearance) / max(1, $length))}]
      set back [expr {max(0.0, $back)}]
      return [list [expr {round($from_x + ($to_x - $from_x) * $back)}] [expr {round($from_y + ($to_y - $from_y) * $back)}]]
    }
  }
  return $from
}

proc add_repeater {buffer} {
  set block [ord::get_db_block]
  set name [$buffer getName]_repeater
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [load_pins_of $output] {
    $iterm disconnect
    $iterm connect $net
  }
  [$repeater findITerm A] connect $output
  [$repeater findITerm Y] connect $net
  return $repeater
}

proc load_pins_of {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# REMOTE BRANCHES
# A leaf buffer or gate group more than 50 um from its driver sits across a macro from the
# rest of its branch, as in the channel between the two westmost context tables, whose
# leaves hung on drivers 90 to 107 um away and saw up to 110 ps of slew (run 4). Each such
# buffer becomes a tap that stands beside its driver and drives a repeater placed amid its
# loads, so that the long wire ends on a single input, and the tap rounds below then
# balance its flops.
set remote_reach [expr {50 * $dbu}]
foreach buffer [concat $leaf_buffers $gate_groups] {
  lassign [[[[$buffer findITerm A] getNet] getFirstOutput] getAvgXY] found driver_x driver_y
  lassign [[$buffer findITerm A] getAvgXY] found x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $remote_reach} {
    dict set remote_branches [$buffer getName] $buffer
  }
}
foreach buffer [dict values $remote_branches] {
  set name [$buffer getName]
  set point [$buffer getLocation]
  if {![dict exists $taps $name]} {
    dict set taps $name [list [$buffer findITerm A] [load_pins [[$buffer findITerm Y] getNet]] {slow 0.0 fast 0.0} free]
  }
  set repeater [add_repeater $buffer]
  dict set tap_points $name $point
  dict set feed_repeaters $name [list $repeater $point 1.0]
  place_feed $buffer $repeater $point 1.0
  puts "remote branch $name to [$buffer getLocation], repeater at [$repeater getLocation]"
}
puts "[dict size $remote_branches] remote branches"
set remote_branches {}

# The SRAM offset is stated for each corner. It is the delay of the tree levels that the
# macros skip, so it shrinks with the cell delays at the fast corner, to about 0.6 of the
# slow corner's in run 3, and one figure for both corners would leave a window too narrow
# for any spread among the ten macros.
set sram_offsets [list slow $::env(SRAM_CLOCK_OFFSET_SLOW) fast $::env(SRAM_CLOCK_OFFSET_FAST)]
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_feeds {}
foreach entry $sram_gates {
  lassign $entry gate macro
  lassign [$gate getLocation] gate_x gate_y
  set nearest {}
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $buffer]
    }
  }
  set index [llength $sram_feeds]
  set feed [odb::dbInst_create $block $feed_master clkbuf_sram_$index]
  set repeater [odb::dbInst_create $block $repeater_master clkbuf_sram_repeater_$index]
  set feed_net [odb::dbNet_create $block clknet_sram_$index]
  set repeater_net [odb::dbNet_create $block clknet_sram_repeater_$index]
  $feed_net setSigType CLOCK
  $repeater_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$repeater findITerm A] connect $feed_net
  [$repeater findITerm Y] connect $repeater_net
  [$gate findITerm CLK] connect $repeater_net
  [$feed findITerm A] connect [[[lindex $nearest 1] findITerm Y] getNet]
  place_feed $feed $repeater [$gate getLocation] 0.5
  lappend sram_feeds [list $feed $gate $macro $repeater]
  dict set feed_repeaters [$feed getName] [list $repeater [$gate getLocation] 0.5]
  dict set taps [$feed getName] [list [$feed findITerm A] [get_pins [$macro getName]/clk] $sram_offsets all]
}

# A tap's miss at each corner is its registers' mean arrival less the flop mean, plus the
# corner's offset
proc tap_misses {tap} {
  lassign $tap iterm pins offsets reference
  set misses {}
  foreach scene $::corner_scenes {
    lappend misses [expr {[mean_arrival $pins $scene] - [dict get $::flop_means $reference $scene] + [dict get $offsets $scene]}]
  }
  return $misses
}

proc worst_miss {misses} {
  set worst 0.0
  foreach miss $misses {
    set worst [expr {max($worst, abs($miss))}]
  }
  return $worst
}

proc update_flop_means {} {
  estimate_parasitics -placement
  set ::flop_means {}
  foreach scene $::corner_scenes {
    dict set ::flop_means all $scene [mean_arrival $::flop_pins $scene]
    dict set ::flop_means free $scene [mean_arrival $::free_pins $scene]
  }
}

# A gate group that would hang more than 40 um from its new net gets a repeater amid its
# gates, whose delay is read from an SRAM feed's repeater when the group weighs the move.
set group_reach [expr {40 * $dbu}]
for {set round 1} {$round <= 6} {incr round} {
  update_flop_means
  set repeater_delays {}
  set sample [lindex $sram_feeds 0 3]
  foreach scene $corner_scenes {
    lappend repeater_delays [expr {[clock_arrival [pin_of [$sample findITerm Y]] $scene] - [clock_arrival [pin_of [$sample findITerm A]] $scene]}]
  }
  set moved 0
  foreach name [dict keys $taps] {
    set tap [dict get $taps $name]
    set iterm [lindex $tap 0]
    set path [nets_to_root [$iterm getNet] clk_core]
    set misses [tap_misses $tap]
    set best 0
    set best_cost [worst_miss $misses]
    set best_far 0
    for {set level 1} {$level < [llength $path]} {incr level} {
      set reach 0
      if {[dict exists $tap_points $name]} {
        set reach [lindex [nearest_pin [lindex $path $level] [dict get $tap_points $name] [$iterm getInst]] 0]
      }
      set far [expr {$reach > $group_reach && ![dict exists $feed_repeaters $name]}]
      set shifted {}
      foreach scene $corner_scenes miss $misses delay $repeater_delays {
        lappend shifted [expr {$miss + [driver_arrival [lindex $path $level] $scene] - [driver_arrival [lindex $path 0] $scene] + ($far ? $delay : 0.0)}]
      }
      if {[worst_miss $shifted] < $best_cost - 5.0} {
        set best $level
        set best_cost [worst_miss $shifted]
        set best_far $far
      }
    }
    if {$best > 0} {
      set buffer [$iterm getInst]
      $iterm disconnect
      $iterm connect [lindex $path $best]
      if {$best_far} {
        dict set feed_repeaters $name [list [add_repeater $buffer] [dict get $tap_points $name] 1.0]
      }
      if {[dict exists $feed_repeaters $name]} {
        place_feed $buffer {*}[dict get $feed_repeaters $name]
      } elseif {[dict exists $tap_points $name]} {
        place_on_net $buffer [dict get $tap_points $name]
      }
      incr moved
    }
  }
  puts "tap round $round, [dict size $taps] taps, $moved moved"
  if {$moved == 0} {
    break
  }
}

# REMOTE FEED CHECK
# The tap rounds judge a move from the drivers' arrivals, but a remote feed is placed again on
# its new net, and its crossing with it, so the move can land far from the estimate: one leaf
# branch hung a level higher arrived 40 ps before the flop mean (tree trial after run 8).
# Each remote feed that still misses by more than 15 ps tries its net, the net above and the
# tree nets below, each with five feed sizes, placed and estimated in full, and keeps the
# best that leaves its repeater's input under the clock slew aim of the driver sizing below.
set feed_check_sizes {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f}
set clock_slew_aim 46.0
# The flop means move by well under 1 ps with one branch, so they are read once, and each
# trial estimates the parasitics again and reads only its own registers.
proc feed_trial_cost {name feed repeater} {
  estimate_parasitics -placement
  set cost [worst_miss [tap_misses [dict get $::taps $name]]]
  set pin [pin_of [$repeater findITerm A]]
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::clock_slew_aim} {
    set cost [expr {$cost + 1000.0}]
  }
  return $cost
}
update_flop_means
foreach name [dict keys $feed_repeaters] {
  if {[string match clkbuf_sram_* $name] || ![dict exists $taps $name]} {
    continue
  }
  lassign [dict get $feed_repeaters $name] repeater point fraction
  set feed [$block findInst $name]
  set iterm [$feed findITerm A]
  set miss [worst_miss [tap_misses [dict get $taps $name]]]
  if {$miss <= 15.0} {
    continue
  }
  set current [$iterm getNet]
  set nets [list $current]
  set path [nets_to_root $current clk_core]
  if {[llength $path] > 1} {
    lappend nets [lindex $path 1]
  }
  foreach load [$current getITerms] {
    if {[$load isInputSignal] && [regexp {^clkbuf_[0-9]+_[0-9]+_0_clk_core$} [[$load getInst] getName]]} {
      lappend nets [[[$load getInst] findITerm Y] getNet]
    }
  }
  set original [[$feed getMaster] getName]
  set best [list $miss $current $original]
  foreach net $nets {
    foreach size $feed_check_sizes {
      $iterm disconnect
      $iterm connect $net
      $feed swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
      place_feed $feed $repeater $point $fraction
      set cost [feed_trial_cost $name $feed $repeater]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $net ${size}_ASAP7_75t_L]
      }
    }
  }
  lassign $best cost net master
  $iterm disconnect
  $iterm connect $net
  $feed swapMaster [[ord::get_db] findMaster $master]
  place_feed $feed $repeater $point $fraction
  puts [format "remote feed %s: %.1f ps from its aim on %s as %s, %.1f ps on %s as %s" $name $miss \
    [$current getName] $original $cost [$net getName] $master]
}
# Each feed's place, net and repeater, for the log
foreach name [dict keys $feed_repeaters] {
  set repeater [lindex [dict get $feed_repeaters $name] 0]
  set feed [$block findInst $name]
  puts "feed $name at [$feed getLocation] on [[[$feed findITerm A] getNet] getName], repeater at [$repeater getLocation], loads [load_span $repeater]"
}
# Buffers left without loads
set idle {x}
while {[llength $idle]} {
  set idle {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [llength [load_pins [[$inst findITerm Y] getNet]]] == 0} {
      lappend idle $inst
    }
  }
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# CLOCK DRIVER SIZES
# Extraction read clock slews of run 3 up to a quarter above this stage's estimate (86.7 ps
# against 69.3), so each clock buffer whose loads see more than 46 ps here steps up a size,
# up to four times. The SRAM feeds are left to their own sizing below, which aims them at
# their window.
set clock_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}

proc size_clock_drivers {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set resized {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match clkbuf* $name] || [regexp {^clkbuf_sram_[0-9]+$} $name]
          || ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} {
        continue
      }
      set worst 0.0
      foreach iterm [load_pins_of [[$inst findITerm Y] getNet]] {
        set pin [pin_of $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $::clock_slew_aim} {
        continue
      }
      set index [lsearch -exact $::clock_ladder $size]
      if {$index < 0 || $index + 1 >= [llength $::clock_ladder]} {
        puts [format "clock driver %s %s: %.1f ps at its loads, no larger size" $name $size $worst]
        continue
      }
      set larger [lindex $::clock_ladder [expr {$index + 1}]]
      lappend resized [list $inst $larger]
      puts [format "clock driver %s %s: %.1f ps at its loads, to %s" $name $size $worst $larger]
    }
    foreach entry $resized {
      lassign $entry inst larger
      $inst swapMaster [[ord::get_db] findMaster ${larger}_ASAP7_75t_L]
    }
    puts "clock sizing round $round: [llength $resized] buffers resized"
    if {![llength $resized]} {
      break
    }
  }
}
size_clock_drivers
detailed_placement

# SRAM FEED SIZES
# A tree level moves an SRAM clock by about 45 ps, and the window at both corners is only
# some 10 ps wide at the slow corner, because the offset shrinks with the cell delays at the
# fast one. The feed buffer's size sets the rest.
update_flop_means
set feed_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}

proc feed_cost {feed gate} {
  set cost [worst_miss [tap_misses [dict get $::taps [$feed getName]]]]
  if {[get_property [get_pins [$gate getName]/CLK] slew_max_rise] > $::grade_clock_transition - 5.0} {
    set cost [expr {$cost + 1000.0}]
  }
  return $cost
}

set feed_costs {}
foreach rise {0 1} {
  foreach entry $sram_feeds {
    lassign $entry feed gate macro repeater
    set path [nets_to_root [[$feed findITerm A] getNet] clk_core]
    if {$rise && [llength $path] > 2} {
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect [lindex $path 1]
      place_feed $feed $repeater [$gate getLocation] 0.5
    }
  }
  foreach size $feed_sizes {
    foreach entry $sram_feeds {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    }
    estimate_parasitics -placement
    foreach entry $sram_feeds {
      lassign $entry feed gate
      dict lappend feed_costs [$feed getName] [list [feed_cost $feed $gate] $size [[$feed findITerm A] getNet]]
    }
  }
}
foreach entry $sram_feeds {
  lassign $entry feed gate macro repeater
  lassign [lindex [lsort -real -index 0 [dict get $feed_costs [$feed getName]]] 0] cost size net
  $feed swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  [$feed findITerm A] disconnect
  [$feed findITerm A] connect $net
  place_feed $feed $repeater [$gate getLocation] 0.5
}

# The feeds load one another's nets, so each that still misses is then resized alone, feed
# or repeater by one step, where that helps.
set repeater_sizes {BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}

proc size_index {inst sizes} {
  return [lsearch -exact $sizes [string map {_ASAP7_75t_L {}} [[$inst getMaster] getName]]]
}

foreach pass {1 2} {
  estimate_parasitics -placement
  foreach entry $sram_feeds {
    lassign $entry feed gate macro repeater
    set cost [feed_cost $feed $gate]
    if {$cost < 18.0} {
      continue
    }
    foreach {buffer sizes} [list $feed $feed_sizes $repeater $repeater_sizes] {
      set size [size_index $buffer $sizes]
      set best [list $cost $size]
      foreach step {-1 1} {
        set other [expr {$size + $step}]
        if {$other < 0 || $other >= [llength $sizes]} {
          continue
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $other]_ASAP7_75t_L]
        estimate_parasitics -placement
        set trial [feed_cost $feed $gate]
        if {$trial < [lindex $best 0]} {
          set best [list $trial $other]
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [lindex $best 1]]_ASAP7_75t_L]
      set cost [lindex $best 0]
    }
  }
}
detailed_placement

update_flop_means
puts [format "clk_core flop mean arrival %.1f ps slow, %.1f ps fast" [dict get $flop_means all slow] [dict get $flop_means all fast]]
foreach entry $sram_feeds {
  lassign $entry feed gate macro
  lassign [tap_misses [dict get $taps [$feed getName]]] slow_miss fast_miss
  puts [format "%s fed by %s on %s, %+.1f ps slow and %+.1f ps fast from its target" \
    [$macro getName] [[$feed getMaster] getName] [[[$feed findITerm A] getNet] getName] $slow_miss $fast_miss]
}

# The feeds' sizes moved their nets' slews, so the other buffers are sized once more.
size_clock_drivers
detailed_placement
update_flop_means
puts [format "clk_core flop mean arrival %.1f ps slow, %.1f ps fast after sizing" [dict get $flop_means all slow] [dict get $flop_means all fast]]
foreach entry $sram_feeds {
  lassign $entry feed gate macro
  lassign [tap_misses [dict get $taps [$feed getName]]] slow_miss fast_miss
  puts [format "%s %+.1f ps slow and %+.1f ps fast from its target after sizing" [$macro getName] $slow_miss $fast_miss]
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

# Trunk nets take twice the usual spacing, as the builder gives its root nets. Coupling to
# neighbours put 26 fF on one 105 um trunk wire against 18 fF on a freer one of 128 um, and
# 86 ps of slew at its end against 56 (run 4).
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]])} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "$trunk_nets trunk nets on the double-spacing rule"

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
