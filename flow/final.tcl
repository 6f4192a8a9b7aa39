source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_design $flow_dir/7_drc.odb
read_constraints
set_propagated_clock [all_clocks]
set final_dir $flow_dir/final
file mkdir $final_dir

# DATABASE, DEF AND NETLIST
global_connect
write_db $final_dir/cangas_cm.odb
write_def $final_dir/cangas_cm.def

set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/cangas_cm.v

# PARASITICS AND TIMING
# One set of extraction rules serves both corners, so the fast SPEF is a copy of the slow one.
read_extracted_parasitics $final_dir/cangas_cm_slow.spef
file copy -force $final_dir/cangas_cm_slow.spef $final_dir/cangas_cm_fast.spef
stage_figures 8_final
report_clock_skew > $report_dir/8_final.skew.rpt
