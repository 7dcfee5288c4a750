# ==============================================================================
# trunk_route.tcl
# Clock trunks of acq_part routed ahead of signals
# ==============================================================================

source flow/part/load.tcl
read_stage $build/5_1_grt.odb

set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "trunk_route: $build/5_1_grt.odb holds no global route"
}

# The router keeps the via access layer of its last call within a session, so
# the trunks' pass has a session of its own
source flow/rules/reserved_obstructions.tcl
set reports_dir $build/reports
source flow/rules/padding.tcl
source flow/rules/trunk_routing.tcl

# The reserved-track obstructions are router input only
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq [[ord::get_db_tech] findLayer Metal4]} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_db $build/5_2_trunks.odb
