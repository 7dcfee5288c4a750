# ==============================================================================
# routing_cells.tcl
# Routing cells under a box
# ==============================================================================

# Routing cells that a box in database units overlaps, as "i,j" keys into the
# grid lines grid_x and grid_y, which the caller sets from the block's grid
proc routing_cells {x1 y1 x2 y2} {
  global grid_x grid_y
  set cells {}
  set i1 [expr {max(0, [lsearch -integer -sorted -bisect $grid_x $x1])}]
  set i2 [expr {max(0, [lsearch -integer -sorted -bisect $grid_x [expr {max($x1, $x2 - 1)}]])}]
  set j1 [expr {max(0, [lsearch -integer -sorted -bisect $grid_y $y1])}]
  set j2 [expr {max(0, [lsearch -integer -sorted -bisect $grid_y [expr {max($y1, $y2 - 1)}]])}]
  for {set i $i1} {$i <= $i2} {incr i} {
    for {set j $j1} {$j <= $j2} {incr j} {
      lappend cells $i,$j
    }
  }
  return $cells
}
