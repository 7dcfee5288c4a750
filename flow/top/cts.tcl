# ==============================================================================
# cts.tcl
# Clock trees of acq_top balanced against the partitions
# ==============================================================================

source flow/top/load.tcl
source flow/common/clock_tree.tcl
read_stage $top_build/placed.odb 0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $top_build/reports

# The core clock has three parts. A root buffer at the core_clk pin feeds a
# partition branch and a register branch. The partition branch is built here:
# a buffer at the middle of the four partition clock pins and one beside each
# pin. The register branch carries the top's registers, its four clock gates
# and the ring banks, with a subtree from the tree builder for each domain.
# A delay chain at the head of the register branch then sets the top's
# registers one partition insertion delay after the partition pins, so that
# both levels' registers are clocked together. apb_pclk and fe_clk clock the
# top only and get plain trees.

# A chain of count buffers ahead of the given input terminal
proc delay_chain {prefix count pin} {
    global dbu
    lassign [$pin getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
        delay_buffer ${prefix}_$i $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    }
}

# ------------------------------------------------------------------------------
# Macro clock pins off the core clock
# ------------------------------------------------------------------------------
# The tree builder would give the partitions and the ring banks a macro tree
# of their own. The partition pins get the branch below and the banks join a
# leaf of the register tree once it is built.
set core_net   [$block findNet core_clk]
set part_pins  {}
set sram_pins  {}
set registers  {}
set gate_pins  {}
set spare_pins {}
foreach iterm [net_loads $core_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "acq_part"} {
        lappend part_pins $iterm
    } elseif {[$master isBlock]} {
        lappend sram_pins $iterm
    } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
        lappend gate_pins $iterm
    } elseif {[string match spare_* [[$iterm getInst] getName]]} {
        lappend spare_pins $iterm
    } else {
        lappend registers $iterm
    }
}
if {[llength $part_pins] != 4 || [llength $sram_pins] != 4} {
    error "cts: expected four partition and four SRAM clock pins on core_clk,\
           found [llength $part_pins] and [llength $sram_pins]"
}
foreach iterm $sram_pins {
    $iterm disconnect
}

# The spare groups cover the spine and the top block, empty rows included. As
# sinks of the ungated domain they stretched its subtree over the outline and
# made the registers 0.4 ns later (run R26, trial T2). In a domain of their
# own they were the latest domain by 0.15 ns (trial T3). Their clock pins are
# taken off here and join the tree once it is built.
foreach iterm $spare_pins {
    $iterm disconnect
}

# ------------------------------------------------------------------------------
# Clock gates at their registers
# ------------------------------------------------------------------------------
set gates {}
foreach iterm $gate_pins {
    set inst [$iterm getInst]
    lappend gates $inst
    lassign [centroid [net_loads [[$inst findITerm GCLK] getNet]]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# ------------------------------------------------------------------------------
# Register branch
# ------------------------------------------------------------------------------
lassign [centroid $registers] x y
set ungated_root [place_cell sg13g2_buf_16 core_clk_ungated_root $x $y]
drive_loads core_clk_ungated [$ungated_root findITerm X] $registers

set branch_loads [concat $gate_pins [list [$ungated_root findITerm A]]]
lassign [centroid $branch_loads] x y
set register_root [place_cell sg13g2_buf_16 core_clk_register_root $x $y]
drive_loads core_clk_registers [$register_root findITerm X] $branch_loads

# ------------------------------------------------------------------------------
# Partition branch
# ------------------------------------------------------------------------------
# Each partition pin has a buffer of its own one row outside the pin's edge,
# so the four long wires are driven at full strength and each pin sees a
# short, equal last hop.
set part_buffers {}
foreach iterm $part_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set side [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
    set y    [expr {double($pin_y) / $dbu + $side * 2 * 3.78}]
    set buffer [place_cell sg13g2_buf_16 core_clk_[$inst getName]_buffer [expr {double($pin_x) / $dbu}] $y]
    drive_loads core_clk_[$inst getName] [$buffer findITerm X] [list $iterm]
    lappend part_buffers [$buffer findITerm A]
}
lassign [centroid $part_buffers] x y
set part_root [place_cell sg13g2_buf_16 core_clk_partition_root $x $y]
drive_loads core_clk_partitions [$part_root findITerm X] $part_buffers

# ------------------------------------------------------------------------------
# Root at the pin
# ------------------------------------------------------------------------------
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set root [place_cell sg13g2_buf_16 core_clk_root [expr {double($pin_x) / $dbu - 10.0}] \
    [expr {double($pin_y) / $dbu}]]
drive_loads core_clk_trunk [$root findITerm X] \
    [list [$part_root findITerm A] [$register_root findITerm A]]
foreach iterm [$core_net getITerms] {
    $iterm disconnect
}
[$root findITerm A] connect $core_net

source flow/rules/padding.tcl
detailed_placement

# ------------------------------------------------------------------------------
# Subtrees
# ------------------------------------------------------------------------------
# With the partition's settings (flow/common/clock_tree.tcl)
set domain_nets [list core_clk_ungated]
foreach gate $gates {
    lappend domain_nets [[[$gate findITerm GCLK] getNet] getName]
}
build_subtrees [concat $domain_nets apb_pclk fe_clk]
detailed_placement

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------
# The builder's root buffer can drive more leaf buffers than Liberty's limit
# of 8 (16 on apb_pclk, run R10). Such a net's loads are split in x order
# into groups of at most 8, each behind a buffer at its centre.
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [net_loads $net]
    if {[llength $loads] <= $cluster_size} continue
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $cluster_size))}]
    if {$groups > $cluster_size} {
        error "cts: [$net getName] drives [llength $loads] pins, too many for one split"
    }
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        lassign [centroid $group] x y
        set buffer [place_cell sg13g2_buf_16 clk_split_$split_buffers $x $y]
        drive_loads clk_split_net_$split_buffers [$buffer findITerm X] $group
        [$buffer findITerm A] connect $net
        incr split_buffers
    }
}
puts "clock split buffers: $split_buffers"
detailed_placement

