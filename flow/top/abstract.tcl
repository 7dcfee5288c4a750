# ==============================================================================
# abstract.tcl
# Abstract LEF of the top with its L outline
# ==============================================================================

source flow/top/load.tcl
read_db $top_build/6_final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

# The abstract goes to TOP_ABSTRACT, by default beside the database
set abstract $top_build/acq_top.lef
if {[info exists ::env(TOP_ABSTRACT)]} {
    set abstract $::env(TOP_ABSTRACT)
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The tool's abstract merges each layer's shapes and routing blockages into
# obstructions, and makes supply pins of the grid's own pins alone. Its
# supply pins and TopMetal1 obstructions are rewritten below, and Metal1 to
# Metal5 are obstructed over the whole outline instead. The option
# -bloat_occupied_layers is no help: it covers the bounding box on every
# layer, notch, signal pins and TopMetal1 straps included.
set raw [file rootname $abstract].raw.lef
write_abstract_lef $raw

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The size is the bounding box. OVERLAP rectangles give the L: the south
# half over the whole width and the north-west quarter. The notch belongs to
# the receive converter, so no shape of the block may reach into it: each
# obstruction and supply pin rectangle is clipped to the L.
set half_x [expr {[$die xMax] / 2}]
set half_y [expr {[$die yMax] / 2}]

proc clip_to_outline {x1 y1 x2 y2} {
    global half_x half_y
    if {$x2 <= $half_x || $y2 <= $half_y} {
        return [list [list $x1 $y1 $x2 $y2]]
    }
    set pieces {}
    if {$y1 < $half_y} {
        lappend pieces [list $x1 $y1 $x2 $half_y]
    }
    if {$x1 < $half_x} {
        lappend pieces [list $x1 [expr {max($y1, $half_y)}] $half_x $y2]
    }
    return $pieces
}

# Spans of low..high that no interval covers
proc free_spans {low high intervals} {
    set spans {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$start > $low} {
            lappend spans [list $low [expr {min($start, $high)}]]
        }
        set low [expr {max($low, $end)}]
        if {$low >= $high} {
            return $spans
        }
    }
    lappend spans [list $low $high]
    return $spans
}

# A rectangle less the holes, as strips joined where neighbours match
proc subtract {rect holes} {
    lassign $rect x1 y1 x2 y2
    set edges [list $x1 $x2]
    set inside {}
    foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        if {$hx1 < $x2 && $hx2 > $x1 && $hy1 < $y2 && $hy2 > $y1} {
            set hole [list [expr {max($hx1, $x1)}] [expr {max($hy1, $y1)}] \
                           [expr {min($hx2, $x2)}] [expr {min($hy2, $y2)}]]
            lappend inside $hole
            lappend edges [lindex $hole 0] [lindex $hole 2]
        }
    }
    if {![llength $inside]} {
        return [list $rect]
    }
    set edges [lsort -integer -unique $edges]
    set cuts [dict create]
    foreach hole $inside {
        lassign $hole hx1 hy1 hx2 hy2
        set first [lsearch -sorted -integer $edges $hx1]
        set last  [lsearch -sorted -integer $edges $hx2]
        for {set i $first} {$i < $last} {incr i} {
            dict lappend cuts $i [list $hy1 $hy2]
        }
    }
    set strips {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left  [lindex $edges $i]
        set right [lindex $edges [expr {$i + 1}]]
        set spans [free_spans $y1 $y2 [expr {[dict exists $cuts $i] ? [dict get $cuts $i] : {}}]]
        if {[llength $strips] && [lindex $strips end 2] eq $spans} {
            lset strips end 1 $right
        } else {
            lappend strips [list $left $right $spans]
        }
    }
    set pieces {}
    foreach strip $strips {
        lassign $strip left right spans
        foreach span $spans {
            lappend pieces [list $left [lindex $span 0] $right [lindex $span 1]]
        }
    }
    return $pieces
}

# Rectangles of one x range joined where they touch or overlap
proc merge_columns {rects} {
    set columns [dict create]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        dict lappend columns [list $x1 $x2] [list $y1 $y2]
    }
    set merged {}
    dict for {column intervals} $columns {
        lassign $column x1 x2
        set low  [tcl::mathfunc::min {*}[lmap interval $intervals {lindex $interval 0}]]
        set high [tcl::mathfunc::max {*}[lmap interval $intervals {lindex $interval 1}]]
        foreach span [free_spans $low $high [free_spans $low $high $intervals]] {
            lappend merged [list $x1 [lindex $span 0] $x2 [lindex $span 1]]
        }
    }
    return [lsort -integer -index 0 $merged]
}

# A master's shape in die coordinates, for the orientations used here
proc placed_box {inst box} {
    set outline [$inst getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "abstract: [$inst getName] in orientation $orient"
    }
    if {$orient in {MY R180}} {
        lassign [list [expr {[$outline getDX] - $x2}] [expr {[$outline getDX] - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {[$outline getDY] - $y2}] [expr {[$outline getDY] - $y1}]] y1 y2
    }
    return [list [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}] \
                 [expr {[$outline xMin] + $x2}] [expr {[$outline yMin] + $y2}]]
}

