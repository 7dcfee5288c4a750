# ==============================================================================
# report.tcl
# Manufacturability rules report on a placed or routed database
# ==============================================================================

# The database comes in RULES_DB, the report goes to RULES_REPORT (default:
# beside the database). Extra Liberty for hardened blocks comes in
# RULES_LIBERTY. Any error, a missing file included, ends with a non-zero exit.
if {![info exists ::env(RULES_DB)] || ![file readable $::env(RULES_DB)]} {
  error "rules: RULES_DB does not name a readable database"
}
set db_file     $::env(RULES_DB)
set report_file [file rootname $db_file].rules.rpt
if {[info exists ::env(RULES_REPORT)]} {
  set report_file $::env(RULES_REPORT)
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_db $db_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
if {$block eq "NULL"} {
  error "rules: $db_file holds no block"
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# Timing arcs tell flip-flops, clock sinks and clock-tree cells apart
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set block_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set block_masters [$master getName] 1
  }
}
foreach name [dict keys $block_masters] {
  set view $sram_dir/lib/${name}_slow_1p08V_125C.lib
  if {[file exists $view]} {
    read_liberty $view
  }
}
if {[info exists ::env(RULES_LIBERTY)]} {
  foreach view $::env(RULES_LIBERTY) {
    read_liberty $view
  }
}
foreach name [dict keys $block_masters] {
  if {[get_lib_cells -quiet $name] eq ""} {
    error "rules: no Liberty for block $name; name it in RULES_LIBERTY"
  }
}

# ------------------------------------------------------------------------------
# Rule 1: reserved Metal4 tracks
# ------------------------------------------------------------------------------
# Track k of Metal4 lies at x = 0.48 k from the die origin, and every fourth
# (x = 1.92 j) is reserved. A shape breaks the rule when it comes within a
# minimum-width wire plus minimum spacing of the track's centre line, since a
# wire on the track would then be short or too close.
set metal4    [$tech findLayer Metal4]
set die       [$block getDieArea]
set step      [expr {round(1.92 * $dbu)}]
set clearance [expr {[$metal4 getWidth] / 2 + [$metal4 getSpacing]}]
set tracks    {}
for {set x [$die xMin]} {$x <= [$die xMax]} {incr x $step} {
  lappend tracks $x
}

# Reserved tracks whose clearance band the range x1..x2 enters
proc reserved_hits {x1 x2} {
  global die step clearance
  set first [expr {int(ceil(double($x1 - $clearance - [$die xMin]) / $step))}]
  set last  [expr {int(floor(double($x2 + $clearance - [$die xMin]) / $step))}]
  set hits {}
  for {set j [expr {max($first, 0)}]} {$j <= $last} {incr j} {
    set x [expr {[$die xMin] + $j * $step}]
    if {$x1 < $x + $clearance && $x2 > $x - $clearance && $x <= [$die xMax]} {
      lappend hits $j
    }
  }
  return $hits
}

source flow/rules/trunk_wire.tcl

# ------------------------------------------------------------------------------
# Rule 2: clock trunks on Metal4 and Metal5
# ------------------------------------------------------------------------------
source flow/rules/clock_nets.tcl

# ------------------------------------------------------------------------------
# Wires, supply shapes and pins
# ------------------------------------------------------------------------------
# Supply metal inside a macro's outline (its Metal4 pins and their vias) is
# part of the macro's own obstruction, so only the SRAM deviation covers it
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc inside_macro {x1 y1 x2 y2} {
  global macro_boxes
  foreach box $macro_boxes {
    if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set signal_hits  {}
set supply_hits  {}
set pin_hits     {}
set blocked      [dict create]
set signal_nets  0
set routed_nets  0
set trunk_hits   {}
set low_length   0.0
set access_shapes 0
set access_length 0.0

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            set x1 [expr {$x + [$via_box xMin]}]
            set x2 [expr {$x + [$via_box xMax]}]
            if {[$via_box getTechLayer] eq $metal4 && ![inside_macro $x1 $y $x2 $y]} {
              foreach j [reserved_hits $x1 $x2] {
                lappend supply_hits [list [$net getName] $j]
              }
            }
          }
        } elseif {[$box getTechLayer] eq $metal4
                  && ![inside_macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          foreach j [reserved_hits [$box xMin] [$box xMax]] {
            lappend supply_hits [list [$net getName] $j]
          }
        }
      }
    }
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set shapes [wire_shapes $wire]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq $metal4} {
      foreach j [reserved_hits $x1 $x2] {
        lappend signal_hits [list [$net getName] $j [expr {($y2 - $y1) / double($dbu)}]]
      }
    }
  }
  if {[dict exists $trunks [$net getName]]} {
    trunk_check $net $shapes
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $metal4} {
        foreach j [reserved_hits [$box xMin] [$box xMax]] {
          lappend pin_hits [list [$bterm getName] $j]
        }
      }
    }
  }
}

# Metal fill is block metal too
set fill_hits {}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $metal4} {
    set rect [$fill getRect]
    foreach j [reserved_hits [$rect xMin] [$rect xMax]] {
      lappend fill_hits [list fill $j]
    }
  }
}

