# ==============================================================================
# metal_eco_check.tcl
# Checks of the routed metal-only change
# ==============================================================================

source flow/top/load.tcl
source flow/common/eco.tcl
read_physical_views
read_stage $top_build/metal_eco_routed.odb 1
set block [ord::get_db_block]

# Antenna rules on the whole top
set antenna_nets [check_antennas -report_file $top_build/reports/metal_eco_antenna.rpt]

# Every net of two pins or more has a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}

# Design rules of the merged wires, every net together
drt::check_drc -output_file $top_build/reports/metal_eco_drc.rpt
set file [open $top_build/reports/metal_eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
close $file

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set report [open $top_build/reports/metal_eco.rpt w]
foreach part {metal_eco_edit metal_eco_route} {
  set file [open $top_build/reports/$part.rpt]
  puts -nonewline $report [read $file]
  close $file
}
puts $report "routing violations         $drc_count"
puts $report "nets left unrouted         [llength $unrouted]"
puts $report "antenna nets               $antenna_nets"
close $report

if {$drc_count || [llength $unrouted] || $antenna_nets} {
  error "metal_eco: $drc_count routing violations, [llength $unrouted] nets unrouted, $antenna_nets antenna nets"
}
global_connect
write_db $top_build/metal_eco.odb