# ------------------------------------------------------------------------------
# Reserved Metal4 tracks
# ------------------------------------------------------------------------------
# Track k of Metal4 lies at x = 0.48 k from the die origin, and every fourth
# (x = 1.92 j) is reserved. As in the rules report, a Metal4 shape blocks a
# track where it comes within a minimum-width wire plus minimum spacing of
# the track's centre line. The shapes are the block's own wires, supply
# metal, ports and fill, and the obstructions and pins of the placed masters
# (the partitions' abstracts and the SRAMs, which obstruct Metal4 whole).
# Routing blockages are no metal and block nothing.
set metal4    [$tech findLayer Metal4]
set step      [expr {round(1.92 * $dbu)}]
set clearance [expr {[$metal4 getWidth] / 2 + [$metal4 getSpacing]}]
set tracks    [expr {([$die xMax] - [$die xMin]) / $step + 1}]
set blocked   [dict create]

proc block_tracks {x1 y1 x2 y2} {
    global die step clearance blocked
    set first [expr {max(0, int(ceil(double($x1 - $clearance - [$die xMin]) / $step)))}]
    set last  [expr {int(floor(double($x2 + $clearance - [$die xMin]) / $step))}]
    for {set j $first} {$j <= $last} {incr j} {
        set x [expr {[$die xMin] + $j * $step}]
        if {$x1 < $x + $clearance && $x2 > $x - $clearance && $x <= [$die xMax]} {
            dict lappend blocked $j [list $y1 $y2]
        }
    }
}

# Wires with their vias and patches, and supply shapes
source flow/rules/trunk_wire.tcl
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer eq $metal4} {
                block_tracks $x1 $y1 $x2 $y2
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $metal4} {
                    block_tracks [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach via_box [$via getBoxes] {
                if {[$via_box getTechLayer] eq $metal4} {
                    block_tracks [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                 [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
                }
            }
        }
    }
}

# Ports and fill
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $metal4} {
                block_tracks [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $metal4} {
        set rect [$fill getRect]
        block_tracks [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# Obstructions and pins of every placed master
set master_shapes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $master_shapes $name]} {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        dict set master_shapes $name [lmap box $boxes {
            if {[$box getTechLayer] ne $metal4} continue
            set box
        }]
    }
    foreach box [dict get $master_shapes $name] {
        block_tracks {*}[placed_box $inst $box]
    }
}

# A track open over the outline's height keeps its clearance band open: the
# whole die west of the notch, half of it beneath. A track blocked anywhere
# is obstructed whole, since its open spans would lead the chip's router
# into the block and end there.
set open_bands  {}
set open_tracks 0
set open_notch  0
for {set j 0} {$j < $tracks} {incr j} {
    set x [expr {[$die xMin] + $j * $step}]
    set intervals [expr {[dict exists $blocked $j] ? [dict get $blocked $j] : {}}]
    set top [expr {$x - $clearance >= $half_x ? $half_y : [$die yMax]}]
    if {[free_spans [$die yMin] $top $intervals] eq [list [list [$die yMin] $top]]} {
        lappend open_bands [list [expr {$x - $clearance}] [$die yMin] [expr {$x + $clearance}] $top]
        incr open_tracks
        if {$top == $half_y} {
            incr open_notch
        }
    }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# Every TopMetal1 strap of the pattern is a supply pin: the grid's own
# straps and pins, and the partitions' strap pins beneath the top's shapes.
# A strap's shapes are merged along its column.
set tm1 [$tech findLayer TopMetal1]
set supply_pins [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "abstract: no net $net_name"
    }
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm1} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $tm1} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $tm1} {
                    lappend shapes [placed_box $inst $box]
                }
            }
        }
    }
    set rects {}
    foreach rect [merge_columns $shapes] {
        lappend rects {*}[clip_to_outline {*}$rect]
    }
    if {![llength $rects]} {
        error "abstract: net $net_name has no TopMetal1 strap"
    }
    dict set supply_pins $net_name [lsort -integer -index 0 $rects]
}

# The TopMetal1 obstruction keeps a spacing from each strap, so that a via
# from the chip's TopMetal2 may land anywhere on it
set tm1_spacing [$tm1 getSpacing]
set strap_holes {}
dict for {net_name rects} $supply_pins {
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        lappend strap_holes [list [expr {$x1 - $tm1_spacing}] [expr {$y1 - $tm1_spacing}] \
                                  [expr {$x2 + $tm1_spacing}] [expr {$y2 + $tm1_spacing}]]
    }
}

# ------------------------------------------------------------------------------
# Signal pin access
# ------------------------------------------------------------------------------
# Each signal pin keeps its layer's spacing clear of obstruction around it.
# The pins lie on the outline's edge, where the chip's wire reaches them from
# outside, so no further path is cut.
proc on_edge {x1 y1 x2 y2} {
    global die half_x half_y
    expr {$x1 == 0 || $y1 == 0 || $x2 == [$die xMax] || $y2 == [$die yMax]
          || ($x2 == $half_x && $y1 >= $half_y) || ($y2 == $half_y && $x1 >= $half_x)}
}

