# ==============================================================================
# place.tcl
# Global placement, scan stitching, repair and legal placement of acq_top
# ==============================================================================

source flow/top/load.tcl
read_stage $top_build/pdn.odb 0

# The flow places for both modes at once (see read_constraints). Functional
# figures are taken with the scan controls held low again at the end.

set block [ord::get_db_block]
file mkdir $top_build/reports

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ------------------------------------------------------------------------------
# Stage registers at the pin zones
# ------------------------------------------------------------------------------
# The registers that drive a partition's inputs and capture its outputs are
# set in a block against its pin zone before global placement and held there
# while it runs, so the partition's own input and output registers see a
# short hop and the one-cycle hop from the top's logic takes the long wire.
# Each tie cell that holds a stage register's reset sits beside it. A fence
# would do the same, but the global placer counts every partition's area
# against a fence's free area and gives up.
set stage_rows   10
set stage_margin 30.0
set row_height   3.78

# The stage registers of one partition, ordered by the x of their partition pin
proc stage_registers {part} {
    set by_pin {}
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wanted [expr {[$iterm isInputSignal] ? "Q" : "D"}]
        set pin_x  [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $part && [[$inst getMaster] isSequential]
                && [[$other getMTerm] getName] eq $wanted} {
                lappend by_pin [list $pin_x $inst]
            }
        }
    }
    set registers {}
    foreach entry [lsort -integer -index 0 $by_pin] {
        if {[lsearch -exact $registers [lindex $entry 1]] < 0} {
            lappend registers [lindex $entry 1]
        }
    }
    return $registers
}

proc tie_cells {inst} {
    set ties {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                lappend ties [$other getInst]
            }
        }
    }
    return $ties
}

proc row_orientation {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "no row starts at y = [um $y]"
}

set held   {}
set blocks {}
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "acq_part"} continue
    set zone_x {}
    set zone_y {}
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend zone_x [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
        lappend zone_y [[$iterm getBBox] yMin]
    }
    set part_box [$part getBBox]
    set block_x1 [expr {[tcl::mathfunc::min {*}$zone_x] - [ord::microns_to_dbu $stage_margin]}]
    set block_x2 [expr {[tcl::mathfunc::max {*}$zone_x] + [ord::microns_to_dbu $stage_margin]}]
    set height   [ord::microns_to_dbu [expr {$stage_rows * $row_height}]]
    if {[lindex $zone_y 0] > ([$part_box yMin] + [$part_box yMax]) / 2} {
        set block_y1 [expr {[$part_box yMax] + [ord::microns_to_dbu $row_height]}]
    } else {
        set block_y1 [expr {[$part_box yMin] - [ord::microns_to_dbu $row_height] - $height}]
    }

    # Column by column in pin order, one register a row
    set registers [stage_registers $part]
    set columns   [expr {int(ceil(double([llength $registers]) / $stage_rows))}]
    set slot      [expr {($block_x2 - $block_x1) / $columns}]
    set slot      [expr {$slot - $slot % [ord::microns_to_dbu 0.48]}]
    set k 0
    foreach register $registers {
        set x [expr {$block_x1 + ($k / $stage_rows) * $slot}]
        set x [expr {$x - $x % [ord::microns_to_dbu 0.48]}]
        set y [expr {$block_y1 + ($k % $stage_rows) * [ord::microns_to_dbu $row_height]}]
        $register setOrient [row_orientation $y]
        $register setLocation $x $y
        $register setPlacementStatus LOCKED
        lappend held $register
        set tie_x [expr {$x + [[$register getMaster] getWidth] + [ord::microns_to_dbu 0.96]}]
        foreach tie [tie_cells $register] {
            $tie setOrient [row_orientation $y]
            $tie setLocation $tie_x $y
            $tie setPlacementStatus LOCKED
            lappend held $tie
            incr tie_x [[$tie getMaster] getWidth]
        }
        incr k
    }
    lappend blocks [format "stage block %-8s %4d registers, x %.2f to %.2f, y %.2f to %.2f" [$part getName] \
        [llength $registers] [um $block_x1] [um $block_x2] [um $block_y1] [um [expr {$block_y1 + $height}]]]
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# Over the spine and the top block, fixed before global placement so that the
# logic places round them and round the stage blocks
set db  [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/common/spares.tcl
insert_spares 190.0 117.0 100.0 core_clk $top_build/spares_fixed.tsv

# ------------------------------------------------------------------------------
# Density limits for global placement
# ------------------------------------------------------------------------------
# The band between the ring rows and the pocket east of the upper row reach
# the rest of the top only through the three gaps beside the lower row, whose
# vertical tracks the ring's own buses need. During global placement a
# density limit there keeps out logic that does not serve the ring. The
# legaliser reads any blockage as a full one, so the limits are removed
# after global placement.
set ring_x1 ""
set ring_y1 ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ring_sram} continue
    set box [$inst getBBox]
    if {$ring_x1 eq "" || [$box xMin] < $ring_x1} { set ring_x1 [$box xMin] }
    if {$ring_y1 eq "" || [$box yMax] < $ring_y1} { set ring_y1 [$box yMax] }
}
set die [$block getDieArea]
create_blockage -max_density 25 -region [list [um $ring_x1] [um $ring_y1] \
    [um [expr {[$die xMax] / 2}]] [um [$die yMax]]]

