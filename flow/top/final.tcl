# ==============================================================================
# final.tcl
# Final database, hand-off files and parasitics of acq_top
# ==============================================================================

source flow/top/load.tcl
source flow/common/handoff.tcl

# The full flow ends in the trunk stages; a metal-only change ends in its
# own stage (TOP_FINAL_FROM)
set final_from [expr {[info exists ::env(TOP_FINAL_FROM)] ? $::env(TOP_FINAL_FROM) : "trunk_signals"}]
read_stage $top_build/$final_from.odb 1

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Trunks below Metal4
# ------------------------------------------------------------------------------
# The two trunk stages before this one repair them, so any left stops it
source flow/rules/trunk_repair.tcl
set low [low_trunks]
if {[llength $low]} {
    error "final: trunks below Metal4: $low"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Database and hand-off files
# ------------------------------------------------------------------------------
write_handoff $top_build

# The timer sees the parasitics once they are read back, for each corner
write_corner_parasitics 6_final {slow typ fast}
foreach corner {slow fast} {
    read_spef -corner $corner $top_build/6_final_$corner.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc slow_setup {} {
    return [format "%.3f ns wns, %.3f ns tns" [sta::worst_slack -max -scene slow] \
        [sta::total_negative_slack -max -scene slow]]
}
proc worst_hold {} {
    set worst [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
    return [format "%.3f ns wns" $worst]
}

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        incr cells
    }
}
set report [open $top_build/reports/6_final.rpt w]
puts $report "top cells (no fill)        $cells"
puts $report "setup slow, scan free      [slow_setup]"
puts $report "hold, scan free            [worst_hold]"
set_case_analysis 0 [get_ports {scan_mode scan_en}]
puts $report "setup slow, functional     [slow_setup]"
puts $report "hold, functional           [worst_hold]"
close $report
report_checks -scenes slow -path_delay max -group_path_count 20 -format full \
    -fields {fanout capacitance slew} -digits 3 > $top_build/reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full \
    -fields {fanout capacitance slew} -digits 3 > $top_build/reports/6_final_hold_paths.rpt

save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} $top_build/reports/6_final.png
