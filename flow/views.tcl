# One corner a session: with both loaded, the fast model would take slow clock-to-output times.
set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
set final_dir $flow_dir/final
set view_dir $flow_dir/views
file mkdir $view_dir
read_design $final_dir/cangas_cm.odb
read_spef -corner $corner $final_dir/cangas_cm_$corner.spef

# TIMING MODEL
# The model is written without input drivers, because write_timing_model would count the
# driving cell into every arc from a port. The calls are kept and replayed for the SDC.
rename set_driving_cell sdc_set_driving_cell
set driving_cells {}
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name cangas_cm_$corner -cell_name cangas_cm \
  $view_dir/cangas_cm_$corner.lib

# ABSTRACT AND SDC
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/cangas_cm.lef
  foreach call $driving_cells {
    sdc_set_driving_cell {*}$call
  }
  write_sdc -no_timestamp $view_dir/cangas_cm.sdc

  # PIN ORDER
  # Pins by edge, in order along it (west and east from south to north, south and north from west to east)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list \
          [list west [expr {$x - [$die xMin]}] $y] \
          [list east [expr {[$die xMax] - $x}] $y] \
          [list south [expr {$y - [$die yMin]}] $x] \
          [list north [expr {[$die yMax] - $y}] $x]]
        lassign [lindex [lsort -integer -index 1 $distances] 0] edge distance position
        lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] \
          [$bterm getIoType] [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]]]
      }
    }
  }
  set channel [open $view_dir/cangas_cm_pins.csv w]
  puts $channel "edge,order,pin,layer,direction,x_um,y_um"
  foreach edge {west south east north} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge position name layer direction x y
      puts $channel "$edge,[incr order],$name,$layer,[string tolower $direction],$x,$y"
    }
  }
  close $channel
}
