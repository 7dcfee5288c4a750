# ==============================================================================
# spares.tcl
# Spare cell groups on a grid, fixed before placement
# ==============================================================================

# The procs work on the stage's db, block and dbu, which the caller sets.
source flow/rules/padding.tcl
source flow/rules/clock_pin_phases.tcl

# ------------------------------------------------------------------------------
# Group
# ------------------------------------------------------------------------------
# Two abutting rows, west to east. A gap is one empty site, which keeps the
# flop's padding inside the group, and the rows end on unpadded cells.
set spare_rows {
  {tie_low_a sg13g2_tielo inverter sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
   gap {} flop sg13g2_sdfrbpq_1 gap {} buffer sg13g2_buf_1}
  {tie_high sg13g2_tiehi gate sg13g2_slgcp_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
   mux sg13g2_mux2_1 xor sg13g2_xor2_1 tie_low_b sg13g2_tielo}
}

# Every input of the group on a tie of its own, eight loads a tie at most,
# the Liberty fanout limit. The flop's clock is the level's clock net, so
# that the tree makes it a balanced sink.
set spare_ties {
  low_a {tie_low_a L_LO flop D flop SCD flop SCE inverter A nor A nor B buffer A mux S}
  high  {tie_high L_HI flop RESET_B nand A nand B oai A1 oai A2 oai B1 xor A xor B}
  low_b {tie_low_b L_LO gate GATE gate SCE gate CLK aoi A1 aoi A2 aoi B1 mux A0 mux A1}
}

# Width of each row in sites, and the offset of the gate in the upper row
proc spare_row_sites {row} {
  global db phase_site
  set sites 0
  foreach {role master} $row {
    if {$role eq "gap"} {
      incr sites
    } else {
      incr sites [expr {[[$db findMaster $master] getWidth] / $phase_site}]
    }
  }
  return $sites
}

# Sites of a group whose lower row starts at the given site of row y0 and
# whose upper row starts at the given site of row y1, or nothing when a cell
# does not fit. Each entry: role, master, x, y, orientation.
proc spare_fit {y0 site0 y1 site1} {
  global db spare_rows phase_site
  set origin [[[ord::get_db_block] getDieArea] xMin]
  set cells  {}
  foreach row $spare_rows y [list $y0 $y1] site [list $site0 $site1] {
    if {![dict exists $::row_segments $y]} {
      return {}
    }
    foreach {role master} $row {
      if {$role eq "gap"} {
        incr site
        continue
      }
      set cell    [$db findMaster $master]
      set width   [expr {[$cell getWidth] / $phase_site}]
      set padding [expr {[lsearch -exact $::padded_masters $master] >= 0}]
      set orient  [sites_free $y $site $width $padding]
      if {$orient eq ""} {
        return {}
      }
      lappend cells [list $role $master [expr {$origin + $site * $phase_site}] $y $orient]
      incr site $width
    }
  }
  return $cells
}

# The upper row's start beside a lower row's start, at the first shift of
# up to three sites that puts the gate's clock pin on a clean phase
proc spare_upper_site {site y1} {
  global db spare_rows spare_gate_offset
  set gate [$db findMaster sg13g2_slgcp_1]
  foreach shift {0 1 2 3} {
    set gate_site [expr {$site + $shift + $spare_gate_offset}]
    set orient R0
    foreach segment [dict get $::row_segments $y1] {
      set orient [lindex $segment 2]
    }
    if {($gate_site % 4) in [clean_phases $gate CLK $orient]} {
      return [expr {$site + $shift}]
    }
  }
  error "spares: no clean phase for the gate's clock pin"
}

