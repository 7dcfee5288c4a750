# ==============================================================================
# trunk_routing.tcl
# Clock trunks lifted and routed ahead of signals
# ==============================================================================

# Source after global routing, with the design's Liberty read and the
# router's obstructions in place, in a session of its own before the full
# detailed route. The caller sets block and reports_dir.
#
# The global router gave core_clk_partitions at the top guides on Metal3 over
# 940 um although its clock range is Metal4 to Metal5 (run R16), so every
# trunk guide below Metal4 outside the routing cells of the net's pins is
# moved to the clock layer of its direction. The detailed router ran trunk
# wire on Metal2 and Metal3 out of the pins' routing cells wherever that was
# shorter than climbing to Metal4, even with no signal routed yet (runs R11
# and R16, and a trial of run R17), so the trunks are routed first, alone, on
# Metal4 and Metal5, reaching the cells' Metal1 pins by via stacks. The
# signal nets are routed after them around their wire.
source flow/rules/clock_nets.tcl
source flow/common/routing_cells.tcl

set tech       [ord::get_db_tech]
set dbu        [$tech getDbUnitsPerMicron]
set gcell_grid [$block getGCellGrid]
set grid_x     [$gcell_grid getGridX]
set grid_y     [$gcell_grid getGridY]

# Box of a routing cell, by its "i,j" key
proc cell_box {cell} {
  global grid_x grid_y block
  lassign [split $cell ,] i j
  set die [$block getDieArea]
  set x2  [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [$die xMax]}]
  set y2  [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [$die yMax]}]
  return [list [lindex $grid_x $i] [lindex $grid_y $j] $x2 $y2]
}

# A guide names the layer that it joins by a via, its own for a wire
proc add_guide {net layer via_layer box} {
  global tech
  lassign $box x1 y1 x2 y2
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $x1 $y1 $x2 $y2] 0
}

# ------------------------------------------------------------------------------
# Trunk guides on the clock layers
# ------------------------------------------------------------------------------
# Every trunk guide below Metal4 outside its pins' routing cells goes to the
# clock layer of its direction
set lifted_to [dict create Metal1 Metal5 Metal2 Metal4 Metal3 Metal5]
set lifted_guides 0
dict for {name present} $trunks {
  set net [$block findNet $name]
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
    incr lifted_guides
    # Both ends climb to the clock layers in their routing cells
    foreach cell [list [lindex $cells 0] [lindex $cells end]] {
      dict set stack_cells $cell 1
    }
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

# ------------------------------------------------------------------------------
# Trunks alone
# ------------------------------------------------------------------------------
# The detailed router skips a net without guides, so every other net's guides
# are held aside for the trunks' pass and written back after it. The pass
# routes on Metal4 and Metal5 alone and reaches the cells' Metal1 pins by via
# stacks. It stops after four iterations: the misses that it cannot mend,
# where a pin lies so close to a reserved track that its stack meets the
# track's obstruction, held at about 40 from the second iteration to the
# fifth (run R17). The full route reroutes those trunks with the signals.
set held [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunks [$net getName]]} {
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

set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route \
  -output_drc       $reports_dir/trunk_routing_drc.rpt \
  -via_access_layer Metal4 \
  -droute_end_iter  4 \
  -verbose          1
set trunk_violations [drt::detailed_route_num_drvs]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

dict for {net guides} $held {
  foreach entry $guides {
    lassign $entry layer via_layer x1 y1 x2 y2 is_congested is_jumper is_connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $is_congested]
    $guide setIsJumper $is_jumper
    $guide setIsConnectedToTerm $is_connected
  }
}

set routed_trunks 0
dict for {name present} $trunks {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr routed_trunks
  }
}
puts "trunk_routing: $lifted_guides guides lifted, $routed_trunks of [dict size $trunks] trunks routed alone, $trunk_violations violations left to the full route"
