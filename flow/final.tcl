source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_design $flow_dir/7_drc.odb
read_constraints
set_propagated_clock [all_clocks]
set final_dir $flow_dir/final
file mkdir $final_dir

# SUPPLY VIA STACKS
# pdngen stacks 20 rows of cuts from each M5 strap up to the 1.6 um M8 straps, and the M6
# pads of the stacks, 1.5 um tall, break the deck's 640 nm maximum width of M6 (M6.W.2, run
# 3a). Each stack is replaced in place by one of 7 rows, and its M6 pad is cut to the height of
# the new vias' pads. Both lie inside the old shapes, so no wire comes closer to them. The grid
# script gets the same limit at the next full run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack_rows 7
set pad_height [expr {round(0.522 * $dbu)}]
set short_vias {}
set replaced {}
set pads {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M6" && [$box getDY] > $pad_height} {
          lappend pads [list $swire $box]
        }
        continue
      }
      if {[$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      set params [$via getViaParams]
      if {[[$params getBottomLayer] getName] ni {M5 M6 M7} || [$params getNumCutRows] <= $stack_rows} {
        continue
      }
      set name [$via getName]
      if {![dict exists $short_vias $name]} {
        set short [odb::dbVia_create $block ${name}_rows$stack_rows]
        $params setNumCutRows $stack_rows
        $short setViaParams $params
        dict set short_vias $name $short
      }
      lappend replaced [list $swire $box [dict get $short_vias $name]]
    }
  }
}
foreach entry $replaced {
  lassign $entry swire box short
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $short $x $y $type
}
foreach entry $pads {
  lassign $entry swire box
  set layer [$box getTechLayer]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bounds [list [$box xMin] [expr {$y - $pad_height / 2}] [$box xMax] [expr {$y + $pad_height / 2}]]
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer {*}$bounds $type
}
puts "[llength $replaced] supply vias cut to $stack_rows rows, [llength $pads] M6 pads to [expr {double($pad_height) / $dbu}] um"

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
