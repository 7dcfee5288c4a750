# ==============================================================================
# eco.tcl
# Timing repair round on a routed database
# ==============================================================================

source flow/common/antenna.tcl
source flow/rules/clock_pin_phases.tcl

# Extracted parasitics of a stage, a SPEF for each corner
proc read_extracted {stem corners} {
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Master, location and orientation of every cell, by name
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Cells that are new, resized, moved or mirrored since the given states
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# The wires of every signal net of the given cells go, so that the router
# routes those nets again; returns the nets
proc release_wires {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

# Detailed routing with the reserved-track obstructions, which are router
# input only and go again afterwards
proc route_with_reserved_tracks {drc_report} {
  set block [ord::get_db_block]
  set kept  [$block getObstructions]
  source flow/rules/reserved_obstructions.tcl
  detailed_route -output_drc $drc_report -verbose 1
  foreach obstruction [$block getObstructions] {
    if {[lsearch -exact $kept $obstruction] < 0} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  return [drt::detailed_route_num_drvs]
}

# Legalise an edit made since the given cell states and release the wires of
# every new, resized or moved cell's nets. Every cell may move: locked
# neighbours keep the legaliser from honouring their padding (DPL-0033).
# Returns the changed cells and the released nets.
proc legalise_edit {before} {
  detailed_placement
  clear_blocked_phases
  check_placement -verbose
  check_clock_pin_phases legalised
  set changed [changed_cells $before]
  set nets    [release_wires $changed]
  global_route -end_incremental
  lift_released_trunks
  return [list $changed $nets]
}

# Fill, route in detail and add antenna diodes in up to three rounds of their
# own. Returns the routing violations, the nets that break antenna rules, the
# antenna rounds and the cells and nets that the diodes moved or released.
proc route_edit {drc_report antenna_report} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set drc_count [route_with_reserved_tracks $drc_report]

  # Rerouted nets can break antenna rules again
  return [antenna_rounds $drc_count $drc_report $antenna_report legalised]
}

# Pins over their slew limit on the extracted parasitics, at the slow corner
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)" [string trim $line]]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# The driver of each pin over its slew limit takes the next drive strength
# of its function, up to three steps, on the extracted wire. repair_design
# judges slew on estimated wire and leaves such a net alone (run R26).
proc upsize_slew_drivers {} {
  set block [ord::get_db_block]
  set sized {}
  for {set step 0} {$step < 3} {incr step} {
    set violators [slew_violators]
    if {![llength $violators]} {
      break
    }
    foreach name $violators {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        continue
      }
      set larger {}
      foreach cell [get_lib_cells -quiet ${family}_*] {
        set candidate [get_name $cell]
        if {[regexp {_([0-9]+)$} $candidate -> other] && $other > $size
            && ($larger eq "" || $other < [lindex $larger 1])} {
          set larger [list $candidate $other]
        }
      }
      if {$larger ne ""} {
        replace_cell [$inst getName] [lindex $larger 0]
        lappend sized "[$inst getName] $master to [lindex $larger 0]"
      }
    }
  }
  puts "upsize_slew_drivers: [llength $sized] drivers sized up, [llength [slew_violators]] pins over their slew limit left"
  foreach line $sized {
    puts "  $line"
  }
  return $sized
}

# One round: repair with the given margins on the extracted parasitics that
# the caller has read, then legalise and route. With electrical set, slew
# and load limits are repaired first. Returns the routing violations, the
# nets that break antenna rules, the changed cells and the nets routed again.
proc eco_round {setup_margin hold_margin drc_report antenna_report {electrical 0}} {
  set before [cell_states]

  # Setup is mended by sizing and pin swaps only: rebuffering rebuilds nets
  # from global routes, which a routed database read from disk lacks
  # (RSZ-0074). A resized cell may grow; the legaliser then moves it.
  remove_fillers
  global_route -start_incremental
  if {$electrical} {
    upsize_slew_drivers
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
  lassign [legalise_edit $before] changed nets
  lassign [route_edit $drc_report $antenna_report] drc_count antenna_nets rounds moved released
  lappend changed {*}$moved
  lappend nets    {*}$released
  return [list $drc_count $antenna_nets [llength [lsort -unique $changed]] [llength [lsort -unique $nets]]]
}
