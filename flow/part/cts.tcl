# ==============================================================================
# cts.tcl
# Clock tree, SRAM clock pins, timing repair and legalisation
# ==============================================================================

source flow/part/load.tcl
source flow/common/clock_tree.tcl
read_stage $build/3_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree has three parts. The top is built here: a root buffer at the clk
# pin, a trunk to a centre buffer, and below it the 15 domain roots (the 14
# clock gates and one buffer for the ungated registers). The tree builder
# then gives each domain its own subtree. Last, registers that the builder
# hung on a branch get a leaf buffer of their own, and delay at the domain
# roots aligns the domains' mean latency.

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers around them. Each SRAM clock pin is taken off the clock
# net here and joined to a leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $sram_clocks] != 3} {
  error "cts: expected three SRAM clock pins, found [llength $sram_clocks]"
}

# ------------------------------------------------------------------------------
# Spare flops in a domain of their own
# ------------------------------------------------------------------------------
# The spare groups cover the whole partition, empty rows included. As sinks
# of the ungated domain they would stretch its subtree over the outline and
# double the skew (run R26, trial T1), and hung on the nearest leaves they
# would take the edges of functional clock gates. They get an ungated domain
# of their own, rooted at their centre and balanced like the others.
set spare_pins {}
foreach iterm [net_loads [$block findNet clk]] {
  if {[string match spare_* [[$iterm getInst] getName]]} {
    lappend spare_pins $iterm
  }
}
lassign [instance_centroid $spare_pins] x y
set spare_root [place_cell sg13g2_buf_16 clk_spare_root $x $y]
drive_loads clk_spare [$spare_root findITerm X] $spare_pins

# ------------------------------------------------------------------------------
# Clock gates at their registers
# ------------------------------------------------------------------------------
# The gate has one drive strength. At the centre of its registers it drives
# its subtree's first buffer over a short wire.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match spare_* [$inst getName]]} {
    lappend gates $inst
    lassign [instance_centroid [net_loads [[$inst findITerm GCLK] getNet]]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# ------------------------------------------------------------------------------
# Top of the tree
# ------------------------------------------------------------------------------
set clock_net [$block findNet clk]
set ungated   {}
set gate_pins {}
foreach iterm [net_loads $clock_net] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gate_pins $iterm
  } else {
    lappend ungated $iterm
  }
}

# Ungated registers behind a root buffer at their centre
lassign [instance_centroid $ungated] x y
set ungated_root [place_cell sg13g2_buf_16 clk_ungated_root $x $y]
drive_loads clk_ungated [$ungated_root findITerm X] $ungated

# The four large domains (400 registers or more) hang on the centre buffer,
# one stage above the others, since their subtrees are the deepest. The small
# domains are split into a west and an east group at the median x, each on a
# feeder of its own.
set large_roots {}
set small_roots {}
foreach pin [concat $gate_pins [list [$ungated_root findITerm A] [$spare_root findITerm A]]] {
  set inst   [$pin getInst]
  set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
  if {[llength [net_loads [$output getNet]]] >= 400} {
    lappend large_roots $pin
  } else {
    lappend small_roots $pin
  }
}
set small_roots [lsort -command {apply {{a b} {
  expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
}}} $small_roots]
set half   [expr {([llength $small_roots] + 1) / 2}]
set groups [list west [lrange $small_roots 0 [expr {$half - 1}]] east [lrange $small_roots $half end]]

set feeders {}
dict for {side pins} $groups {
  lassign [instance_centroid $pins] x y
  set feeder [place_cell sg13g2_buf_16 clk_feeder_$side $x $y]
  drive_loads clk_feed_$side [$feeder findITerm X] $pins
  lappend feeders [$feeder findITerm A]
}

# Centre buffer amid the large domains and the feeders, root buffer beside
# the pin
set centre_loads [concat $feeders $large_roots]
lassign [instance_centroid $centre_loads] x y
set centre [place_cell sg13g2_buf_16 clk_centre $x $y]
drive_loads clk_spread [$centre findITerm X] $centre_loads

lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set core      [$block getCoreArea]
set row_y     [expr {double([$core yMax]) / $dbu - 2 * 3.78}]
set root      [place_cell sg13g2_buf_16 clk_root [expr {double($pin_x) / $dbu}] $row_y]
drive_loads clk_trunk [$root findITerm X] [list [$centre findITerm A]]
[$root findITerm A] connect $clock_net

source flow/rules/padding.tcl
detailed_placement

# Liberty's fanout limit of 8 binds the top too
foreach name {clk_spread clk_feed_west clk_feed_east} {
  if {[llength [net_loads [$block findNet $name]]] > 8} {
    error "cts: $name drives more than 8 domain roots"
  }
}

# ------------------------------------------------------------------------------
# Subtrees
# ------------------------------------------------------------------------------
set domain_nets [list clk_ungated clk_spare]
foreach gate $gates {
  lappend domain_nets [[[$gate findITerm GCLK] getNet] getName]
}
build_subtrees $domain_nets

# ------------------------------------------------------------------------------
# Registers on branches
# ------------------------------------------------------------------------------
# The builder hangs a register near a branch point on the branch net, one
# buffer earlier than its neighbours. Such registers get a leaf buffer.
set branch_buffers 0
foreach name $domain_nets {
  foreach net [tree_nets [$block findNet $name]] {
    set buffers 0
    set flops   {}
    foreach iterm [net_loads $net] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      }
    }
    if {$buffers && [llength $flops]} {
      lassign [instance_centroid $flops] x y
      set leaf [place_cell sg13g2_buf_4 clk_branch_leaf_$branch_buffers $x $y]
      drive_loads clk_branch_net_$branch_buffers [$leaf findITerm X] $flops
      [$leaf findITerm A] connect $net
      incr branch_buffers
    }
  }
}
detailed_placement

# ------------------------------------------------------------------------------
# Domain delay
# ------------------------------------------------------------------------------
# Each domain's mean latency at the slow corner is raised to that of the
# latest domain by a chain of buffers ahead of its root. A second pass tops up
# the domains that the first left short, against the same target.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set domain_of [tree_domains $domain_nets]
set root_pin  [domain_root_pins $domain_nets]

# A lightly loaded sg13g2_buf_2 adds about 0.12 ns at the slow corner. The
# first pass rounds down and the second to the nearest, so no domain is
# pushed past the target by more than half a step.
set step_delay   0.12
set tolerance    0.03
set delay_chains [dict create]
set delay_cells  0
set unbalanced   [domain_means clk $domain_of]
set latest       [tcl::mathfunc::max {*}[dict values $unbalanced]]
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {domain mean} [domain_means clk $domain_of] {
    set steps [expr {($latest - $mean) / $step_delay}]
    set count [expr {$pass ? round($steps) : int(floor($steps))}]
    if {$latest - $mean < $tolerance || $count <= 0} {
      continue
    }
    set pin [dict get $root_pin $domain]
    lassign [[$pin getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      delay_buffer clk_delay_$delay_cells $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
      incr delay_cells
    }
    dict incr delay_chains $domain $count
  }
  detailed_placement
  estimate_parasitics -placement
}

# The spare flops spread over the whole outline on a few leaves, so their
# earliest arrival, not their mean, sets the skew: 0.178 ns at the slow corner
# against 0.147 ns without them (run R26). While the spare domain's earliest
# sink is earlier than every other domain's, the buffer ahead of its root is
# weakened from sg13g2_buf_2 to sg13g2_buf_1, which adds about 0.05 ns.
set latencies    [domain_latencies clk $domain_of]
set spare_early  [tcl::mathfunc::min {*}[dict get $latencies clk_spare]]
set others_early [tcl::mathfunc::min {*}[concat {*}[dict values [dict remove $latencies clk_spare]]]]
set spare_delay  [[[[dict get $root_pin clk_spare] getNet] getFirstOutput] getInst]
set spare_weakened 0
if {$spare_early < $others_early && [string match clk_delay_* [$spare_delay getName]]
    && [[$spare_delay getMaster] getName] eq "sg13g2_buf_2"} {
  $spare_delay swapMaster [$db findMaster sg13g2_buf_1]
  set spare_weakened 1
  detailed_placement
  estimate_parasitics -placement
}
set latencies   [domain_latencies clk $domain_of]
set spare_range [list [tcl::mathfunc::min {*}[dict get $latencies clk_spare]] \
  [tcl::mathfunc::max {*}[dict get $latencies clk_spare]]]
