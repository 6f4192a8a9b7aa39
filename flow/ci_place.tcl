source [file join [file dirname [info script]] corners.tcl]

read_design $flow_dir/3_scan.odb
read_constraints
set_wire_parasitics
bar_cells

# GLOBAL PLACEMENT
set_dont_use *_ASAP7_75t_SL
buffer_ports
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect
estimate_parasitics -placement
stage_figures 4_1_global_place
write_db $flow_dir/4_1_global_place.odb

# LEGALIZATION
# The floorplan check reads cells against the macro keep-outs, which only legal rows honor.
detailed_placement
write_db $flow_dir/4_1_legal.odb

# CONSTRAINT COVERAGE
# check_setup lists unconstrained endpoints, unclocked registers and missing port delays.
sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
}
set failures {}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend failures "check_setup reports unconstrained or unclocked points"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  lappend failures "expected 10 macros, found [llength $macros]"
}

# SUPPLIES
# Every supply pin of every instance must sit on a supply net. The grid itself was checked by the
# power-grid stage, and cells off their rows before legalization would read as open here.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are unconnected"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CI PLACE FAIL: $failure"
  }
  exit 1
}
puts "CI PLACE PASS: [llength $macros] macros, no unconstrained endpoint, every supply pin connected"
