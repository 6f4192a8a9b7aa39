# HELD NETS
# detailed_route routes every regular net of the block again, however few nets an edit
# touched: run 6's repair round moved untouched trunk nets from M6 and M7 to M4 and M5 (their
# share fell from 95.0% to 90.9%). A held net stands as a special net while the router runs:
# its wire is detached from it, and each shape of that wire (path segments, vias and the
# router's patches) becomes a special-wire shape that the router keeps clear of and never
# changes. release_nets takes the shapes away and attaches the original wire again.

# Wire opcodes of the database's wire encoding (dbWireOpcodes.h)
set ::wire_op_path 0
set ::wire_op_x 4
set ::wire_op_y 5
set ::wire_op_rect 14
set ::wire_op_operand 11

# A patch is stored as four offsets from the point before it. Every patch in the run 6
# database (82,169) directly follows a path's first point, which is an x and a y entry; any
# other encoding stops the stage rather than leave a patch out.
proc wire_patches {wire} {
  set layers {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == 8} {
      lappend layers [$decoder getLayer]
    } elseif {$op == 12} {
      break
    }
  }
  odb::delete_dbWireDecoder $decoder
  set patches {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) != $::wire_op_rect} {
      continue
    }
    if {$i < 2 || $i + 3 >= $count
        || ([$wire getOpcode [expr {$i - 2}]] & 31) != $::wire_op_x
        || ([$wire getOpcode [expr {$i - 1}]] & 31) != $::wire_op_y} {
      error "net [[$wire getNet] getName]: a patch at entry $i does not follow a path's first point"
    }
    set x [$wire getData [expr {$i - 2}]]
    set y [$wire getData [expr {$i - 1}]]
    set offsets [list [$wire getData $i]]
    for {set k 1} {$k <= 3} {incr k} {
      if {([$wire getOpcode [expr {$i + $k}]] & 31) != $::wire_op_operand} {
        error "net [[$wire getNet] getName]: the patch at entry $i has fewer than four offsets"
      }
      lappend offsets [$wire getData [expr {$i + $k}]]
    }
    lassign $offsets dx1 dy1 dx2 dy2
    lappend patches [list [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
      [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
  }
  if {[llength $patches] != [llength $layers]} {
    error "net [[$wire getNet] getName]: [llength $patches] patches in the data, [llength $layers] decoded"
  }
  set result {}
  foreach box $patches layer $layers {
    lappend result [list $layer {*}$box]
  }
  return $result
}

proc hold_nets {nets} {
  set held {}
  set shapes 0
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set patches [wire_patches $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    foreach patch $patches {
      odb::dbSBox_create $swire {*}$patch NONE
      incr shapes
    }
    # The router reads no guides of a special net. They are kept, since a later round routes
    # a net whose pins did not move from the guides in the database.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  odb::delete_dbWirePathItr $iterator
  puts "held nets: [llength $held] nets as $shapes special shapes"
  return $held
}

# The routing stage's access points stay in the database, and the router's write-back then
# meets instances whose pins it gave none (those of held nets) and stopped with a segmentation
# fault on run 6's database (dbITerm::setAccessPoint). The catalog is cleared first; the router
# makes access points again for the pins that it routes to.
proc clear_access_points {} {
  set block [ord::get_db_block]
  set slots 0
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  foreach master [dict values $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  set left 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr left
  }
  puts "access points: $slots pin access slots cleared on [dict size $masters] masters, $left block access points removed"
}

proc release_nets {held} {
  set count 0
  foreach entry $held {
    lassign $entry net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
      incr count
    }
  }
  puts "held nets: [llength $held] nets released with their own wires and $count guides"
}

# A trunk net's share of wire on the trunk layers, from its path segments (vias add none)
proc trunk_layer_share {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 0}
  }
  set total 0
  set trunk 0
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set previous [$path cget -point]
    set px [$previous getX]
    set py [$previous getY]
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {![$shape isVia]} {
        set length [expr {abs([$point getX] - $px) + abs([$point getY] - $py)}]
        set total [expr {$total + $length}]
        if {[lsearch -exact $::grade_trunk_layers [[$shape getTechLayer] getName]] >= 0} {
          set trunk [expr {$trunk + $length}]
        }
      }
      set px [$point getX]
      set py [$point getY]
    }
  }
  odb::delete_dbWirePathItr $iterator
  return [list $total $trunk]
}

# PIN WINDOWS
# The router reaches a pin on M1 from a trunk layer by a via stack, but it also runs the legs
# between a trunk wire and its pins on M3 to M5, outside the guides, since that saves two vias
# (run 6: up to 2.6 um a leg). While trunk nets are routed alone, the given layers are blocked
# over the core except in a window of the given margin around each of their pins, so that the
# legs take M6 and M7 and the stacks come down inside the windows. The blockages are removed
# once the router is done.
proc pin_window_blockages {nets margin layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set windows {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  # The core less the windows, as bands between the windows' lower and upper edges
  set edges [list [$core yMin] [$core yMax]]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    foreach y [list $y1 $y2] {
      lappend edges [expr {max([$core yMin], min([$core yMax], $y))}]
    }
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y1 [lindex $edges $i]
    set y2 [lindex $edges [expr {$i + 1}]]
    set cuts {}
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {$wy1 < $y2 && $wy2 > $y1} {
        lappend cuts [list $wx1 $wx2]
      }
    }
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut a b
      if {$a > $x} {
        lappend rects [list $x $y1 [expr {min($a, [$core xMax])}] $y2]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < [$core xMax]} {
      lappend rects [list $x $y1 [$core xMax] $y2]
    }
  }
  set blockages {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x2 > $x1 && $y2 > $y1} {
        lappend blockages [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  puts "pin windows: [llength $blockages] blockages on [join $layers {, }] around [llength $windows] pins"
  return $blockages
}

proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# ROUTER MARKERS
# Markers as lists of net names, from a rule report of the router
proc read_markers {path} {
  set markers {}
  set channel [open $path]
  set type {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
      lappend markers [list $type $nets]
    }
  }
  close $channel
  return $markers
}
