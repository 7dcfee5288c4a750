# ==============================================================================
# trunk_signals.tcl
# Signal wires released by the trunk repair routed again
# ==============================================================================

source flow/top/load.tcl
source flow/common/eco.tcl
read_stage $top_build/trunk_repair.odb 1

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set file [open $top_build/reports/trunk_repair.rpt]
set text [read $file]
close $file
if {![regexp -line {^violations\s+(\d+)$} $text -> repair_violations]} {
  error "trunk_signals: no violation count in $top_build/reports/trunk_repair.rpt"
}

# ------------------------------------------------------------------------------
# Full route after a repair with violations
# ------------------------------------------------------------------------------
# The repair's count includes violations against its own reserved-track
# obstructions, which go with its session, so the route here gives the count
# that stands. A repair without violations leaves nothing to route.
set drc_count    0
set antenna_nets 0
if {$repair_violations > 0} {
  set drc_report $top_build/reports/trunk_signals_drc.rpt
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set drc_count [route_with_reserved_tracks $drc_report]
  lassign [antenna_rounds $drc_count $drc_report $top_build/reports/trunk_signals_antennas.rpt legalised] \
    drc_count antenna_nets
}

source flow/rules/trunk_repair.tcl
set low [low_trunks]
puts "trunk_signals: $drc_count routing violations, $antenna_nets antenna nets, [llength $low] trunks below Metal4"
if {$drc_count > 0 || $antenna_nets > 0 || [llength $low]} {
  error "trunk_signals: $drc_count routing violations, $antenna_nets antenna nets, trunks below Metal4: $low"
}

write_db $top_build/trunk_signals.odb
