# ==============================================================================
# metal_eco.tcl
# Metal-only functional change on a released routed top
# ==============================================================================

source flow/top/load.tcl
source flow/common/eco.tcl
read_physical_views

# The released top's final database (TOP_ECO_BASE) is the start. No cell is
# added, removed, moved or resized: the patch only rewires spare cells, and
# the fill stays where it is, so that every base layer is kept.
read_stage $::env(TOP_ECO_BASE) 1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set before      [cell_states]
set fill_before [llength [lsearch -all -inline -glob [dict keys $before] FILLER*]]

# ------------------------------------------------------------------------------
# Edit procedures
# ------------------------------------------------------------------------------
# Every net whose pins change is recorded with how it changed: a net that
# loses a pin is routed again whole, one that only gains pins may keep its
# wire (flow/top/metal_eco_route.py)
set touched [dict create]
set lost    [dict create]
set created [dict create]
set gained  {}
set used    {}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $name"
  }
  return $net
}

# A new net for a spare's output
proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "metal_eco: net $name exists"
  }
  dict set ::created $name 1
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# The patch names existing nets of the released top by their driver, so a
# base database built differently stops the stage here
proc eco_expect_driver {net_name inst_name pin} {
  set driver [[eco_find_net $net_name] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne $inst_name || [[$driver getMTerm] getName] ne $pin} {
    error "metal_eco: net $net_name is not driven by $inst_name/$pin"
  }
}

# Spares and their ties are dont_touch. The flag is lifted for the edit and
# set again once the patch is in (eco_relock).
set unlocked {}

proc eco_unlock {object} {
  global unlocked
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend unlocked $object
  }
}

proc eco_relock {} {
  global unlocked
  foreach object $unlocked {
    $object setDoNotTouch 1
  }
  puts "metal_eco: dont_touch set again on [llength [lsort -unique $unlocked]] nets and cells"
}

proc eco_connect {inst_name pin net_name} {
  global touched lost gained
  set inst  [eco_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: no pin $inst_name/$pin"
  }
  set net [eco_find_net $net_name]
  set old [$iterm getNet]
  eco_unlock $inst
  eco_unlock $net
  if {$old ne "NULL"} {
    eco_unlock $old
    dict set touched [$old getName] $old
    dict set lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
  lappend gained [list $net_name $inst_name $pin]
}

# A spare taken into use, with its new function
proc eco_use {inst_name function} {
  global used
  eco_inst $inst_name
  if {![string match spare_* $inst_name]} {
    error "metal_eco: $inst_name is no spare"
  }
  lappend used [list $inst_name $function]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
source $::env(TOP_ECO_PATCH)
eco_relock

# ------------------------------------------------------------------------------
# Fanout of the nets that gained loads
# ------------------------------------------------------------------------------
set fanout_misses 0
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts [format "metal_eco: net %-40s %d loads" $name $loads]
  if {$loads > 8} {
    incr fanout_misses
  }
}
if {$fanout_misses} {
  error "metal_eco: $fanout_misses nets above the Liberty fanout limit of 8"
}

# ------------------------------------------------------------------------------
# Cells and fill as released
# ------------------------------------------------------------------------------
set changed [changed_cells $before]
set after   [cell_states]
set removed [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]
set fill_after [llength [lsearch -all -inline -glob [dict keys $after] FILLER*]]
if {[llength $changed] || [llength $removed] || $fill_before != $fill_after} {
  error "metal_eco: [llength $changed] cells changed, [llength $removed] removed, fill $fill_before to $fill_after"
}

# ------------------------------------------------------------------------------
# Edited database for the routing stage
# ------------------------------------------------------------------------------
# flow/top/metal_eco_route.py routes the touched nets with every other net
# held, from this DEF, and decides which touched nets keep their wires.
dict for {name net} $touched {
  $net clearGuides
}
write_db $top_build/metal_eco_edit.odb
write_def $top_build/metal_eco_edit.def

set list [open $top_build/metal_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set change [expr {[dict exists $created $name] ? "created" : [dict exists $lost $name] ? "lost" : "gained"}]
  puts $list "$name\t$change"
}
close $list

set list [open $top_build/metal_eco_pins.txt w]
foreach entry $gained {
  puts $list [join $entry \t]
}
close $list

set list [open $top_build/spares_used.tsv w]
puts $list "instance\tfunction"
foreach entry $used {
  puts $list [join $entry \t]
}
close $list

file mkdir $top_build/reports
set report [open $top_build/reports/metal_eco_edit.rpt w]
puts $report "base database              $::env(TOP_ECO_BASE)"
puts $report "patch                      $::env(TOP_ECO_PATCH)"
puts $report "spares used                [llength $used]"
foreach entry $used {
  puts $report [format "  %-26s %s" {*}$entry]
}
puts $report "nets touched               [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
puts $report "cells added, changed       [llength $changed]"
puts $report "cells removed              [llength $removed]"
puts $report "fill cells                 $fill_before before, $fill_after after"
close $report
