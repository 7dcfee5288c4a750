# ==============================================================================
# spare_clock.tcl
# Spare flop clock leaves aligned on global routes
# ==============================================================================

source flow/top/load.tcl
source flow/common/clock_tree.tcl
read_stage $top_build/cts.odb 1

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $top_build/reports

# The tree stage balances the spare domain by its mean on the placement
# estimate. Its long unbuffered wires then arrived 0.16 to 0.25 ns earlier
# on the extracted wire, and the branch under the notch 0.29 ns before the
# registers' median (run R26). The estimate from global routes read those
# leaves within 0.07 ns of the extracted wire. A spare leaf that runs early
# of the registers' median by more than half a step takes delay buffers
# ahead of its leaf buffer, in two passes as in the tree stage, each on a
# global route of its own. The buffers are placed before the global-route
# stage, so that the trunks' own stage routes them. This runs in a session
# of its own: the resizer stopped on EST-0104 after such edits between two
# estimates.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
source flow/rules/clock_layers.tcl
source flow/rules/padding.tcl

proc spare_leaf_times {} {
    global register_median
    sta::worst_slack_cmd max
    set registers {}
    set leaves    [dict create]
    dict for {pin by_corner} [dict get [::clock_arrival::latencies] core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set inst [$iterm getInst]
        set time [sta::time_sta_ui [dict get $by_corner slow]]
        if {[regexp {^core_clk_spare_leaf_net_[0-9]+$} [[$iterm getNet] getName]]} {
            dict set leaves [[$iterm getNet] getName] $time
        } elseif {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend registers $time
        }
    }
    set registers [lsort -real $registers]
    set register_median [lindex $registers [expr {[llength $registers] / 2}]]
    return $leaves
}

set align_step    0.12
set align_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set times [spare_leaf_times]
    if {$pass == 0} {
        set align_before $times
    }
    if {$pass == 2} break
    dict for {name time} $times {
        set steps [expr {($register_median - $time) / $align_step}]
        set count [expr {$pass ? round($steps) : int(floor($steps))}]
        if {$count <= 0} continue
        set leaf [[[$block findNet $name] getFirstOutput] getInst]
        lassign [$leaf getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            delay_buffer ${name}_align_$align_buffers [$leaf findITerm A] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
            incr align_buffers
        }
    }
    detailed_placement
    optimize_mirroring
    clear_blocked_phases
    check_placement -verbose
    check_clock_pin_phases "spare clock alignment"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $top_build/reports/spare_clock.rpt w]
puts $report [format "registers' median (slow)   %.3f ns" $register_median]
puts $report "delay buffers              $align_buffers"
puts $report "spare leaves, slow-corner arrival before and after (ns):"
dict for {name time} $times {
    puts $report [format "  %-28s %.3f %.3f" $name [dict get $align_before $name] $time]
}
close $report

write_db $top_build/spare_clock.odb
