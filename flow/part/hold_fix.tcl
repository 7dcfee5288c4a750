# ==============================================================================
# hold_fix.tcl
# Hold buffers where the repair round fell short
# ==============================================================================

source flow/part/load.tcl
source flow/common/eco.tcl
read_stage $build/5_3_eco.odb
source flow/rules/padding.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Extracted parasitics of the repaired database, each corner with its factor
read_extracted $build/5_3_eco $corners

# ------------------------------------------------------------------------------
# Buffers ahead of short endpoints
# ------------------------------------------------------------------------------
# With a SPEF read, the resizer judges hold by its own estimate of the nets
# that it has not touched: a second repair round took SRAM data inputs at
# +0.018 ns on the extracted parasitics for +0.051 ns and left them (run
# R19). Each endpoint still under the margin gets a buffer ahead of its pin.
set hold_margin 0.05
set short_paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $hold_margin]

set before [cell_states]
remove_fillers
global_route -start_incremental
set buffers 0
foreach path $short_paths {
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [get_full_name [$path pin]]] \
    -buffer_name hold_fix_$buffers -net_name hold_fix_net_$buffers
  incr buffers
}
lassign [legalise_edit $before] changed nets
set drc_report $build/reports/5_4_hold_drc.rpt
lassign [route_edit $drc_report $build/reports/5_4_hold_antennas.rpt] drc_count antenna_nets
puts "hold_fix: $buffers buffers, [llength $changed] cells changed, [llength $nets] nets routed again"

set result 5_4_hold
if {$drc_count > 0 || $antenna_nets > 0} {
  set result 5_4_hold-failed
}
write_db $build/$result.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set file [open $build/reports/5_1_grt.metrics]
set overflow [dict get [read $file] overflow]
close $file
extract_stage 5_4_hold
set stage 5_4_hold
source flow/part/report_timing.tcl
if {$result ne "5_4_hold"} {
  error "hold_fix: $drc_count routing violations, $antenna_nets nets break antenna rules"
}
