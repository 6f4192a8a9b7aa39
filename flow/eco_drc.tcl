set flow_script_dir [file dirname [info script]]
source [file join $flow_script_dir corners.tcl]
source [file join $flow_script_dir hold.tcl]

# RULE CHECK OF WIRES ROUTED WITH OTHER NETS HELD
# The router does not judge every rule between a wire that it routes and a held net's shapes:
# run 7's ECO rounds ended with no router violation, and two corner-spacing misses on M2 and
# M3 between a new wire and a held one stood in the final layout; run 9's trunk passes left
# one on M2. This step runs the router's rule check on the stage's database in a session of
# its own, takes the markers that name a net which the stage routed (its wire differs from
# the reference database's: the routing stage's after the trunk passes, the trunk stage's
# after the ECO rounds), and routes both nets of each such marker again, every other net
# held, in a session of its own (drc_repair.tcl). The check then runs again, and a marker
# that still names such a net after four passes stops the stage.
set ::clock_tree_built 1
set stage_in $::env(DRC_IN)
set stage_out $::env(DRC_OUT)
set reference $::env(DRC_REFERENCE)

proc run_markers {odb out} {
  exec env MARKER_DB=$odb MARKER_OUT=$out \
    openroad -exit -no_init -threads $::env(FLOW_THREADS) [file join $::flow_script_dir drc_markers.tcl] \
    >& $out.log
  if {![file exists $out]} {
    error "the rule check wrote no report ($out)"
  }
}

# Nets that the stage routed: a wire whose encoding differs from the reference database's.
# Both databases are read apart from the session's own, which reads the stage's result last.
proc wire_key {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set sum 0
  for {set i 0} {$i < [$wire length]} {incr i} {
    set sum [expr {($sum * 31 + [$wire getData $i] + 7 * [$wire getOpcode $i]) % 2147483647}]
  }
  return [list [$wire length] $sum]
}
proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [list $db [[$db getChip] getBlock]]
}
lassign [read_block $flow_dir/$stage_in.odb] in_db in_block
lassign [read_block $flow_dir/$reference.odb] reference_db reference_block
set routed {}
foreach net [$in_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set other [$reference_block findNet [$net getName]]
  if {$other eq "NULL" || [wire_key [$net getWire]] ne [wire_key [$other getWire]]} {
    dict set routed [$net getName] 1
  }
}
odb::dbDatabase_destroy $in_db
odb::dbDatabase_destroy $reference_db
puts "nets routed since $reference: [dict size $routed]"

proc routed_markers {markers} {
  set found {}
  foreach marker $markers {
    lassign $marker type nets
    foreach name $nets {
      if {[dict exists $::routed $name]} {
        lappend found $marker
        break
      }
    }
  }
  return $found
}

# A pass routes the nets of each marker again, and a net so routed counts as routed by the
# stage. Rerouting one such net on run 7 put a new corner-spacing miss beside another held net,
# so the passes repeat, up to four. Their files are named _rule, since the trunk stage's own
# passes write _pass files (run 10's check overwrote the trunk's first pass under that name).
set current $flow_dir/$stage_in.odb
set found {}
for {set pass 1} {$pass <= 5} {incr pass} {
  set report $report_dir/${stage_out}_check$pass.drc
  run_markers $current $report
  set all [read_markers $report]
  set found [routed_markers $all]
  puts "rule check $pass: [llength $all] markers, [llength $found] naming a net routed since $reference"
  foreach marker $found {
    puts "  [lindex $marker 0]: [join [lindex $marker 1] {, }]"
  }
  if {![llength $found] || $pass == 5} {
    break
  }
  set names {}
  foreach marker $found {
    foreach name [lindex $marker 1] {
      dict set names $name 1
      dict set routed $name 1
    }
  }
  set list_file $flow_dir/${stage_out}_rule$pass.nets
  set channel [open $list_file w]
  puts $channel [join [dict keys $names] \n]
  close $channel
  set next $flow_dir/${stage_out}_rule$pass.odb
  exec env REPAIR_IN=$current REPAIR_OUT=$next REPAIR_NETS=$list_file \
    openroad -exit -no_init -threads $::env(FLOW_THREADS) [file join $flow_script_dir drc_repair.tcl] \
    >& $report_dir/${stage_out}_rule$pass.log
  puts "pass $pass: [dict size $names] nets routed again ([exec grep {router violations} $report_dir/${stage_out}_rule$pass.log])"
  if {$current ne "$flow_dir/$stage_in.odb"} {
    file delete $current
  }
  set current $next
}
if {[llength $found]} {
  error "[llength $found] rule markers still name nets routed since $reference after four passes"
}
# file copy keeps the source's time stamp, cut to the second, so the copy is stamped anew;
# otherwise make takes the stage as older than its input.
if {$current eq "$flow_dir/$stage_in.odb"} {
  file copy -force $current $flow_dir/$stage_out.odb
  file mtime $flow_dir/$stage_out.odb [clock seconds]
} else {
  file rename -force $current $flow_dir/$stage_out.odb
}

read_design $flow_dir/$stage_out.odb
read_constraints
set_wire_parasitics
set block [ord::get_db_block]
set total 0
set trunk 0
foreach name [trunk_nets] {
  lassign [trunk_layer_share [$block findNet $name]] length on_trunk
  set total [expr {$total + $length}]
  set trunk [expr {$trunk + $on_trunk}]
}
puts [format "trunk wire: %.1f um, %.2f%% on %s" \
  [expr {double($total) / [$block getDbUnitsPerMicron]}] [expr {100.0 * $trunk / $total}] \
  [join $grade_trunk_layers /]]
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain"
}
read_extracted_parasitics $flow_dir/$stage_out.spef
stage_figures $stage_out
