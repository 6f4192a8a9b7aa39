set flow_dir $::env(FLOW_DIR)
set report $flow_dir/reports/2_floorplan.txt

read_db $flow_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# M1 carries only cell pins, and M8 and M9 are kept for the power grid.
set_routing_layers -signal M2-M7 -clock M2-M7

# ROWS AND TAPS
# Rows are cut 2 um around each macro, which is the macro halo, and every row piece gets taps at
# both ends, so cells beside the macros stay within reach of a tap.
set halo 2.0
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# CHECKS
set reach [expr {round($halo * $dbu)}]
set macros {}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    incr taps
  }
}
if {$taps == 0} {
  error "no tap cells"
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $reach && [$box xMin] - $reach < [$area xMax]
        && [$area yMin] < [$box yMax] + $reach && [$box yMin] - $reach < [$area yMax]} {
      error "row [$row getName] runs into the halo of [$inst getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# REPORT
set die [$block getDieArea]
set core [$block getCoreArea]
set channel [open $report w]
puts $channel [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $channel "rows [llength [$block getRows]], taps $taps, macros [llength $macros], pins [llength [$block getBTerms]]"
close $channel
report_design_area

write_db $flow_dir/2_floorplan.odb
