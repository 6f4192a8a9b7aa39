set flow_script_dir [file dirname [info script]]
source [file join $flow_script_dir corners.tcl]
source [file join $flow_script_dir hold.tcl]

# TRUNK NETS LEFT WITH VIOLATIONS
# Each pass routes the trunk nets that the last router report names again, in a session of
# its own, every other net held and M3 to M5 open in wider windows round their pins. A held
# net that a marker names stays as it is, since the trunk net routes round it.
set ::clock_tree_built 1
set channel [open $flow_dir/6_trunk.nets]
set trunk_routed {}
foreach name [split [string trim [read $channel]] \n] {
  dict set trunk_routed $name 1
}
close $channel

proc trunk_markers {path} {
  set names {}
  set count 0
  foreach marker [read_markers $path] {
    incr count
    foreach name [lindex $marker 1] {
      if {[dict exists $::trunk_routed $name]} {
        dict set names $name 1
      }
    }
  }
  return [list $count [dict keys $names]]
}

set current $flow_dir/6_trunk_pass1.odb
lassign [trunk_markers $report_dir/6_trunk_drc.rpt] count names
puts "first pass: $count router markers, [llength $names] trunk nets named"
set pass 1
foreach window $::env(TRUNK_REPAIR_WINDOWS_UM) {
  if {!$count || ![llength $names]} {
    break
  }
  incr pass
  set list_file $flow_dir/6_trunk_pass$pass.nets
  set channel [open $list_file w]
  puts $channel [join $names \n]
  close $channel
  set next $flow_dir/6_trunk_pass$pass.odb
  exec env REPAIR_IN=$current REPAIR_OUT=$next REPAIR_NETS=$list_file REPAIR_WINDOW_UM=$window \
    openroad -exit -no_init -threads $::env(FLOW_THREADS) [file join $flow_script_dir drc_repair.tcl] \
    >& $report_dir/6_trunk_pass$pass.log
  set repaired [llength $names]
  lassign [trunk_markers $next.route_drc.rpt] count names
  puts "pass $pass: $repaired nets in windows of $window um, $count router markers left"
  set current $next
}
if {$count} {
  error "$count router markers left after the trunk passes"
}
file copy -force $current $flow_dir/6_trunk_routed.odb
file mtime $flow_dir/6_trunk_routed.odb [clock seconds]