set pin_holes  [dict create]
set pin_shapes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![on_edge {*}$rect]} {
                error "abstract: pin [$bterm getName] lies off the outline's edge"
            }
            set spacing [$layer getSpacing]
            lassign $rect x1 y1 x2 y2
            dict lappend pin_holes [$layer getName] [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
                                                          [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
            incr pin_shapes
        }
    }
}

# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------
# The raw abstract's obstruction section holds one LAYER group a layer with
# rectangles alone
set file [open $raw]
set lines [split [read $file] \n]
close $file

proc micron_rect {indent rect} {
    global dbu
    return [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $rect {expr {double($value) / $dbu}}]]
}

set output       {}
set section      {}
set layers       {}
set obstructions [dict create]
set written      {}
set layer        {}
foreach line $lines {
    if {$section eq "supply"} {
        if {[regexp {^\s*PORT\s*$} $line]} {
            set section port
            if {$pin_name ni $written} {
                lappend written $pin_name
                lappend output $line "      LAYER TopMetal1 ;"
                foreach rect [dict get $supply_pins $pin_name] {
                    lappend output [micron_rect "        " $rect]
                }
                lappend output "    END"
            }
            continue
        }
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin_name} {
            set section {}
        }
        lappend output $line
        continue
    }
    if {$section eq "port"} {
        if {[regexp {^\s*END\s*$} $line]} {
            set section supply
        }
        continue
    }
    if {$section eq "obs"} {
        if {[regexp {^\s*END\s*$} $line]} {
            set section done
            lappend output $line
            continue
        }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
            if {$layer ni $layers} {
                lappend layers $layer
                dict set obstructions $layer {}
            }
            continue
        }
        if {$layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
            set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            dict lappend obstructions $layer {*}[clip_to_outline {*}$rect]
            continue
        }
        if {[string trim $line] ne ""} {
            error "abstract: unparsed obstruction line in $raw: $line"
        }
        continue
    }
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name] && [dict exists $supply_pins $pin_name]} {
        set section supply
        lappend output $line
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
        set obstruction_at [llength $output]
        lappend output $line
        continue
    }
    lappend output $line
}
if {$section ne "done"} {
    error "abstract: $raw has no complete obstruction section"
}
foreach pin_name [dict keys $supply_pins] {
    if {$pin_name ni $written} {
        error "abstract: $raw has no port of pin $pin_name"
    }
}

# Metal1 to Metal5: the L less the signal pins' holes, and on Metal4 the
# open tracks' bands. TopMetal1: the tool's obstructions less the straps
# with their spacing.
set outline [list [list 0 0 [$die xMax] $half_y] [list 0 $half_y $half_x [$die yMax]]]
set obstruction_lines [list "    LAYER OVERLAP ;" {*}[lmap rect $outline {micron_rect "      " $rect}]]
set covered_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $covered_layers {
    set holes [expr {[dict exists $pin_holes $layer] ? [dict get $pin_holes $layer] : {}}]
    if {$layer eq "Metal4"} {
        lappend holes {*}$open_bands
    }
    lappend obstruction_lines "    LAYER $layer ;"
    foreach rect $outline {
        foreach piece [subtract $rect $holes] {
            lappend obstruction_lines [micron_rect "      " $piece]
        }
    }
}
foreach layer $layers {
    if {$layer in $covered_layers} continue
    set rects {}
    foreach rect [dict get $obstructions $layer] {
        lappend rects {*}[subtract $rect [expr {$layer eq "TopMetal1" ? $strap_holes : {}}]]
    }
    if {$layer eq "TopMetal1"} {
        set rects [merge_columns $rects]
    }
    # A layer left without rectangles is dropped, as an empty group is no LEF
    if {![llength $rects]} continue
    lappend obstruction_lines "    LAYER $layer ;"
    foreach rect $rects {
        lappend obstruction_lines [micron_rect "      " $rect]
    }
}
set output [linsert $output [expr {$obstruction_at + 1}] {*}$obstruction_lines]

set file [open $abstract w]
puts -nonewline $file [join $output \n]
close $file
file delete $raw
puts [format "abstract: L outline %.2f x %.2f um, notch from %.2f %.2f" \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] \
    [expr {double($half_x) / $dbu}] [expr {double($half_y) / $dbu}]]
puts "abstract: $open_tracks of $tracks reserved Metal4 tracks open over the outline's height,\
      $open_notch of them under the notch"
puts "abstract: Metal1 to Metal5 obstructed over the outline less $pin_shapes signal pin shapes"
dict for {net_name rects} $supply_pins {
    puts "abstract: $net_name has [llength $rects] TopMetal1 pin rectangles"
}
puts "abstract: written to $abstract"

# ------------------------------------------------------------------------------
# Antenna data
# ------------------------------------------------------------------------------
# A partition's terminals count with the areas that its abstract declares
set antenna_abstract $abstract
set antenna_views    [list $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$ring_sram.lef \
                           $part_views/acq_part.lef]
source flow/common/abstract_antenna.tcl
