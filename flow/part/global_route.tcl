# ==============================================================================
# global_route.tcl
# Global routing, clock layers and antenna repair
# ==============================================================================

source flow/part/load.tcl
read_stage $build/4_cts.odb
source flow/rules/padding.tcl
source flow/rules/clock_pin_phases.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Crowding Metal2 slows detailed routing on this kit most, so the global
# router leaves more of it free. Metal4 already holds three tracks in four.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
source flow/rules/clock_layers.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The router stops when overflow remains. Its report then holds one marker
# (a bounding box) for each congested routing cell.
set congestion_report $build/reports/5_1_grt_congestion.rpt
set image_options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
                   -display_option {{Heat Maps/Routing Congestion} true}}
file delete $congestion_report
pin_access
if {[catch {global_route -verbose -congestion_report_file $congestion_report} message]} {
  set overflow 1
  if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    set overflow [expr {max(1, [regexp -all {bbox} [read $file]])}]
    close $file
  }
  write_db $build/5_1_grt-failed.odb
  save_image -resolution 1.5 {*}$image_options $build/reports/5_1_grt-failed.png
  error "global_route: $overflow congested cells ($message)"
}
set overflow 0

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold is mended again on global-route parasitics, and the changed nets are
# routed again. Routing and extraction then took a further 36 ps of hold at
# the fast corner, so the margin here is twice the tree stage's.
set setup_margin 0.10
set hold_margin  0.10
estimate_parasitics -global_routing

# Sign-off read 10% more slew than this estimate on an SRAM data input
# (run R9), so slew and load keep a margin of 20%
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
global_route -start_incremental
detailed_placement
clear_blocked_phases
check_clock_pin_phases "route repair"
global_route -end_incremental -congestion_report_file $congestion_report

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# Diodes go in with the router's incremental update
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
set antenna_nets [check_antennas -report_file $build/reports/5_1_grt_antennas.rpt]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
set stage 5_1_grt
source flow/part/report_timing.tcl

# Detailed routing starts only from a clean global route (overflow stops the
# stage above) with timing nearly met. Setup reads about 0.6 ns worse here
# than once extracted, and repair at this stage is slow, so a miss of more
# than 0.3 ns goes back to placement.
set failures {}
if {$antenna_nets > 0} {
  lappend failures "$antenna_nets nets break antenna rules"
}
if {$wns < -0.3} {
  lappend failures "setup WNS [format %.3f $wns] ns"
}
if {[llength $failures]} {
  write_db $build/5_1_grt-failed.odb
  save_image -resolution 1.5 {*}$image_options $build/reports/5_1_grt-failed.png
  error "global_route: [join $failures {, }]"
}
write_db $build/5_1_grt.odb
save_image -resolution 1.5 {*}$image_options $build/reports/5_1_grt.png
