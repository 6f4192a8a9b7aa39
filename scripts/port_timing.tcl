set corner $::env(PORT_CORNER)
# One corner a session: with both loaded, the fast corner would report the slow delays.
set flow_corners [list $corner]
source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
set final_db $flow_dir/final/cangas_cm.odb
read_design $final_db
read_spef -corner $corner $flow_dir/final/cangas_cm_$corner.spef
source $::env(FUNC_SDC)

set report $::env(PORT_REPORT)
set lines [list "corner $corner ([dict get $corner_tags $corner]), mode func, $final_db"]

# CLOCK ARRIVALS
# The SRAM clock pins are scheduled early of the flops on purpose, so they are kept apart and stay
# out of the insertion delay.
foreach clock {clk_core clk_ring} {
  set arrivals($clock,flops) {}
  set arrivals($clock,fakeram) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "fakeram" : "flops"}]
    lappend arrivals($clock,$kind) [list $arrival [get_full_name $pin]]
  }
}

set clock_format "%-22s %6s %9s %9s %9s  %s"
proc arrival_row {name entries} {
  if {![llength $entries]} {
    error "no clock pins in $name"
  }
  set entries [lsort -real -index 0 $entries]
  set values [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format $::clock_format $name [llength $entries] [format %.1f [lindex $values 0]] \
    [format %.1f $mean] [format %.1f [lindex $values end]] [lindex $entries end 1]]
}

lappend lines "" "clock insertion delay at the flop clock pins, ps" \
  [format $clock_format clock flops earliest mean latest "latest pin"]
foreach clock {clk_core clk_ring} {
  lappend lines [arrival_row $clock $arrivals($clock,flops)]
}

set ring_registers [lsearch -all -inline -glob -index 1 $arrivals(clk_ring,flops) u_ring.*]
lappend lines "" "clock arrival at register groups, ps" \
  [format $clock_format group pins earliest mean latest "latest pin"] \
  [arrival_row "ring registers" $ring_registers] \
  [arrival_row "SRAM clock pins" $arrivals(clk_core,fakeram)]

# PORT SLACK
set port_format "%-16s %-6s %9s  %s -> %s"
set port_rows [list [format $port_format ports check slack startpoint endpoint]]
set port_groups [list \
  ring_in -from [get_ports ring_in*] \
  ring_out -to [get_ports ring_out*] \
  "stream inputs" -from $stream_inputs \
  "stream outputs" -to $stream_outputs]
foreach {name direction ports} $port_groups {
  if {![llength $ports]} {
    error "no ports in $name"
  }
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay $direction $ports -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $check path for $name"
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "$name has no finite $check slack ($slack)"
    }
    lappend port_rows [format $port_format $name $check [format %+.1f $slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
lappend lines "" "worst slack at the ports, ps" {*}$port_rows

# SRAMS ON PORT PATHS
# The timing models must not rest on the typical-only SRAM views, so no port path may reach an SRAM pin.
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_pins [get_pins -of_objects $macro_cells]
if {![llength $macro_cells] || ![llength $macro_pins]} {
  error "no SRAM pins found"
}
set sram_format "%-34s %-6s  %s"
set sram_rows [list [format $sram_format paths check "worst path"]]
set sram_queries [list \
  "inputs to SRAM pins" [list -from [all_inputs] -to $macro_pins] \
  "inputs through SRAM pins" [list -from [all_inputs] -through $macro_pins] \
  "SRAM outputs to outputs" [list -from $macro_cells -to [all_outputs]] \
  "through SRAM pins to outputs" [list -through $macro_pins -to [all_outputs]]]
foreach {name query} $sram_queries {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay {*}$query -group_path_count 1] 0]
    if {$path eq ""} {
      set found none
    } else {
      set found [format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    lappend sram_rows [format $sram_format $name $check $found]
  }
}
lappend lines "" "port paths that touch the [llength $macro_cells] SRAMs ([llength $macro_pins] pins)" {*}$sram_rows

# REPORT
# Each corner's session appends its whole section at the end, so a failed session adds nothing.
set channel [open $report a]
puts $channel [join $lines \n]
puts $channel ""
close $channel
puts [join $lines \n]
