# ==============================================================================
# partition_diodes.tcl
# Antenna diodes beside the partitions' pins and loads
# ==============================================================================

# A partition output's diffusion joins the top's wire only through the
# partition's own route, which for 19 of its 20 outputs climbs above the
# Metal2 pin, while check_antennas credits the abstract's diffusion area at
# every layer. Each gate that a partition output drives gets a diode beside
# it. Each partition input pin gets one too. Those were placed while the
# abstract declared no gate area (run R26), the check needs none of them in
# run R28, and they stay.
set partition_diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_partition_diode {net x y} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst antenna_partition_$index] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block $::partition_diode_master antenna_partition_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# The places where a partition net needs a diode, as {net x y}: beside each
# partition input pin, and beside each gate input that a partition output
# drives. With places missing, a net that holds fewer diodes than it has such
# places gets the rest, at the places farthest from its diodes. Legalisation
# sets a diode up to 60 um from its place beside a crowded partition edge, so
# a net's diodes are counted, not looked for beside each place.
proc partition_diode_places {places} {
  if {$places ni {all missing}} {
    error "partition_diode_places: places all or missing, not $places"
  }
  set block [ord::get_db_block]
  set row_step [expr {round(3.78 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set found_places {}
  foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "acq_part"} continue
    set box [$part getBBox]
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isInputSignal]} {
        set outward [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? $row_step : -2 * $row_step}]
        lappend found_places [list $net $x [expr {$y + $outward}]]
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load getInst] eq $part || ![$load isInputSignal] || [$master getName] eq "sg13g2_antennanp"} continue
        lassign [$load getAvgXY] found load_x load_y
        lappend found_places [list $net $load_x $load_y]
      }
    }
  }
  if {$places eq "all"} {
    return $found_places
  }

  # Places of each net, farthest from the net's diodes first
  set by_net [dict create]
  foreach place $found_places {
    dict lappend by_net [[lindex $place 0] getId] $place
  }
  set missing {}
  dict for {id net_places} $by_net {
    set net [lindex $net_places 0 0]
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [lrange [$iterm getAvgXY] 1 2]
      }
    }
    set short [expr {[llength $net_places] - [llength $diodes]}]
    if {$short <= 0} continue
    set ranked {}
    foreach place $net_places {
      lassign $place net x y
      set nearest inf
      foreach diode $diodes {
        lassign $diode diode_x diode_y
        set nearest [expr {min($nearest, abs($diode_x - $x) + abs($diode_y - $y))}]
      }
      lappend ranked [list $nearest $place]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$short - 1}]] {
      lappend missing [lindex $entry 1]
    }
  }
  return $missing
}

# The global route stage places all. A repair round that puts a buffer
# between a partition output and its gate leaves that gate without a diode:
# wire4507 on u_part2's scan_out[0] read an antenna ratio of 257.6 in run
# R28 (make antenna-strict), so each round places the missing ones.
proc partition_diodes {places} {
  set found_places [partition_diode_places $places]
  foreach place $found_places {
    add_partition_diode {*}$place
  }
  return [llength $found_places]
}
