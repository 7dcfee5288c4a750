# ==============================================================================
# trunk_guides.tcl
# Clock trunk guides lifted to the clock layers
# ==============================================================================

# The global router gives trunks guides below Metal4 although their range is
# Metal4 to Metal5 (run R16), and so does its incremental update when a repair
# releases a trunk (run R22). Every trunk guide below Metal4 outside the
# routing cells of the net's pins moves to the clock layer of its direction.
source flow/common/routing_cells.tcl

# Box of a routing cell, by its "i,j" key
proc cell_box {cell} {
  global grid_x grid_y
  lassign [split $cell ,] i j
  set die [[ord::get_db_block] getDieArea]
  set x2  [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [$die xMax]}]
  set y2  [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [$die yMax]}]
  return [list [lindex $grid_x $i] [lindex $grid_y $j] $x2 $y2]
}

# A guide names the layer that it joins by a via, its own for a wire
proc add_guide {net layer via_layer box} {
  set tech [ord::get_db_tech]
  lassign $box x1 y1 x2 y2
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $x1 $y1 $x2 $y2] 0
}

# Lifts the guides of the named trunks and returns the guides moved. Each
# pin's routing cell gets a full stack of guides, on every net or, with
# stacks "lifted", only on the nets that had a guide lifted, since a later
# call would repeat them.
proc lift_trunk_guides {names {stacks every}} {
  global grid_x grid_y
  set block      [ord::get_db_block]
  set gcell_grid [$block getGCellGrid]
  set grid_x     [$gcell_grid getGridX]
  set grid_y     [$gcell_grid getGridY]
  set lifted_to  [dict create Metal1 Metal5 Metal2 Metal4 Metal3 Metal5]
  set lifted     0
  foreach name $names {
    set net [$block findNet $name]
    set net_lifted 0
    set pin_cells [dict create]
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      foreach cell [routing_cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        dict set pin_cells $cell 1
      }
    }
    set stack_cells [dict create]
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![dict exists $lifted_to $layer]} {
        continue
      }
      set box [$guide getBox]
      set cells [routing_cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set outside 0
      foreach cell $cells {
        if {![dict exists $pin_cells $cell]} {
          set outside 1
        }
      }
      if {!$outside} {
        continue
      }
      set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbGuide_destroy $guide
      set clock_layer [dict get $lifted_to $layer]
      add_guide $net $clock_layer $clock_layer $guide_box
      incr lifted
      incr net_lifted
      # Both ends climb to the clock layers in their routing cells
      foreach cell [list [lindex $cells 0] [lindex $cells end]] {
        dict set stack_cells $cell 1
      }
    }
    if {$stacks eq "lifted" && !$net_lifted} {
      continue
    }
    # A pin's routing cell keeps a whole stack, since a moved guide may have
    # been its only link between the pin and the clock layers
    foreach cell [dict keys $pin_cells] {
      foreach {layer via_layer} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4} {
        add_guide $net $layer $via_layer [cell_box $cell]
      }
    }
    foreach cell [concat [dict keys $stack_cells] [dict keys $pin_cells]] {
      add_guide $net Metal4 Metal5 [cell_box $cell]
      add_guide $net Metal5 Metal5 [cell_box $cell]
    }
  }
  return $lifted
}

# Lifts the guides of every trunk after a repair has released nets. The
# router's incremental update rewrites guides below Metal4 for the trunks it
# releases and for others that the next route may rip up (run R22), so every
# trunk is looked at. Returns the trunks whose guides moved.
proc lift_released_trunks {} {
  set ::block [ord::get_db_block]
  uplevel #0 {source flow/rules/clock_nets.tcl}
  set moved {}
  set guides 0
  foreach name [dict keys $::trunks] {
    set lifted [lift_trunk_guides [list $name] lifted]
    if {$lifted} {
      lappend moved $name
      incr guides $lifted
    }
  }
  puts "trunk_guides: $guides guides lifted on [llength $moved] trunks [join $moved { }]"
  return $moved
}

# Every other net's guides are held aside, so that the detailed router routes
# the named nets alone. Returns the guides held, for restore_guides.
proc hold_other_guides {names} {
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set held [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    if {[llength $guides]} {
      dict set held $net $guides
    }
  }
  return $held
}

proc restore_guides {held} {
  dict for {net guides} $held {
    foreach entry $guides {
      lassign $entry layer via_layer x1 y1 x2 y2 is_congested is_jumper is_connected
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $is_congested]
      $guide setIsJumper $is_jumper
      $guide setIsConnectedToTerm $is_connected
    }
  }
}

# The pass of the trunks whose guides alone are in place: the caller sets the
# routing layers to Metal4 and Metal5, and the pins are reached by via
# stacks. Four iterations, since the misses left after the second stayed
# (run R17). Returns the violations left.
proc route_trunks_alone {drc_report} {
  detailed_route \
    -output_drc       $drc_report \
    -via_access_layer Metal4 \
    -droute_end_iter  4 \
    -verbose          1
  return [drt::detailed_route_num_drvs]
}
