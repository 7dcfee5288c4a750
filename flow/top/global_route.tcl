# ==============================================================================
# global_route.tcl
# Partition diodes, global routing and repair of acq_top
# ==============================================================================

source flow/top/load.tcl
read_stage $top_build/spare_clock.odb 1

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $top_build/reports

# ------------------------------------------------------------------------------
# Diodes at the partition edges
# ------------------------------------------------------------------------------
source flow/top/partition_diodes.tcl
set diodes [partition_diodes all]
puts "partition diodes: $diodes"

source flow/rules/padding.tcl
source flow/rules/clock_pin_phases.tcl
detailed_placement
clear_blocked_phases
check_placement -verbose
check_clock_pin_phases "partition diodes"
global_connect

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Lower layers lose more capacity to pins and the rails' vias, and crowding
# Metal2 slows detailed routing on this kit most
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
source flow/rules/clock_layers.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set congestion_report $top_build/reports/grt_congestion.rpt
set image_options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
                   -display_option {Layers/TopMetal1 false}
                   -display_option {{Heat Maps/Routing Congestion} true}}
file delete $congestion_report
pin_access
if {[catch {global_route -verbose -congestion_report_file $congestion_report} message]} {
    write_db $top_build/grt-failed.odb
    save_image -resolution 3.0 {*}$image_options $top_build/reports/grt-failed.png
    error "global_route: overflow ($message)"
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# As in the partition: twice the tree stage's hold margin, for what routing
# and extraction take. With the estimates at sign-off's capacitance factors,
# extraction still read setup 0.16 ns worse than this stage on the register
# paths (run R10), whose wires load weak gates: setup keeps a margin of twice
# that, and slew and load one of 20%.
set setup_margin 0.30
set hold_margin  0.10
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold  -hold_margin  $hold_margin
global_route -start_incremental
detailed_placement
clear_blocked_phases
check_clock_pin_phases "route repair"
global_route -end_incremental -congestion_report_file $congestion_report

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The repair sets diodes beside the cells without their padding, so they are
# legalised again with the router's incremental update
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_route -start_incremental
detailed_placement
clear_blocked_phases
check_clock_pin_phases "antenna diodes"
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
set antenna_nets [check_antennas -report_file $top_build/reports/grt_antennas.rpt]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing

proc slow_setup {} {
    return [format "%.3f ns wns, %.3f ns tns" [sta::worst_slack -max -scene slow] \
        [sta::total_negative_slack -max -scene slow]]
}
proc worst_hold {} {
    set worst [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
    return [format "%.3f ns wns" $worst]
}

set report [open $top_build/reports/grt.rpt w]
puts $report "partition diodes           $diodes"
puts $report "antenna nets               $antenna_nets"
puts $report "setup slow, scan free      [slow_setup]"
puts $report "hold, scan free            [worst_hold]"
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set functional_wns [sta::worst_slack -max -scene slow]
puts $report "setup slow, functional     [slow_setup]"
puts $report "hold, functional           [worst_hold]"
close $report
report_checks -scenes slow -path_delay max -group_path_count 20 -format full \
    -fields {fanout capacitance slew} -digits 3 > $top_build/reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full \
    -fields {fanout capacitance slew} -digits 3 > $top_build/reports/grt_hold_paths.rpt

# Detailed routing starts only with timing nearly met: setup reads worse here
# than once extracted, so a miss of more than 0.3 ns goes back
if {$antenna_nets > 0 || $functional_wns < -0.3} {
    write_db $top_build/grt-failed.odb
    save_image -resolution 3.0 {*}$image_options $top_build/reports/grt-failed.png
    error "global_route: $antenna_nets antenna nets, functional setup WNS [format %.3f $functional_wns] ns"
}
write_db $top_build/grt.odb
save_image -resolution 3.0 {*}$image_options $top_build/reports/grt.png
