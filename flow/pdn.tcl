set flow_dir $::env(FLOW_DIR)
set report $flow_dir/reports/3_pdn.txt

read_db $flow_dir/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps across the rows and the upright macros, and an M8/M9 mesh over
# the whole block whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Stacked vias through V6 and the M8-M9 arrays get a wider cut pitch, because pdngen's default
# arrays break the deck's V6 and M8/M9 via spacing.
# The M5-to-M8 stacks take seven rows of cuts: with the 20 rows that fill the M8 strap, their
# M6 pads stood 1.54 um tall, past the deck's 640 nm maximum width of M6 (M6.W.2, run 3a).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# Every macro stands upright, so its M4 supply stripes run east-west and the core's M5 straps cross them.
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_2048x39} -orient {R0 MY} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# No M6 supply shape, pad or via enclosure, may stand taller than the deck's maximum width.
set dbu [$block getDbUnitsPerMicron]
set m6_limit [expr {round(0.64 * $dbu)}]
set m6_over 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend shapes [$box getDY]
        }
      } elseif {[$box getBlockVia] ne "NULL"} {
        foreach via_box [[$box getBlockVia] getBoxes] {
          if {[[$via_box getTechLayer] getName] eq "M6"} {
            lappend shapes [$via_box getDY]
          }
        }
      }
      foreach height $shapes {
        if {$height > $m6_limit} {
          incr m6_over
        }
      }
    }
  }
}
if {$m6_over} {
  error "$m6_over M6 supply shapes taller than [expr {double($m6_limit) / $dbu}] um"
}

set channel [open $report w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set line [format "%-28s" [$inst getName]]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "[$inst getName] $net pins reach no strap"
    }
    append line [format " %s %4d vias" $net $vias]
  }
  puts $channel $line
}
close $channel

write_db $flow_dir/3_pdn.odb
