source [file join [file dirname [info script]] hold.tcl]
read_db $::env(REPAIR_IN)
set block [ord::get_db_block]

# NETS ROUTED AGAIN
set channel [open $::env(REPAIR_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set repair {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set repair $name $net
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $repair [$net getName]]} {
    lappend held_nets $net
  }
}

# Every other net is held, so that only the named nets move.
puts "[dict size $repair] nets routed again: [join [dict keys $repair] {, }]"
set held [hold_nets $held_nets]
set blockages {}
if {[info exists ::env(REPAIR_WINDOW_UM)]} {
  set blockages [pin_window_blockages [dict values $repair] $::env(REPAIR_WINDOW_UM) {M3 M4 M5}]
}
clear_access_points
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(REPAIR_OUT).route_drc.rpt -verbose 1
puts "router violations [detailed_route_num_drvs]"
remove_blockages $blockages
release_nets $held
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $::env(REPAIR_OUT)