# The fitting group nearest a point in dbu, within the radius: its cells and
# the distance from the point to the group's centre
proc spare_nearest {x y radius} {
  global phase_site spare_row_height spare_row_ys spare_lower_sites
  set origin [[[ord::get_db_block] getDieArea] xMin]
  set best      {}
  set best_dist 0
  foreach y0 $spare_row_ys {
    set dy [expr {abs($y0 + $spare_row_height - $y)}]
    if {$dy > $radius || ($best ne "" && $dy >= $best_dist)} {
      continue
    }
    set y1     [expr {$y0 + $spare_row_height}]
    if {![dict exists $::row_segments $y1]} {
      continue
    }
    set centre [expr {round(double($x - $origin) / $phase_site - $spare_lower_sites / 2.0)}]
    set span   [expr {$radius / $phase_site}]
    for {set offset 0} {$offset <= $span} {incr offset} {
      set dx [expr {$offset * $phase_site}]
      if {$best ne "" && hypot($dx, $dy) >= $best_dist} {
        break
      }
      foreach site [lsort -unique [list [expr {$centre + $offset}] [expr {$centre - $offset}]]] {
        set cells [spare_fit $y0 $site $y1 [spare_upper_site $site $y1]]
        if {[llength $cells]} {
          set best      $cells
          set best_dist [expr {hypot($dx, $dy)}]
          break
        }
      }
    }
  }
  return [list $best $best_dist]
}

# Bounding box of a fitted group in dbu
proc spare_box {cells} {
  global db
  set x1 {}
  foreach cell $cells {
    lassign $cell role master x y
    set master [$db findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set top   [expr {$y + [$master getHeight]}]
    if {$x1 eq ""} {
      lassign [list $x $y $right $top] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, $x)}]
    set y1 [expr {min($y1, $y)}]
    set x2 [expr {max($x2, $right)}]
    set y2 [expr {max($y2, $top)}]
  }
  return [list $x1 $y1 $x2 $y2]
}

proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  set dx [expr {max($x1 - $x, 0, $x - $x2)}]
  set dy [expr {max($y1 - $y, 0, $y - $y2)}]
  return [expr {hypot($dx, $dy)}]
}

