set script [file normalize [info script]]
set transition_limit_ps 60.0
set skew_limit_ps 80.0
set insertion_limit_ps 350.0
set sram_window_ps 20.0
set sram_count 10
set modes {func shift}
set corners {slow fast}
set clock_ports {clk_core clk_ring}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db [env_or CLOCK_DB build/flow/final/cangas_cm.odb]
set spef_pattern [env_or CLOCK_SPEF build/flow/final/cangas_cm_CORNER.spef]
set sdc_dir [env_or CLOCK_SDC_DIR constraints]
set flow_dir [env_or CLOCK_FLOW_DIR flow]

# SRAM OFFSET SETTING
# The flow's make settings give the offset that the tree builder aims for, one for each corner.
proc sram_offset {corner} {
  set name SRAM_CLOCK_OFFSET_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  set path $::flow_dir/backend.mk
  if {[catch {open $path} channel]} {
    return ""
  }
  set text [read $channel]
  close $channel
  if {[regexp -line "^$name\\s*\\?=\\s*(\[0-9.\]+)\\s*\$" $text -> value]} {
    return $value
  }
  return ""
}

# CLOCK TREE
# Nets are followed from the port through repeaters and clock gates. Every pin on them belongs to
# the tree; flop and macro clock pins are its sinks.
proc clock_tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  set queue [list [get_nets [[$bterm getNet] getName]]]
  set seen {}
  set pins {}
  set sinks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match fakeram* $ref]} {
        lappend sinks [list $pin macro]
      } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} {
        lappend sinks [list $pin flop]
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $ref]} {
        if {[string match ICG* $ref] && [get_property $pin lib_pin_name] ne "CLK"} {
          error "clock net $name reaches [get_full_name $pin], a clock-gate input other than CLK"
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next] && $next ne "NULL"} {
            lappend queue $next
          } else {
            lappend pins $output
          }
        }
      } else {
        error "clock net $name reaches [get_full_name $pin] of $ref, which is neither a repeater, a clock gate nor a sink"
      }
    }
  }
  return [list $pins $sinks]
}