set means [domain_means clk $domain_of]

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each SRAM clock pin joins the nearest leaf net below its old clock net that
# has room under the fanout limit. Leaves are the nets that clock flops,
# traced from the old net through the tree's buffers only, so a pin stays in
# its own gated or ungated domain and never lands on a clock gate's input.
# The spare domain hangs below the same net and is left out, since a fix
# that uses the spares loads its leaves (run R26 put a window bank on one).
set spare_nets [lmap net [tree_nets [$block findNet clk_spare]] {$net getName}]
set sram_report {}
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set leaves [lmap leaf [tree_leaves [$block findNet $net_name]] {
    if {[$leaf getName] in $spare_nets} continue
    set leaf
  }]
  lassign [nearest_leaf $iterm $leaves $cluster_size] best best_distance
  if {$best eq ""} {
    error "cts: no leaf of $net_name has room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  lappend sram_report [format "%-32s on %-40s driver %.0f um away" \
    [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Tree before repair
# ------------------------------------------------------------------------------
# Trunk cells leave blocked phases and are fixed before repair legalises
# around them. They are mirrored for shorter wires first, since the repair's
# own mirroring passes fixed cells by (run R24).
detailed_placement
optimize_mirroring
clear_blocked_phases
check_placement -verbose
check_clock_pin_phases tree
estimate_parasitics -placement
set stage 4_cts_tree
source flow/part/report_timing.tcl

# ------------------------------------------------------------------------------
# Timing repair and legalisation
# ------------------------------------------------------------------------------
repair_and_legalise

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set stage 4_cts
source flow/part/report_timing.tcl

set counts [dict create top 0 builder 0 branch 0 delay 0]
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    clkbuf*          { dict incr counts builder }
    clk_branch_leaf* { dict incr counts branch }
    clk_delay*       { dict incr counts delay }
    clk_root - clk_centre - clk_feeder_* - clk_ungated_root - clk_spare_root { dict incr counts top }
  }
}
set file [open $build/reports/4_cts_tree.rpt w]
puts $file "Tree cells: [dict get $counts top] top, [dict get $counts builder] subtree,\
  [dict get $counts branch] branch leaves, [dict get $counts delay] domain delay"
puts $file ""
puts $file "Top of the tree (um):"
foreach name {clk_root clk_centre clk_feeder_west clk_feeder_east clk_ungated_root clk_spare_root} {
  lassign [[$block findInst $name] getLocation] x y
  puts $file [format "  %-18s %8.1f %8.1f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $file ""
puts $file "SRAM clock pins:"
foreach line $sram_report {
  puts $file "  $line"
}
puts $file ""
puts $file "Domains before repair (mean slow-corner latency in ns before and after the"
puts $file "domain delay, and the delay buffers added):"
dict for {domain mean} $means {
  set added [expr {[dict exists $delay_chains $domain] ? [dict get $delay_chains $domain] : 0}]
  puts $file [format "  %-44s %6.3f %6.3f  %2d" $domain [dict get $unbalanced $domain] $mean $added]
}
puts $file ""
puts $file [format "Spare domain: earliest sink %.3f ns against %.3f ns elsewhere before the delay\
  buffer's size, sinks %.3f to %.3f ns after it, buffer weakened: %s" $spare_early $others_early \
  {*}$spare_range [expr {$spare_weakened ? "yes" : "no"}]]
close $file

write_db $build/4_cts.odb
save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $build/reports/4_cts.png
