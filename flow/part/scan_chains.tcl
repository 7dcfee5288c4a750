# ==============================================================================
# scan_chains.tcl
# Two scan chains stitched in placement order
# ==============================================================================

# The flops are ordered along a serpentine of horizontal bands, north to
# south, and the order is cut in two: scan_in[0] to scan_out[0] takes the
# north half, scan_in[1] to scan_out[1] the south half.
set block       [ord::get_db_block]
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set band_height [expr {round(40.0 * $dbu)}]
set core        [$block getCoreArea]

set scan_flops {}
# Spare flops hold their scan pins at ties and join no chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    set location [$inst getLocation]
    set band     [expr {([$core yMax] - [lindex $location 1]) / $band_height}]
    set x        [lindex $location 0]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend scan_flops [list $band $x [$inst getName]]
  }
}
if {[llength $scan_flops] < 2} {
  error "scan_chains: [llength $scan_flops] scan flops; run scan_replace first"
}
# lsort is stable, so sorting by name, x and then band gives the serpentine
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $scan_flops]]] {
  lappend order [lindex $entry 2]
}

set half [expr {([llength $order] + 1) / 2}]
set chains [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------
# A chain must not end on a synchroniser's first stage (named first_stage in
# the wrappers): such a flop is moved one place back from the end.
for {set c 0} {$c < 2} {incr c} {
  set chain [lindex $chains $c]
  set last  [lindex $chain end]
  if {[string match *first_stage* $last]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 $last]
    lset chains $c $chain
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_chains: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_q"]
    $iterm connect $net
  }
  return $net
}

set enable_net [scan_port_net $block scan_en]
set report [open $build/reports/3_scan_chains.rpt w]
for {set c 0} {$c < 2} {incr c} {
  set chain    [lindex $chains $c]
  set previous [scan_port_net $block "scan_in\[$c\]"]
  foreach name $chain {
    set inst [$block findInst $name]
    foreach {pin net} [list SCE $enable_net SCD $previous] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [output_net $block [$inst findITerm Q]]
  }

  # The RTL ties scan_out low: the tie cell goes, and the port joins the last
  # flop's output net
  set out_bterm [$block findBTerm "scan_out\[$c\]"]
  set tied_net  [$out_bterm getNet]
  if {$tied_net ne "NULL"} {
    foreach iterm [$tied_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $out_bterm disconnect
    odb::dbNet_destroy $tied_net
  }
  $out_bterm connect $previous

  puts $report [format "chain %d  %5d flops  first %s  last %s" $c [llength $chain] \
    [lindex $chain 0] [lindex $chain end]]
}
close $report