# ------------------------------------------------------------------------------
# Ring bank clock pins on the register tree
# ------------------------------------------------------------------------------
# Leaves are nets that clock flops and no clock gate, traced from a domain
# net through buffers only. Each bank joins the nearest leaf with room under
# the fanout limit.
set sram_report {}
set leaves [tree_leaves [$block findNet core_clk_ungated]]
foreach iterm $sram_pins {
    lassign [nearest_leaf $iterm $leaves $cluster_size] best best_distance
    if {$best eq ""} {
        error "cts: no leaf has room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    lappend sram_report [format "%-36s on %-36s driver %.0f um away" \
        [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# ------------------------------------------------------------------------------
# Spare flops on the register tree
# ------------------------------------------------------------------------------
# A spare flop joins the nearest leaf of the ungated domain with room, where
# it is a balanced sink for a metal-only fix and takes every edge. The spine
# under the notch east of u_part3's stage block holds no register, so a spare
# flop whose nearest such leaf lies farther than the reach gets a domain of
# its own, rooted on the register branch and balanced like the others.
set leaves [tree_leaves [$block findNet core_clk_ungated]]
set leaf_reach   150.0
set far_pins     {}
set spare_joined 0
set spare_farthest 0.0
foreach iterm $spare_pins {
    lassign [nearest_leaf $iterm $leaves $cluster_size] best best_distance
    set distance [expr {double($best_distance) / $dbu}]
    if {$best eq "" || $distance > $leaf_reach} {
        lappend far_pins $iterm
        continue
    }
    $iterm connect $best
    incr spare_joined
    set spare_farthest [expr {max($spare_farthest, $distance)}]
}
# The domain is built here, since a second run of the tree builder stops on
# its delay tables (CTS-0065): each flop behind a leaf buffer of its own, the
# leaves in x order under branch buffers of at most eight loads, the branches
# under the domain's root.
if {[llength $far_pins]} {
    set far_pins [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $far_pins]
    set leaf_pins {}
    set n 0
    foreach iterm $far_pins {
        lassign [$iterm getAvgXY] found x y
        set leaf [place_cell sg13g2_buf_4 core_clk_spare_leaf_$n [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        drive_loads core_clk_spare_leaf_net_$n [$leaf findITerm X] [list $iterm]
        lappend leaf_pins [$leaf findITerm A]
        incr n
    }
    set branches [expr {int(ceil([llength $leaf_pins] / double($cluster_size)))}]
    set size     [expr {int(ceil([llength $leaf_pins] / double($branches)))}]
    set branch_pins {}
    for {set first 0; set n 0} {$first < [llength $leaf_pins]} {incr first $size; incr n} {
        set group [lrange $leaf_pins $first [expr {$first + $size - 1}]]
        lassign [centroid $group] x y
        set branch [place_cell sg13g2_buf_16 core_clk_spare_branch_$n $x $y]
        drive_loads core_clk_spare_branch_net_$n [$branch findITerm X] $group
        lappend branch_pins [$branch findITerm A]
    }
    lassign [centroid $branch_pins] x y
    set spare_root [place_cell sg13g2_buf_16 core_clk_spare_root $x $y]
    drive_loads core_clk_spare [$spare_root findITerm X] $branch_pins
    [$spare_root findITerm A] connect [$block findNet core_clk_registers]
    lappend domain_nets core_clk_spare
}
set spare_report [format "%d spare flops on leaves, driver %.0f um away at most, %d in a domain of their own" \
    $spare_joined $spare_farthest [llength $far_pins]]
puts $spare_report
detailed_placement

# ------------------------------------------------------------------------------
# Balance against the partitions
# ------------------------------------------------------------------------------
# Latencies at the slow corner, midway between early and late, from the
# helper that the SDC sources. A partition register is clocked its own
# insertion delay after the partition's clock pin. The timing view gives the
# range of that delay at the slow corner; its middle is the target offset of
# the top's registers from the partition pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc view_range {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;.*?values\\((\[^)\]*)\\)" $text -> list]} {
            error "cts: $path has no $type arc"
        }
        lappend values {*}[regexp -all -inline {[-0-9.eE]+} $list]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [view_range $part_views/acq_part_slow.lib] part_early part_late
set part_offset [expr {($part_early + $part_late) / 2.0}]

proc pin_latency {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times  [::clock_arrival::at_vertex $vertex rise]
    return [sta::time_sta_ui [dict get $times core_clk slow]]
}

# Arrivals exist only once the timer has searched, as the helper's own
# latencies do first
proc part_arrivals {} {
    global part_pins
    sta::worst_slack_cmd max
    set times {}
    foreach iterm $part_pins {
        lappend times [pin_latency [[$iterm getInst] getName]/clk]
    }
    return $times
}

set domain_of [tree_domains $domain_nets]
set root_pin  [domain_root_pins $domain_nets]

# A lightly loaded sg13g2_buf_2 adds about 0.12 ns at the slow corner. The
# domains are first evened out against the latest, rounding down on the
# first pass and to the nearest on the second. The chain at the head of one
# branch then sets the registers' mean one partition insertion delay after
# the partition pins.
set step_delay   0.12
set tolerance    0.03
set unbalanced   [domain_means core_clk $domain_of]
set delay_chains [dict create]
set chain_count  0
set latest [tcl::mathfunc::max {*}[dict values $unbalanced]]
for {set pass 0} {$pass < 2} {incr pass} {
    dict for {domain value} [domain_means core_clk $domain_of] {
        set steps [expr {($latest - $value) / $step_delay}]
        set count [expr {$pass ? round($steps) : int(floor($steps))}]
        if {$latest - $value < $tolerance || $count <= 0} continue
        set pin [dict get $root_pin $domain]
        delay_chain core_clk_domain_delay_$chain_count $count $pin
        incr chain_count
        dict incr delay_chains $domain $count
    }
    detailed_placement
    estimate_parasitics -placement
}

set part_before   [part_arrivals]
set register_mean [mean [dict values [domain_means core_clk $domain_of]]]
set wanted        [expr {[mean $part_before] + $part_offset}]
set branch_steps  [expr {int(round(($wanted - $register_mean) / $step_delay))}]
if {$branch_steps > 0} {
    delay_chain core_clk_register_delay $branch_steps [$register_root findITerm A]
} elseif {$branch_steps < 0} {
    delay_chain core_clk_partition_delay [expr {-$branch_steps}] [$part_root findITerm A]
}
# Trunk cells are mirrored for shorter wires before they are fixed, since
# the repair's own mirroring passes fixed cells by (run R24)
detailed_placement
optimize_mirroring
clear_blocked_phases
check_placement -verbose
check_clock_pin_phases tree
estimate_parasitics -placement
set means      [domain_means core_clk $domain_of]
set part_after [part_arrivals]

# The ports are timed against the balanced tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair and legalisation
# ------------------------------------------------------------------------------
# With the margins of the partition's tree stage
repair_and_legalise

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement

proc slow_setup {} {
    return [format "%.3f ns wns, %.3f ns tns" [sta::worst_slack -max -scene slow] \
        [sta::total_negative_slack -max -scene slow]]
}
proc fast_hold {} {
    set worst [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
    return [format "%.3f ns wns" $worst]
}

set report [open $top_build/reports/cts.rpt w]
puts $report "setup slow, scan free      [slow_setup]"
puts $report "hold, scan free            [fast_hold]"
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
puts $report "setup slow, functional     [slow_setup]"
puts $report "hold, functional           [fast_hold]"
unset_case_analysis [get_ports {scan_mode scan_en}]
puts $report ""
puts $report [format "partition insertion (view, slow)   %.3f to %.3f ns, offset %.3f ns" \
    $part_early $part_late $part_offset]
puts $report [format "partition pins before/after (slow) %s / %s ns" \
    [join [lmap t $part_before {format %.3f $t}] " "] [join [lmap t $part_after {format %.3f $t}] " "]]
puts $report [format "register mean after domain balance  %.3f ns, wanted %.3f ns, branch steps %d" \
    $register_mean $wanted $branch_steps]
puts $report ""
puts $report "Domains (mean slow-corner latency in ns before and after, delay buffers added):"
dict for {domain value} $means {
    set added [expr {[dict exists $delay_chains $domain] ? [dict get $delay_chains $domain] : 0}]
    set before [expr {[dict exists $unbalanced $domain] ? [dict get $unbalanced $domain] : 0}]
    puts $report [format "  %-36s %6.3f %6.3f  %2d" $domain $before $value $added]
}
puts $report ""
puts $report "Ring bank clock pins:"
foreach line $sram_report {
    puts $report "  $line"
}
puts $report ""
puts $report "Spare flops: $spare_report"
close $report

report_checks -scenes slow -path_delay max -group_path_count 20 -format full \
    -fields {fanout capacitance slew} -digits 3 > $top_build/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full \
    -fields {fanout capacitance slew} -digits 3 > $top_build/reports/cts_hold_paths.rpt

write_db $top_build/cts.odb
save_image -resolution 3.0 -display_option {Layers/TopMetal1 false} -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $top_build/reports/cts.png