# The spine under the notch carries every bus to u_part2 and u_part3 and holds
# their stage registers. The same limit keeps wide logic such as the peak
# sorter, which those stages feed, in the top block.
set spine_y1 ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acq_part" && [$inst getOrient] ne "R180"} {
        set spine_y1 [[$inst getBBox] yMax]
    }
}
create_blockage -max_density 15 -region [list [um [expr {[$die xMax] / 2}]] [um $spine_y1] \
    [um [$die xMax]] [um [expr {[$die yMax] / 2}]]]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every digital port meets a buffer of its own before any logic, as chip
# integration expects of a hard block (150 ports lacked one in run R12). The
# clock ports already drive their tree's root buffer.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The global placer pads every cell by one site each side, as the rules pad
# flops and wide cells at legalisation, so the padded cells fit where it
# spreads them.
set_routing_layers -signal Metal2-Metal5
global_placement -density 0.45 -pad_left 1 -pad_right 1

foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# ------------------------------------------------------------------------------
# Cells left in keep-outs
# ------------------------------------------------------------------------------
# The global placer leaves a few cells over the notch and the plain channels,
# farther from a row than legalisation searches. Each is moved to the nearest
# point 5 um outside the keep-out that lies on a row.
proc on_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set step  [ord::microns_to_dbu 5.0]
set moved 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set keep [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$keep xMin] || $x >= [$keep xMax] || $y <= [$keep yMin] || $y >= [$keep yMax]} continue
        set best ""
        foreach {cx cy} [list [expr {[$keep xMin] - $step}] $y [expr {[$keep xMax] + $step}] $y \
                              $x [expr {[$keep yMin] - $step}] $x [expr {[$keep yMax] + $step}]] {
            if {![on_row $cx $cy]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
        if {$best eq ""} {
            error "[$inst getName] sits in a keep-out with no row beside it"
        }
        lassign $best distance cx cy
        $inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
        incr moved
    }
}
puts "cells moved out of keep-outs: $moved"

# ------------------------------------------------------------------------------
# Scan chains, now that every flop has a place
# ------------------------------------------------------------------------------
source flow/top/scan_chains.tcl

# ------------------------------------------------------------------------------
# Ring bank outputs
# ------------------------------------------------------------------------------
# A ring bank's output pin may drive 64 fF, and each output net runs to the
# partitions' broadcast registers across the top. A buffer at each pin takes
# the long wire.
set ring_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ring_sram} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
            -location [list [um $x] [um $y]] -buffer_name ring_output_buffer_$ring_buffers
        incr ring_buffers
    }
}
puts "ring output buffers: $ring_buffers"

# ------------------------------------------------------------------------------
# Electrical repair and legal placement
# ------------------------------------------------------------------------------
# The margins leave room for the slew and load that global routing adds to
# the long buses of the spine.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

source flow/rules/padding.tcl
detailed_placement

# ------------------------------------------------------------------------------
# Setup repair on the legal placement
# ------------------------------------------------------------------------------
estimate_parasitics -placement
puts "before setup repair"
report_worst_slack -max
report_tns -max
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc slow_setup {} {
    set scene [sta::find_scene slow]
    return [format "%.3f ns wns, %.3f ns tns" [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
}

set report [open $top_build/reports/place.rpt w]
puts $report [format "top cells         %d" $cells]
puts $report [format "top cell area     %.0f um2" $cell_area]
puts $report "setup slow, scan free      [slow_setup]"
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
puts $report "setup slow, functional     [slow_setup]"
foreach line $blocks {
    puts $report $line
}
close $report

report_checks -scenes slow -path_delay max -group_path_count 20 -format full \
    -fields {fanout capacitance slew} -digits 3 > $top_build/reports/place_paths.rpt
check_setup -verbose > $top_build/reports/place_check_setup.rpt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators \
    > $top_build/reports/place_electrical.rpt

write_db $top_build/placed.odb

# Pictures: the whole outline, then the top block and the spine beside it
save_image -resolution 3.0 -display_option {Layers/TopMetal1 false} $top_build/reports/placed.png
set corner_x [um [expr {[$die xMax] / 2}]]
set corner_y [um [expr {[$die yMax] / 2}]]
save_image -area [list [expr {$corner_x - 1000}] [expr {$corner_y - 120}] [expr {$corner_x + 900}] [um [$die yMax]]] \
    -resolution 1.2 -display_option {Layers/TopMetal1 false} $top_build/reports/placed_top.png
