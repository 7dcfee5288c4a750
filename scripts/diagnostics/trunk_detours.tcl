# ==============================================================================
# trunk_detours.tcl
# Clock-trunk wire below Metal4 and what surrounds it
# ==============================================================================

# Lists each trunk wire segment below Metal4 that leaves the routing cells of
# the net's pins (the segments that rule 2 of the rules report fails), with
# the layers of the net's guides over it, its distance from the nearest pin
# of the net, and the Metal4 and Metal5 wire of other nets within 2 um of it.
# The database comes in DETOURS_DB, extra Liberty in DETOURS_LIBERTY, and the
# table goes to DETOURS_OUT as comma-separated values.
foreach name {DETOURS_DB DETOURS_OUT} {
  if {![info exists ::env($name)]} {
    error "trunk_detours: $name is not set"
  }
}
read_db $::env(DETOURS_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/common/slow_liberty.tcl
read_slow_liberty [expr {[info exists ::env(DETOURS_LIBERTY)] ? $::env(DETOURS_LIBERTY) : ""}]
source flow/rules/clock_nets.tcl

set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  error "trunk_detours: $::env(DETOURS_DB) has no routing grid"
}
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]

source flow/common/routing_cells.tcl

# Wire segments of a net as {layer x1 y1 x2 y2}
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
proc wire_segments {wire} {
  global path_iterator path path_shape
  set segments {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

# Metal4 and Metal5 wire of every net in 10 um bins
set bin [expr {10 * $dbu}]
array set upper {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "signal"}]
  foreach segment [wire_segments $wire] {
    lassign $segment layer x1 y1 x2 y2
    if {$layer ni {Metal4 Metal5}} {
      continue
    }
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        lappend upper($i,$j) [list $layer $x1 $y1 $x2 $y2 [$net getName] $kind]
      }
    }
  }
}

# Detours
set out [open $::env(DETOURS_OUT) w]
puts $out "net,layer,x1_um,y1_um,x2_um,y2_um,length_um,guide_layers,pin_distance_um,metal4_signal,metal4_clock,metal5_signal,metal5_clock"
set detours 0
set length  0.0
set margin  [expr {2 * $dbu}]
dict for {name present} $trunks {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pins      {}
  set pin_cells [dict create]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins $box
    foreach cell [routing_cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      dict set pin_cells $cell 1
    }
  }
  foreach segment [wire_segments $wire] {
    lassign $segment layer x1 y1 x2 y2
    if {$layer ni {Metal1 Metal2 Metal3}} {
      continue
    }
    # The report's tolerance: one Metal4 pitch past the pins' routing cells
    set reach [expr {round(0.48 * $dbu)}]
    set mid_x [expr {($x1 + $x2) / 2}]
    set mid_y [expr {($y1 + $y2) / 2}]
    set inside 1
    foreach cell [routing_cells [expr {min($x1 + $reach, $mid_x)}] [expr {min($y1 + $reach, $mid_y)}] \
                            [expr {max($x2 - $reach, $mid_x + 1)}] [expr {max($y2 - $reach, $mid_y + 1)}]] {
      if {![dict exists $pin_cells $cell]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      continue
    }
    set distance 1e12
    foreach box $pins {
      set dx [expr {max(0, max([$box xMin] - $x2, $x1 - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y2, $y1 - [$box yMax]))}]
      set distance [expr {min($distance, hypot($dx, $dy))}]
    }
    set guide_layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        lappend guide_layers [[$guide getLayer] getName]
      }
    }
    set neighbours [dict create]
    set wx1 [expr {$x1 - $margin}]
    set wy1 [expr {$y1 - $margin}]
    set wx2 [expr {$x2 + $margin}]
    set wy2 [expr {$y2 + $margin}]
    for {set i [expr {$wx1 / $bin}]} {$i <= $wx2 / $bin} {incr i} {
      for {set j [expr {$wy1 / $bin}]} {$j <= $wy2 / $bin} {incr j} {
        if {![info exists upper($i,$j)]} {
          continue
        }
        foreach entry $upper($i,$j) {
          lassign $entry other_layer ox1 oy1 ox2 oy2 other kind
          if {$other ne $name && $ox1 < $wx2 && $ox2 > $wx1 && $oy1 < $wy2 && $oy2 > $wy1} {
            dict set neighbours $other_layer/$kind/$other 1
          }
        }
      }
    }
    set counts [dict create Metal4/signal 0 Metal4/clock 0 Metal5/signal 0 Metal5/clock 0]
    foreach key [dict keys $neighbours] {
      dict incr counts [join [lrange [split $key /] 0 1] /]
    }
    set segment_length [expr {max($x2 - $x1, $y2 - $y1) / double($dbu)}]
    puts $out [join [list $name $layer [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] [format %.2f $segment_length] \
      [join [lsort -unique $guide_layers] /] [format %.2f [expr {$distance / double($dbu)}]] \
      {*}[dict values $counts]] ,]
    incr detours
    set length [expr {$length + $segment_length}]
  }
}
close $out
puts [format "trunk_detours: %d segments, %.2f um, in %s" $detours $length $::env(DETOURS_OUT)]