# Macros that cover Metal4 (the SRAMs obstruct it over their whole area) block
# the tracks they span. This is the accepted deviation, counted but not failed.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  # Only the x range matters: it is kept by R0 and MX and mirrored by MY and R180
  set left  [[$inst getBBox] xMin]
  set width [$master getWidth]
  switch [$inst getOrient] {
    R0 - MX   { set mirrored 0 }
    MY - R180 { set mirrored 1 }
    default   { error "rules: macro [$inst getName] in orientation [$inst getOrient]" }
  }
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $metal4} {
      continue
    }
    if {$mirrored} {
      set x1 [expr {$left + $width - [$box xMax]}]
      set x2 [expr {$left + $width - [$box xMin]}]
    } else {
      set x1 [expr {$left + [$box xMin]}]
      set x2 [expr {$left + [$box xMax]}]
    }
    foreach j [reserved_hits $x1 $x2] {
      dict set blocked $j [$inst getName]
    }
  }
}

set broken [dict create]
foreach hit [concat $signal_hits $supply_hits $pin_hits $fill_hits] {
  dict set broken [lindex $hit 1] 1
}
set clear_tracks 0
for {set j 0} {$j < [llength $tracks]} {incr j} {
  if {![dict exists $blocked $j] && ![dict exists $broken $j]} {
    incr clear_tracks
  }
}

# ------------------------------------------------------------------------------
# Rule 3: padding beside flops and wide cells
# ------------------------------------------------------------------------------
# The site on each side of a padded cell may hold only filler (CORE_SPACER).
source [file dirname [info script]]/padding.tcl
set padded [dict create]
foreach name $padded_masters {
  dict set padded $name 1
}
set rows [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] \
    [dict exists $padded [$master getName]]]
}
# A database of hardened blocks alone (a check of an abstract) has no rows
set site_width  0
if {[llength [$block getRows]]} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
}
set standard_cells 0
dict for {y cells} $rows {
  incr standard_cells [llength $cells]
}
set padded_count 0
set padding_hits {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x1 x2 name is_padded
    if {!$is_padded} {
      continue
    }
    incr padded_count
    if {$i > 0} {
      lassign [lindex $cells [expr {$i - 1}]] left_x1 left_x2 left_name
      if {$left_x2 > $x1 - $site_width} {
        lappend padding_hits [list $name left $left_name]
      }
    }
    if {$i < $count - 1} {
      lassign [lindex $cells [expr {$i + 1}]] right_x1 right_x2 right_name
      if {$right_x1 < $x2 + $site_width} {
        lappend padding_hits [list $name right $right_name]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set file [open $report_file w]
proc report_line {file text} {
  puts $file $text
  puts $text
}
report_line $file "database                 $db_file"
report_line $file "signal_nets              $signal_nets ($routed_nets routed)"
report_line $file "reserved_tracks          [llength $tracks] (x = 1.92 j um, clearance [expr {$clearance / double($dbu)}] um)"
report_line $file "reserved_tracks_clear    $clear_tracks"
report_line $file "reserved_tracks_blocked  [dict size $blocked] (inside macros that obstruct Metal4, the SRAM deviation)"
report_line $file "signal_on_reserved       [llength $signal_hits]"
report_line $file "supply_on_reserved       [llength $supply_hits]"
report_line $file "pins_on_reserved         [llength $pin_hits]"
report_line $file "fill_on_reserved         [llength $fill_hits]"
report_line $file "clock_nets               [dict size $clock_nets] ($trunk_nets trunks, $mixed_nets mixed)"
report_line $file [format "trunk_wire_below_metal4  %d shapes, %.2f um" [llength $trunk_hits] $low_length]
report_line $file [format "trunk_pin_access         %d shapes, %.2f um below Metal4 in the routing cells of pins" \
  $access_shapes $access_length]
report_line $file "standard_cells           $standard_cells"
report_line $file "padded_cells             $padded_count"
report_line $file "padding_broken           [llength $padding_hits]"
report_line $file "unplaced_cells           $unplaced"
foreach hit [lrange $signal_hits 0 19] {
  report_line $file "  signal on track $hit"
}
foreach hit [lrange $supply_hits 0 19] {
  report_line $file "  supply on track $hit"
}
foreach hit [lrange $pin_hits 0 19] {
  report_line $file "  pin on track $hit"
}
foreach hit [lrange $fill_hits 0 19] {
  report_line $file "  fill on track $hit"
}
foreach hit [lrange $trunk_hits 0 19] {
  report_line $file "  trunk below Metal4 $hit"
}
foreach hit [lrange $padding_hits 0 19] {
  report_line $file "  padding broken $hit"
}

set failures {}
foreach {count what} [list \
  [llength $signal_hits]  "signal wire on reserved Metal4 tracks" \
  [llength $supply_hits]  "supply metal on reserved Metal4 tracks" \
  [llength $pin_hits]     "pins on reserved Metal4 tracks" \
  [llength $fill_hits]    "metal fill on reserved Metal4 tracks" \
  [llength $trunk_hits]   "clock trunk wire below Metal4" \
  [llength $padding_hits] "padded clearances broken" \
  $unplaced               "unplaced cells"] {
  if {$count > 0} {
    lappend failures "$count $what"
  }
}
if {$standard_cells > 0 && $padded_count == 0} {
  lappend failures "no padded cell found"
}
if {[llength $failures]} {
  foreach failure $failures {
    report_line $file "FAIL $failure"
  }
  close $file
  exit 1
}
report_line $file "PASS all three rules"
close $file
