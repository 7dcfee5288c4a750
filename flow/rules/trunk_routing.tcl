# ==============================================================================
# trunk_routing.tcl
# Clock trunks lifted and routed ahead of signals
# ==============================================================================

# Source after global routing, with the design's Liberty read and the
# router's obstructions in place, in a session of its own before the full
# detailed route. The caller sets block and reports_dir.
#
# The global router gave core_clk_partitions at the top guides on Metal3 over
# 940 um although its clock range is Metal4 to Metal5 (run R16), so every
# trunk guide below Metal4 outside the routing cells of the net's pins is
# moved to the clock layer of its direction. The detailed router ran trunk
# wire on Metal2 and Metal3 out of the pins' routing cells wherever that was
# shorter than climbing to Metal4, even with no signal routed yet (runs R11
# and R16, and a trial of run R17), so the trunks are routed first, alone, on
# Metal4 and Metal5, reaching the cells' Metal1 pins by via stacks. The
# signal nets are routed after them around their wire.
source flow/rules/clock_nets.tcl
source flow/rules/trunk_guides.tcl
source flow/rules/clock_pin_phases.tcl

# ------------------------------------------------------------------------------
# Trunk guides on the clock layers
# ------------------------------------------------------------------------------
set lifted_guides [lift_trunk_guides [dict keys $trunks]]

# ------------------------------------------------------------------------------
# Trunks alone
# ------------------------------------------------------------------------------
# The detailed router skips a net without guides, so every other net's guides
# are held aside for the trunks' pass and written back after it. The pass
# routes on Metal4 and Metal5 alone and reaches the cells' Metal1 pins by via
# stacks. It stops after four iterations. Where a pin's only access column
# lay on a reserved track, its stack met the track's obstruction, and those
# misses held at about 40 from the second iteration to the fifth (run R17).
# With the trunk cells kept off such phases (clock_pin_phases.tcl) the pass
# leaves none (run R22); the full route would reroute any with the signals.
set held [hold_other_guides [dict keys $trunks]]

set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set trunk_violations [route_trunks_alone $reports_dir/trunk_routing_drc.rpt]

# ------------------------------------------------------------------------------
# Antennas of the trunks
# ------------------------------------------------------------------------------
# A trunk that breaks an antenna rule gets its diode here, while it is routed
# alone: in the full route's antenna round the trunk was routed again with
# the signals and left Metal4 (run R22). The trunks are the only routed nets,
# so the check reads them alone. The caller sets the padding, which new
# diodes keep.
set trunk_antenna_rounds 0
while {[check_antennas] > 0 && $trunk_antenna_rounds < 3} {
  set diodes_before [diode_names]
  repair_antennas sg13g2_antennanp -iterations 1
  clear_diode_padding $diodes_before
  lift_released_trunks
  set trunk_violations [route_trunks_alone $reports_dir/trunk_routing_drc.rpt]
  incr trunk_antenna_rounds
}
set trunk_antenna_nets [check_antennas -report_file $reports_dir/trunk_routing_antennas.rpt]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

restore_guides $held

set routed_trunks 0
dict for {name present} $trunks {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr routed_trunks
  }
}
puts "trunk_routing: $lifted_guides guides lifted, $routed_trunks of [dict size $trunks] trunks routed alone,\
  $trunk_antenna_rounds antenna rounds, $trunk_antenna_nets trunks breaking antenna rules,\
  $trunk_violations violations left to the full route"
