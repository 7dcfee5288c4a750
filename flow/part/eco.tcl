# ==============================================================================
# eco.tcl
# Setup and hold repair on the routed partition
# ==============================================================================

source flow/part/load.tcl
source flow/common/eco.tcl
read_stage $build/5_2_route.odb
source flow/rules/padding.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Extracted parasitics of the routed database, each corner with its factor
read_extracted $build/5_2_route $corners

# Routing and extraction take up to 0.1 ns of the hold margin that global
# route left. The parasitics here are sign-off's, so a small margin serves.
set setup_margin 0.05
set hold_margin  0.05

# The last electrical repair, at global route, estimates the wire. A long
# SRAM address net broke its slew limit on the extracted wire (run R26,
# 0.63 ns against 0.60 at the map's A_ADDR[2]), so this round repairs slew
# and load first.
lassign [eco_round $setup_margin $hold_margin $build/reports/5_3_eco_drc.rpt \
  $build/reports/5_3_eco_antennas.rpt 1] drc_count antenna_nets cells nets
puts "eco: $cells new, resized or moved cells, $nets nets routed again"

set result 5_3_eco
if {$drc_count > 0 || $antenna_nets > 0} {
  set result 5_3_eco-failed
}
write_db $build/$result.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set file [open $build/reports/5_1_grt.metrics]
set overflow [dict get [read $file] overflow]
close $file
extract_stage 5_3_eco
set stage 5_3_eco
source flow/part/report_timing.tcl
if {$result ne "5_3_eco"} {
  error "eco: $drc_count routing violations, $antenna_nets nets break antenna rules"
}
