# ==============================================================================
# trunk_repair.tcl
# Trunks below Metal4 routed again alone
# ==============================================================================

# The full route and the repair rounds rip up trunks with the signals around
# them, and the router then takes some below Metal4 (run R22). Each such trunk
# loses its wire and is routed again alone on Metal4 and Metal5, with every
# other net's wire in place, as in the trunks' own stage. The router keeps the
# via access layer of its last call within a session, so this is the
# session's last route. Source with the design's Liberty read and the
# caller's block and dbu set. Returns the trunks routed again and the
# violations left.
source flow/rules/clock_nets.tcl
source flow/rules/trunk_guides.tcl
source flow/rules/trunk_wire.tcl

proc low_trunks {} {
  global trunks trunk_hits low_length access_shapes access_length
  set block [ord::get_db_block]
  set trunk_hits    {}
  set low_length    0.0
  set access_shapes 0
  set access_length 0.0
  foreach name [dict keys $trunks] {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      trunk_check $net [wire_shapes $wire]
    }
  }
  return [lsort -unique [lmap hit $trunk_hits {lindex $hit 0}]]
}

proc repair_trunks {drc_report} {
  set block [ord::get_db_block]
  set names [low_trunks]
  if {![llength $names]} {
    puts "trunk_repair: no trunk below Metal4"
    return [list {} 0]
  }
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  lift_trunk_guides $names lifted
  set held [hold_other_guides $names]
  set kept [$block getObstructions]
  source flow/rules/reserved_obstructions.tcl
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  set violations [route_trunks_alone $drc_report]
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  restore_guides $held
  foreach obstruction [$block getObstructions] {
    if {[lsearch -exact $kept $obstruction] < 0} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set left [low_trunks]
  puts "trunk_repair: [llength $names] trunks routed again alone, $violations violations,\
    [llength $left] trunks below Metal4 [join $names { }]"
  return [list $names $violations]
}
