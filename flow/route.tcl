source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_design $flow_dir/5_cts.odb
read_constraints
set_wire_parasitics

# GLOBAL ROUTING
# M8 and M9 carry power only. Clock nets above the last buffer level take the trunk layers.
set_routing_layers -signal M2-M7 -clock [join $grade_trunk_layers -]

# The lower layers lose more capacity to pin access and the power rails, so they are derated
# most, which also keeps detailed routing short.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

global_route \
  -congestion_report_file $report_dir/6_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
stage_figures 6_1_global_route

# REPAIR ON ROUTED PARASITICS
# Nets that repair or legalization touch are routed again incrementally.
global_route -start_incremental
set_dont_use *_ASAP7_75t_SL
# Extraction read long repeated nets up to 32 ps slower than the global-route estimate (run 3a),
# so repair aims 20% under the limit.
repair_design -slew_margin 20
limit_slvt
repair_timing -setup -repair_tns 100
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
recover_slvt
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt
estimate_parasitics -global_routing

# Legalization moves some of repair's buffers off the macros, and the nets that then run long
# get stronger drivers. The aim lies 15% under the limit, as extraction read these nets up to
# 4% slower than the global-route estimate (run 3).
global_route -start_incremental
upsize_slew_drivers [expr {0.85 * $grade_data_transition}] 6 -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_sizing.rpt
estimate_parasitics -global_routing
stage_figures 6_2_global_route_repair

# TRUNK GUIDES
# The stock router left three trunk nets and a gate net of run 3 wholly on M4 and M5, although
# they carry the clock layer range; the alternative router keeps every one of them on M6 and M7
# on the same database. The trunk nets take their guides from it, and all other nets keep the
# guides that repair was judged on.
write_guides $flow_dir/6_fastroute.guide
global_route -use_cugr
write_guides $flow_dir/6_cugr.guide
merge_trunk_guides $flow_dir/6_fastroute.guide $flow_dir/6_cugr.guide $flow_dir/6_merged.guide
read_guides $flow_dir/6_merged.guide
write_db $flow_dir/6_1_global_route.odb

# ANTENNAS
# The kit has no antenna rules, so this round only proves that.
repair_antennas
check_antennas -report_file $report_dir/6_antennas.rpt

# DETAILED ROUTING
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $report_dir/6_route_drc.rpt \
  -verbose 1
set_thread_count $::env(FLOW_THREADS)
puts "router violations [detailed_route_num_drvs]"
write_db $flow_dir/6_2_detail_route.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $flow_dir/6_route.odb

# EXTRACTED TIMING
# Extraction drops the router's patches from the database, so it follows the write.
read_extracted_parasitics $flow_dir/6_route.spef
stage_figures 6_route
