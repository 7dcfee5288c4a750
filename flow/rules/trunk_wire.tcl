# ==============================================================================
# trunk_wire.tcl
# Wire shapes and clock trunk wire below Metal4
# ==============================================================================

# Shared by the rules report and the flow's trunk repair. The caller sets
# block and dbu.

# Wire shapes of a routed net as {layer x1 y1 x2 y2}: segments, the router's
# patches, and the boxes of its vias on the given layer types
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
proc wire_shapes {wire {layer_types ROUTING}} {
  global path_iterator path path_shape
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] in $layer_types} {
          lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return [concat $shapes [wire_patches $wire]]
}

# The router's patches (RECT in DEF), which it adds where a short piece of
# metal misses the minimum area. The path iterator passes them by (run R26
# found 69 on the partition's pin nets), so they are read here. The decoder
# gives each patch's layer and the point that its corners count from, and
# the wire's raw data the corners: the rectangle opcode (14) and three
# operands (11).
proc wire_patches {wire} {
  set corners {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} {
      continue
    }
    set offsets [list [$wire getData $i]]
    for {set k 1} {$k <= 3} {incr k} {
      if {([$wire getOpcode [expr {$i + $k}]] & 31) != 11} {
        error "wire_patches: patch of [[$wire getNet] getName] at entry $i has no operand $k"
      }
      lappend offsets [$wire getData [expr {$i + $k}]]
    }
    lappend corners $offsets
    incr i 3
  }
  if {![llength $corners]} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  set x 0
  set y 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      if {![llength $corners]} {
        error "wire_patches: [[$wire getNet] getName] has more patches than its raw data"
      }
      set corners [lassign $corners offsets]
      lassign $offsets dx1 dy1 dx2 dy2
      lappend patches [list [$decoder getLayer] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
  }
  if {[llength $corners]} {
    error "wire_patches: [[$wire getNet] getName] has [llength $corners] patches that the decoder did not give"
  }
  return $patches
}

# Wire of a trunk net below Metal4. The router climbs from a cell's pins on
# Metal1 to Metal4 inside the global-routing cells that hold the net's pins,
# and may run on Metal2 or Metal3 across such cells when two pins of the net
# lie in neighbouring ones. That wire is pin access: it is counted apart and
# not failed. Wire below Metal4 in any other routing cell breaks the rule.
# The via up to Metal4 lands on the nearest Metal4 track, which can lie just
# past the routing cell's edge (0.1 to 0.3 um on the partition, run R9), so a
# shape may reach one Metal4 pitch beyond the pin's routing cells. A database
# without a routing grid allows 2 um around each pin instead.
set via_reach [expr {round(0.48 * $dbu)}]
set gcell_grid [$block getGCellGrid]
if {$gcell_grid ne "NULL"} {
  set grid_x [$gcell_grid getGridX]
  set grid_y [$gcell_grid getGridY]
}

source flow/common/routing_cells.tcl

proc trunk_check {net shapes} {
  global dbu gcell_grid trunk_hits low_length access_shapes access_length via_reach
  set access    [expr {2 * $dbu}]
  set pin_boxes {}
  set pin_cells [dict create]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    if {$gcell_grid ne "NULL"} {
      foreach cell [routing_cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        dict set pin_cells $cell 1
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {[$layer getName] ni {Metal1 Metal2 Metal3}} {
      continue
    }
    set inside 1
    if {$gcell_grid ne "NULL"} {
      set mid_x [expr {($x1 + $x2) / 2}]
      set mid_y [expr {($y1 + $y2) / 2}]
      foreach cell [routing_cells [expr {min($x1 + $via_reach, $mid_x)}] [expr {min($y1 + $via_reach, $mid_y)}] \
                              [expr {max($x2 - $via_reach, $mid_x + 1)}] [expr {max($y2 - $via_reach, $mid_y + 1)}]] {
        if {![dict exists $pin_cells $cell]} {
          set inside 0
          break
        }
      }
    } else {
      set inside 0
      foreach pin_box $pin_boxes {
        lassign $pin_box px1 py1 px2 py2
        if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
          set inside 1
          break
        }
      }
    }
    set length [expr {max($x2 - $x1, $y2 - $y1) / double($dbu)}]
    if {$inside} {
      incr access_shapes
      set access_length [expr {$access_length + $length}]
    } else {
      set low_length [expr {$low_length + $length}]
      lappend trunk_hits [list [$net getName] [$layer getName] $length]
    }
  }
}