# Creates a fitted group as number n, fixed, with its ties, and marks its sites
proc spare_create {n cells clock_net} {
  global db block spare_ties
  set prefix [format spare_%03d $n]
  foreach cell $cells {
    lassign $cell role master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    mark_sites $inst 1
  }
  set nets {}
  dict for {name loads} $spare_ties {
    set net [odb::dbNet_create $block ${prefix}_$name]
    set loads [lassign $loads tie output]
    [[$block findInst ${prefix}_$tie] findITerm $output] connect $net
    foreach {role pin} $loads {
      [[$block findInst ${prefix}_$role] findITerm $pin] connect $net
    }
    lappend nets $net
  }
  [[$block findInst ${prefix}_flop] findITerm CLK] connect $clock_net

  # global_connect passes do-not-touch cells by, so the supplies are tied here
  foreach cell $cells {
    foreach iterm [[$block findInst ${prefix}_[lindex $cell 0]] getITerms] {
      switch [$iterm getSigType] {
        POWER  { $iterm connect [$block findNet VDD] }
        GROUND { $iterm connect [$block findNet VSS] }
      }
    }
  }

  # Repair leaves the group alone. The tree builder stops on a flop that it
  # may not touch (ODB-0370), so the flop stays free.
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach cell $cells {
    if {[lindex $cell 0] ne "flop"} {
      [$block findInst ${prefix}_[lindex $cell 0]] setDoNotTouch 1
    }
  }
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------
# Groups at the points of a grid of the given pitches that starts half a
# pitch inside the lowest row's corner, where a group fits within 30 um.
# While a placeable point lies beyond the reach of every group, one more goes
# near the farthest such point, at the candidate that brings the most points
# within reach. The reach is measured from points on the rows to a group's
# box. Writes the fixed list and returns the figures.
proc insert_spares {pitch_x pitch_y reach clock_name list_file} {
  global db block dbu phase_site spare_row_height spare_row_ys spare_lower_sites spare_gate_offset spare_rows
  set clock_net [$block findNet $clock_name]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock_name"
  }
  build_occupancy
  set spare_row_ys      [lsort -integer -unique [dict keys $::row_segments]]
  set first_row         [lindex [dict get $::row_segments [lindex $spare_row_ys 0]] 0]
  set spare_row_height  [expr {[lindex $first_row 3] - [lindex $spare_row_ys 0]}]
  set spare_lower_sites [spare_row_sites [lindex $spare_rows 0]]
  set spare_gate_offset [expr {[[$db findMaster sg13g2_tiehi] getWidth] / $phase_site}]

  # Placeable points, every 10 um along each row's middle
  set step   [expr {round(10.0 * $dbu)}]
  set points {}
  set low_x  {}
  dict for {y segments} $::row_segments {
    set mid [expr {$y + $spare_row_height / 2}]
    foreach segment $segments {
      lassign $segment low high
      lappend low_x $low
      for {set x $low} {$x <= $high} {incr x $step} {
        set blocked 0
        foreach box $::placement_blockages {
          lassign $box bx1 by1 bx2 by2
          if {$x >= $bx1 && $x <= $bx2 && $mid >= $by1 && $mid <= $by2} {
            set blocked 1
          }
        }
        if {!$blocked} {
          lappend points [list $x $mid]
        }
      }
    }
  }
  set nearest [lrepeat [llength $points] 1e12]

  # Grid points on the rows
  set core    [$block getCoreArea]
  set pitch_x [expr {round($pitch_x * $dbu)}]
  set pitch_y [expr {round($pitch_y * $dbu)}]
  set start_x [expr {[tcl::mathfunc::min {*}$low_x] + $pitch_x / 2}]
  set start_y [expr {[lindex $spare_row_ys 0] + $pitch_y / 2}]
  set groups  0
  set boxes   {}
  for {set y $start_y} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x $start_x} {$x < [$core xMax]} {incr x $pitch_x} {
      lassign [spare_nearest $x $y [expr {round(30.0 * $dbu)}]] cells distance
      if {![llength $cells]} {
        continue
      }
      spare_create $groups $cells $clock_net
      lappend boxes [spare_box $cells]
      incr groups
    }
  }
  set grid_groups $groups

  # Groups where a point lies beyond the reach
  set reach [expr {$reach * $dbu}]
  set index 0
  foreach point $points {
    foreach box $boxes {
      lset nearest $index [expr {min([lindex $nearest $index], [box_distance {*}$point $box])}]
    }
    incr index
  }
  while 1 {
    set worst 0.0
    set far   0
    set index 0
    foreach distance $nearest {
      if {$distance > $worst} {
        set worst $distance
        set far   $index
      }
      incr index
    }
    if {$worst <= $reach} {
      break
    }
    lassign [lindex $points $far] far_x far_y
    set best       {}
    set best_count -1
    set shift      [expr {0.6 * $reach}]
    foreach {ux uy} {0 0 1 0 -1 0 0 1 0 -1 0.7 0.7 0.7 -0.7 -0.7 0.7 -0.7 -0.7} {
      lassign [spare_nearest [expr {round($far_x + $ux * $shift)}] [expr {round($far_y + $uy * $shift)}] \
        [expr {round(40.0 * $dbu)}]] cells distance
      if {![llength $cells]} {
        continue
      }
      set box [spare_box $cells]
      if {[box_distance $far_x $far_y $box] > $reach} {
        continue
      }
      set count 0
      foreach point $points distance $nearest {
        if {$distance > $reach && [box_distance {*}$point $box] <= $reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best       $cells
        set best_count $count
      }
    }
    if {![llength $best]} {
      error "spares: no group fits within reach of [lmap value [lindex $points $far] {expr {$value / $dbu}}]"
    }
    spare_create $groups $best $clock_net
    set box [spare_box $best]
    lappend boxes $box
    incr groups
    set index 0
    foreach point $points {
      lset nearest $index [expr {min([lindex $nearest $index], [box_distance {*}$point $box])}]
      incr index
    }
  }
  # Fixed list and figures
  set area 0.0
  set file [open $list_file w]
  puts $file [join {instance master group x_um y_um orientation} \t]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $file [join [list $name [$master getName] [string range $name 6 8] \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] [$inst getOrient]] \t]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  close $file
  set figures [list groups $groups grid_groups $grid_groups reach_groups [expr {$groups - $grid_groups}] \
    area_um2 [format %.1f $area] largest_distance_um [format %.1f [expr {$worst / $dbu}]] \
    points [llength $points]]
  puts "spares: $figures"
  return $figures
}
