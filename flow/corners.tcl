set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# LIBRARIES BY CORNER
# A session that writes one corner's view sets flow_corners to that corner alone.
if {![info exists flow_corners]} {
  set flow_corners {slow fast}
}
set corner_tags {slow SS fast FF}
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram7_2048x39 fakeram_256x128}

define_corners {*}$flow_corners
foreach corner $flow_corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros have a typical view only, loaded into both corners
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

proc read_design {odb} {
  read_db $odb
  set_thread_count $::env(FLOW_THREADS)
}

# CONSTRAINTS
# Both corners share one set of derates in a flow session, those of the slow role. Its late
# derate lies on the capture clock as the fast role's does, so hold is timed as at sign-off.
proc read_constraints {} {
  if {![info exists ::SIGNOFF_ROLE]} {
    set ::SIGNOFF_ROLE slow
  }
  uplevel #0 [list source $::env(FLOW_SDC)]
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the kit's x1p and xp cells hurt routability.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*DC_* DFFHQx4_* DFFLQx4_* DFFLQN*}
proc bar_cells {} {
  set_dont_use $::barred_cells
}

# SLVT is at most a quarter of the cells. Repair may pick SLVT while the share is
# below the cap less a margin, and SLVT is barred beyond it.
set slvt_cap_pct 25.0
set slvt_margin_pct 2.0

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [logic_cells] {
    incr total
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [expr {$total == 0 ? 0.0 : 100.0 * $slvt / $total}]
}

proc limit_slvt {} {
  set share [slvt_share]
  if {$share > $::slvt_cap_pct - $::slvt_margin_pct} {
    set_dont_use *_ASAP7_75t_SL
    puts "SLVT share [format %.1f $share]%, SLVT barred"
  } else {
    unset_dont_use *_ASAP7_75t_SL
    bar_cells
    puts "SLVT share [format %.1f $share]%, SLVT allowed"
  }
}

# Trades SLVT back to LVT on paths with slack until the share is under the cap.
proc recover_slvt {} {
  if {[slvt_share] > $::slvt_cap_pct - 0.5 * $::slvt_margin_pct} {
    set_dont_use *_ASAP7_75t_SL
    repair_timing -recover_power 100
  }
}

# Each Vt needs fill of its own implant beside it
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# WIRE PARASITICS
# Trunk nets are routed on M6 and M7, which the clock estimate follows; the
# platform's clock figure of about 51 ohm/um would overstate insertion delay.
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layers {M6 M7}
}

# The kit has one set of extraction rules, so both corners read the same SPEF.
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

# REPORTS
# Slew at every pin of the clock network at the slow corner, against the grade's limit
proc clock_slews {} {
  sta::set_cmd_scene [sta::find_scene [lindex $::flow_corners 0]]
  set worst 0.0
  set misses 0
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::grade_clock_transition} {
      incr misses
    }
  }
  return [list $worst $misses]
}

proc stage_figures {stage} {
  set block [ord::get_db_block]
  set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] eq "CORE"} {
        incr cell_count
      }
    }
  }
  set lines {}
  lappend lines "stage $stage"
  lappend lines "cells $cell_count"
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [format "slvt_pct %.1f" [slvt_share]]
  foreach corner $::flow_corners {
    foreach {check min_max} {setup -max hold -min} {
      lappend lines [format "%s_wns_%s_ps %.1f" $check $corner [sta::worst_slack -scene $corner $min_max]]
      lappend lines [format "%s_tns_%s_ps %.1f" $check $corner [sta::total_negative_slack -scene $corner $min_max]]
    }
  }
  lassign [clock_slews] worst misses
  lappend lines [format "clock_slew_worst_ps %.1f" $worst]
  lappend lines "clock_pins_over_${::grade_clock_transition}_ps $misses"
  set channel [open $::report_dir/$stage.figures w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::report_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::report_dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/$stage.electrical.rpt
}
