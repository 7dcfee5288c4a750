# ==============================================================================
# antenna.tcl
# Antenna diode rounds after detailed routing
# ==============================================================================

# Up to three rounds while some net breaks antenna rules. Each takes the fill
# out, puts diodes in, puts the fill back and routes the changed nets again.
# drc_count is the routing violations so far, kept if no round runs.
#
# The detailed routing stage keeps the diodes where the repair put them
# (placement fixed) and routes with its obstructions still in place. A repair
# round on a routed database legalises them (placement legalised), since they
# go in beside cells without their padding. It does so inside an incremental
# global route, releases the wires of every cell that moved, and routes with
# route_with_reserved_tracks. That mode needs flow/common/eco.tcl.
#
# Returns the routing violations, the nets that break antenna rules, the
# rounds run, and when legalised the cells moved and the nets released.
source flow/rules/trunk_guides.tcl
source flow/rules/clock_pin_phases.tcl

proc antenna_rounds {drc_count drc_report antenna_report {placement fixed}} {
  if {$placement ni {fixed legalised}} {
    error "antenna_rounds: placement is fixed or legalised, not $placement"
  }
  set legalise [expr {$placement eq "legalised"}]
  set rounds 0
  set moved  {}
  set nets   {}
  while {[check_antennas] > 0 && $rounds < 3} {
    if {$legalise} {
      set before [cell_states]
    }
    remove_fillers
    if {$legalise} {
      global_route -start_incremental
    }
    set diodes_before [diode_names]
    repair_antennas sg13g2_antennanp -iterations 1
    if {!$legalise} {
      clear_diode_padding $diodes_before
    }
    if {$legalise} {
      detailed_placement
      clear_blocked_phases
      check_placement -verbose
      check_clock_pin_phases "antenna round"
      set changed  [changed_cells $before]
      set released [release_wires $changed]
      lappend nets  {*}$released
      lappend moved {*}$changed
      global_route -end_incremental
    }
    # A trunk that gets a diode is routed again from the router's new
    # guides, which run below Metal4 (run R22)
    lift_released_trunks
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    if {$legalise} {
      set drc_count [route_with_reserved_tracks $drc_report]
    } else {
      detailed_route -output_drc $drc_report -verbose 1
      set drc_count [drt::detailed_route_num_drvs]
    }
    incr rounds
  }
  set antenna_nets [check_antennas -report_file $antenna_report]
  return [list $drc_count $antenna_nets $rounds $moved $nets]
}
