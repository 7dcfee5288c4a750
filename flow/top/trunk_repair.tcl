# ==============================================================================
# trunk_repair.tcl
# Top trunks below Metal4 routed again alone
# ==============================================================================

source flow/top/load.tcl
read_stage $top_build/eco3.odb 1

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Trunks below Metal4
# ------------------------------------------------------------------------------
source flow/rules/trunk_repair.tcl
set drc_report $top_build/reports/trunk_repair_drc.rpt
lassign [repair_trunks $drc_report] repaired violations

# ------------------------------------------------------------------------------
# Signal wires in the trunks' way
# ------------------------------------------------------------------------------
# A repair round can route a trunk below Metal4 and give its tracks to
# signal wires, which the repair, holding every other wire, then meets (run
# R26). Those signals lose their wire here and are routed again by the next
# stage in a session of its own, since the router keeps this session's via
# access layer of Metal4.
set released {}
if {$violations > 0} {
  set file [open $drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    if {![dict exists $trunks $name]} {
      lappend released $name
    }
  }
  close $file
  set released [lsort -unique $released]
  foreach name $released {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
}

set file [open $top_build/reports/trunk_repair.rpt w]
puts $file "trunks_routed_again    [llength $repaired] $repaired"
puts $file "violations             $violations"
puts $file "signal_nets_released   [llength $released] $released"
close $file
puts "trunk_repair: [llength $repaired] trunks routed again, $violations violations,\
  [llength $released] signal nets released"

write_db $top_build/trunk_repair.odb
