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
}
