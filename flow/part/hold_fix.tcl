# ==============================================================================
# hold_fix.tcl
# Hold buffers where the repair round fell short
# ==============================================================================

source flow/part/load.tcl
source flow/common/eco.tcl
set source_stage $::env(HOLD_FROM)
set result_stage $::env(HOLD_TO)
read_stage $build/$source_stage.odb
source flow/rules/padding.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Extracted parasitics of the source database, each corner with its factor
read_extracted $build/$source_stage $corners

# ------------------------------------------------------------------------------
# Buffers ahead of short endpoints
# ------------------------------------------------------------------------------
# With a SPEF read, the resizer judges hold by its own estimate of the nets
# that it has not touched: a second repair round took SRAM data inputs at
# +0.018 ns on the extracted parasitics for +0.051 ns and left them (run
# R19). Each endpoint still under the margin gets a buffer ahead of its pin.
# Routing the buffers can shorten other nets: an SRAM address input went from
# +0.056 to -0.010 ns, its sharper slew raising the macro's hold time by
# 0.039 ns (run R22). The stage therefore runs twice, 5_4_hold and 5_5_hold,
# each on the extracted parasitics of the one before, and the second buffers
# only when the worst hold slack is under the floor. The floor lies above
# release 1.0's +0.036 ns, a bar for every later release: at 0.03 ns run R26
# left the partition at +0.031 ns. Extraction drops the router's patches from
# the database, so a round ends its session.
set hold_margin 0.05
set hold_floor  0.045
# The worst slack comes first: a later timing query reuses the paths' memory,
# and the path ends found before it then name other pins (run R22)
set worst_hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
set short_paths {}
if {$source_stage eq "5_3_eco" || $worst_hold < $hold_floor} {
  set short_paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_margin]
}

set prefix  [expr {$result_stage eq "5_4_hold" ? "hold_fix" : "hold_fix_second"}]
set before  [cell_states]
set buffers 0
set changed {}
set nets    {}
set drc_count    0
set antenna_nets 0
if {[llength $short_paths]} {
  remove_fillers
  global_route -start_incremental
  # One sg13g2_buf_1 adds about 0.045 ns of hold at the fast corner (0.042
  # and 0.040 ns on two SRAM inputs, run R22), so an endpoint further under
  # the margin gets a chain
  set step_delay 0.045
  set endpoints  [lmap path $short_paths {
    list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }]
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    set count [expr {1 + int(($hold_margin - $slack) / $step_delay)}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] \
        -buffer_name ${prefix}_$buffers -net_name ${prefix}_net_$buffers
      incr buffers
    }
  }
  lassign [legalise_edit $before] changed nets
  set drc_report $build/reports/${result_stage}_drc.rpt
  lassign [route_edit $drc_report $build/reports/${result_stage}_antennas.rpt] drc_count antenna_nets
}
puts "hold_fix: $buffers buffers, [llength $changed] cells changed, [llength $nets] nets routed again"

set result $result_stage
if {$drc_count > 0 || $antenna_nets > 0} {
  set result ${result_stage}-failed
}
write_db $build/$result.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set file [open $build/reports/5_1_grt.metrics]
set overflow [dict get [read $file] overflow]
close $file
extract_stage $result_stage
set stage $result_stage
source flow/part/report_timing.tcl
if {$result ne $result_stage} {
  error "hold_fix: $drc_count routing violations, $antenna_nets nets break antenna rules"
}