proc worst_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value]} {
      error "no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# ONE MODE AND CORNER
proc measure {mode corner} {
  global db spef_pattern sdc_dir flow_dir clock_ports
  set ::flow_corners [list $corner]
  if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) build/checks/clocks
  }
  uplevel #0 [list source $flow_dir/corners.tcl]
  read_db $db
  set ::SIGNOFF_ROLE $corner
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc_dir/$mode.sdc]

  # Before routing, placement estimates stand in for extracted parasitics.
  if {$spef_pattern eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
    puts "ESTIMATE parasitics from placement"
  } else {
    set spef [string map [list CORNER $corner] $spef_pattern]
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef -corner $corner $spef
  }

  foreach port $clock_ports {
    lassign [clock_tree $port] pins sinks
    set slews {}
    foreach pin $pins {
      lappend slews [list [worst_slew $pin] [get_full_name $pin]]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach entry $slews {
      lassign $entry slew name
      if {$slew <= $::transition_limit_ps} {
        break
      }
      incr over
      if {$over <= 5} {
        puts [format "OVER %s %s %s %s %.1f" $mode $corner $port $name $slew]
      }
    }
    lassign [lindex $slews 0] worst worst_pin
    puts [format "SLEW %s %s %s pins %d sinks %d worst %.1f over %d at %s" $mode $corner $port \
      [llength $pins] [llength $sinks] $worst $over $worst_pin]

    if {$port ne "clk_core"} {
      continue
    }
    set flop_arrivals {}
    set flop_pins {}
    set macro_arrivals {}
    foreach sink $sinks {
      lassign $sink pin kind
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      if {$kind eq "flop"} {
        lappend flop_arrivals $arrival
        lappend flop_pins [list $arrival [get_full_name $pin]]
      } else {
        lappend macro_arrivals [list [get_full_name $pin] $arrival]
      }
    }
    if {![llength $flop_arrivals]} {
      error "no flops on clk_core"
    }
    set earliest [tcl::mathfunc::min {*}$flop_arrivals]
    set latest [tcl::mathfunc::max {*}$flop_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    set flop_pins [lsort -real -index 0 $flop_pins]
    puts [format "TREE %s %s flops %d earliest %.1f latest %.1f mean %.1f from %s to %s" $mode $corner \
      [llength $flop_arrivals] $earliest $latest $mean [lindex $flop_pins 0 1] [lindex $flop_pins end 1]]
    foreach entry $macro_arrivals {
      lassign $entry name arrival
      puts [format "SRAM %s %s %s arrival %.1f early %.1f" $mode $corner $name $arrival [expr {$mean - $arrival}]]
    }
  }
  puts "MEASURED $mode $corner"
}

if {[info exists ::env(CLOCK_CHECK_JOB)]} {
  lassign $::env(CLOCK_CHECK_JOB) mode corner
  if {[catch {measure $mode $corner} message]} {
    puts "ERROR $message"
    puts $::errorInfo
    exit 1
  }
  exit 0
}

# SESSIONS
# Each mode and corner is timed in a session of its own, as sign-off does, so no corner's
# latency leaks into another.
if {![file exists $db]} {
  puts "check_clocks: FAIL, no database $db"
  exit 1
}
set offsets {}
foreach corner $corners {
  dict set offsets $corner [sram_offset $corner]
}
set failures {}
set worst_slew 0.0
set worst_skew 0.0
set worst_insertion 0.0
set worst_window 0.0
foreach mode $modes {
  foreach corner $corners {
    set ::env(CLOCK_CHECK_JOB) [list $mode $corner]
    set status [catch {exec openroad -exit -no_init -no_splash -threads 4 $script 2>@1} output]
    set measured 0
    set trees 0
    set balanced 0
    set srams 0
    set offset [dict get $offsets $corner]
    foreach line [split $output \n] {
      if {[regexp {^(OVER|SLEW|TREE|SRAM|ERROR|ESTIMATE) } $line]} {
        puts $line
      }
      if {[regexp {^SLEW \S+ \S+ (\S+) pins (\d+) sinks (\d+) worst ([0-9.]+) over (\d+)} $line -> port pins sinks slew over]} {
        incr trees
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$over > 0} {
          lappend failures "$mode $corner: $over pins of the $port tree over $::transition_limit_ps ps, worst $slew ps"
        }
        if {$pins == 0 || $sinks == 0} {
          lappend failures "$mode $corner: no tree found from $port"
        }
      }
      if {[regexp {^TREE \S+ \S+ flops \d+ earliest ([0-9.-]+) latest ([0-9.-]+) mean ([0-9.-]+)} $line -> earliest latest mean]} {
        incr balanced
        set skew [expr {$latest - $earliest}]
        set worst_skew [expr {max($worst_skew, $skew)}]
        set worst_insertion [expr {max($worst_insertion, $latest)}]
        puts [format "%s %s: clk_core skew %.1f ps, insertion %.1f ps" $mode $corner $skew $latest]
        if {$skew > $skew_limit_ps} {
          lappend failures [format "%s %s: clk_core skew %.1f ps over %.0f" $mode $corner $skew $skew_limit_ps]
        }
        if {$latest > $insertion_limit_ps} {
          lappend failures [format "%s %s: clk_core insertion %.1f ps over %.0f" $mode $corner $latest $insertion_limit_ps]
        }
      }
      if {[regexp {^SRAM \S+ \S+ (\S+) arrival \S+ early ([0-9.-]+)} $line -> pin early]} {
        incr srams
        if {$offset eq ""} {
          lappend failures "$mode $corner: no SRAM_CLOCK_OFFSET_[string toupper $corner] setting to judge $pin by"
          continue
        }
        set miss [expr {abs($early - $offset)}]
        set worst_window [expr {max($worst_window, $miss)}]
        if {$miss > $sram_window_ps} {
          lappend failures [format "%s %s: %s is %.1f ps early, outside %s +- %.0f ps" $mode $corner $pin $early $offset $sram_window_ps]
        }
      }
      if {$line eq "MEASURED $mode $corner"} {
        set measured 1
      }
    }
    if {$status == 0 && $measured && ($trees != [llength $clock_ports] || $balanced != 1 || $srams != $sram_count)} {
      lappend failures "$mode $corner: $trees clock trees, $balanced clk_core flop sets and $srams SRAM clock pins measured, expected [llength $clock_ports], 1 and $sram_count"
    }
    if {$status != 0 || !$measured} {
      lappend failures "$mode $corner: the timing session failed"
      puts [join [lrange [split $output \n] end-15 end] \n]
    }
  }
}

puts [format "FIGURE clock_slew_max_ps %.1f" $worst_slew]
puts [format "FIGURE clk_core_skew_ps %.1f" $worst_skew]
puts [format "FIGURE clk_core_insertion_ps %.1f" $worst_insertion]
puts [format "FIGURE sram_clock_window_miss_ps %.1f" $worst_window]
if {[llength $failures]} {
  foreach failure $failures {
    puts "  FAIL $failure"
  }
  puts "check_clocks: FAIL, [llength $failures] misses"
  exit 1
}
set basis [expr {$spef_pattern eq "placement" ? " (parasitics estimated from placement)" : ""}]
puts "check_clocks: PASS, slew under $transition_limit_ps ps, skew under $skew_limit_ps ps, insertion under $insertion_limit_ps ps, SRAM clocks within $sram_window_ps ps of their offsets ([join [lmap {corner value} $offsets {format "%s %s ps" $corner $value}] {, }])$basis"
exit 0
