# ==============================================================================
# clock_tree.tcl
# Clock tree building shared by both flows
# ==============================================================================

# The procs work on the stage's db, block and dbu, which the caller sets.
source flow/rules/clock_pin_phases.tcl

# A cell placed at the site nearest a point in um whose phase is clean for
# its signal pins, legalised later. The legaliser may still move it, so the
# tree's cells are set clean again after each legalisation.
proc place_cell {master name x y} {
  global db block dbu phase_site
  set cell   [$db findMaster $master]
  set pins   [lmap mterm [$cell getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $mterm getName
  }]
  set clean  [clean_phases $cell $pins R0]
  set origin [[$block getDieArea] xMin]
  set site   [expr {round(($x * $dbu - $origin) / $phase_site)}]
  foreach offset {0 1 -1 2 -2} {
    if {(($site + $offset) % 4) in $clean} {
      incr site $offset
      break
    }
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {$origin + $site * $phase_site}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Mean location of instance terminals, in um
proc centroid {iterms} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Mean origin of the terminals' instances, in um. The partition's tree places
# its cells by this mean. The terminals' own mean would move them.
proc instance_centroid {iterms} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Input terminals of a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A new clock net driven by the given output terminal, taking the given loads
proc drive_loads {name output loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $output connect $net
  return $net
}

# A delay buffer ahead of the given input terminal, placed at a point in um
proc delay_buffer {name pin x y} {
  set delay [place_cell sg13g2_buf_2 $name $x $y]
  set net   [$pin getNet]
  $pin disconnect
  [$delay findITerm A] connect $net
  drive_loads ${name}_net [$delay findITerm X] [list $pin]
}

# ------------------------------------------------------------------------------
# Tree tracing
# ------------------------------------------------------------------------------
# A net and every net below it through the tree's buffers
proc tree_nets {net} {
  set nets    {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $current
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Leaves below a net: the nets that clock flops and no clock gate, traced
# through the tree's buffers only
proc tree_leaves {net} {
  set leaves {}
  foreach current [tree_nets $net] {
    set flops 0
    set gates 0
    foreach iterm [net_loads $current] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_slgcp_* $master]} {
        incr gates
      } elseif {![string match sg13g2_buf_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops && !$gates} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Leaf whose driver is nearest the terminal among those with fewer loads than
# the limit, and that driver's distance in database units. The leaf is empty
# when none has room.
proc nearest_leaf {iterm leaves limit} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {[llength [net_loads $leaf]] >= $limit} {
      continue
    }
    lassign [[$leaf getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# ------------------------------------------------------------------------------
# Domain latency
# ------------------------------------------------------------------------------
# Domain of every net in each domain's tree
proc tree_domains {domain_nets} {
  global block
  set domain_of [dict create]
  foreach name $domain_nets {
    foreach net [tree_nets [$block findNet $name]] {
      dict set domain_of [$net getName] $name
    }
  }
  return $domain_of
}

# Input terminal of each domain's root cell, a clock gate or a buffer
proc domain_root_pins {domain_nets} {
  global block
  set root_pin [dict create]
  foreach name $domain_nets {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    dict set root_pin $name [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  }
  return $root_pin
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean latency of each domain's sinks at the slow corner, from the helper that
# the SDC sources
proc domain_latencies {clock domain_of} {
  set times [dict create]
  dict for {pin by_corner} [dict get [::clock_arrival::latencies] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "domain_latencies: [sta::get_full_name $pin] has no net"
      continue
    }
    set net [[$iterm getNet] getName]
    if {[dict exists $domain_of $net]} {
      dict lappend times [dict get $domain_of $net] [sta::time_sta_ui [dict get $by_corner slow]]
    }
  }
  return $times
}

proc domain_means {clock domain_of} {
  set means [dict create]
  dict for {domain values} [domain_latencies $clock $domain_of] {
    dict set means $domain [mean $values]
  }
  return $means
}

# ------------------------------------------------------------------------------
# Subtrees
# ------------------------------------------------------------------------------
# Leaf clusters hold at most 8 sinks, for the fanout limit. Clock wires keep
# the default width: a wider wire on a Metal4 track would reach into the
# clearance of the reserved track beside it. Dummy loads are left out: they
# balance nothing that the domain delay does not, and cost a quarter of the
# tree's cells. The builder splits the net list at blanks, so it gets a plain
# string.
set cluster_size 8

proc build_subtrees {nets} {
  global cluster_size
  set cluster_diameter 60
  set buffer_distance  200
  clock_tree_synthesis \
    -clk_nets                     [join $nets] \
    -root_buf                     sg13g2_buf_16 \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -distance_between_buffers     $buffer_distance \
    -apply_ndr                    none \
    -dont_use_dummy_load \
    -repair_clock_nets
}

# ------------------------------------------------------------------------------
# Timing repair and legalisation
# ------------------------------------------------------------------------------
# Setup and hold at the slow and the fast corner. A hold margin of 0.03 ns
# left nothing at sign-off on this kit; the extra 0.02 ns covers the few
# picoseconds that a block loses in flat timing at the top.
proc repair_and_legalise {} {
  set setup_margin 0.10
  set hold_margin  0.05
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold  -hold_margin  $hold_margin

  source flow/rules/padding.tcl
  detailed_placement
  optimize_mirroring
  clear_blocked_phases
  check_placement -verbose
  check_clock_pin_phases "tree repair"
}
