# ==============================================================================
# final.tcl
# Final database, DEF, netlist, constraints and parasitics
# ==============================================================================

source flow/part/load.tcl
source flow/common/handoff.tcl
read_stage $build/5_5_hold.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Trunks below Metal4
# ------------------------------------------------------------------------------
source flow/rules/trunk_repair.tcl
lassign [repair_trunks $build/reports/6_final_trunks_drc.rpt] repaired trunk_violations
if {$trunk_violations > 0} {
  error "final: $trunk_violations routing violations after the trunks' repair"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Tree, repair, diode and fill cells joined to the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Database and hand-off files
# ------------------------------------------------------------------------------
write_handoff $build

extract_stage 6_final

# The typical corner's parasitics, nominal, for the hand-off and flat timing
adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
write_spef $build/6_final_typ.spef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Overflow and routing violations as the route stages found them
set file [open $build/reports/5_5_hold.metrics]
set route [read $file]
close $file
set overflow  [dict get $route overflow]
set drc_count [dict get $route drc]
set stage 6_final
source flow/part/report_timing.tcl

save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/6_final.png
