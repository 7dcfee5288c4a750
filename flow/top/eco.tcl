# ==============================================================================
# eco.tcl
# Setup and hold repair on the routed top
# ==============================================================================

source flow/top/load.tcl
source flow/common/eco.tcl

# Each round reads the previous stage's database and its extracted
# parasitics (TOP_ECO_FROM) and writes its own (TOP_ECO_TO)
set from $::env(TOP_ECO_FROM)
set to   $::env(TOP_ECO_TO)

# A round may repair slew, load and hold only (TOP_ECO_SETUP=0), since the
# nets that a round builds are estimated until the next extraction: one fanout
# buffer of a second round read 391 fF against 300 once extracted (run R14).
# The third round repairs setup too: without it the top ended 0.08 ns short
# of the second round's estimate (run R18), and with it sign-off's electrical
# check passed on the final database (run R19).
set repair_setup [expr {[info exists ::env(TOP_ECO_SETUP)] ? $::env(TOP_ECO_SETUP) : 1}]
read_stage $top_build/$from.odb 1
source flow/rules/padding.tcl
set block [ord::get_db_block]

# Extraction drops the router's patches from the database it annotates, so
# the parasitics come from a session of their own (extract.tcl)
proc read_parasitics {} {
  global top_build from
  read_extracted $top_build/$from {slow fast}
}
read_parasitics

proc slack_line {} {
  return [format "setup %.3f ns, hold %.3f ns" [sta::worst_slack -max -scene slow] \
    [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]]
}
set before_slack [slack_line]
set before [cell_states]

# ------------------------------------------------------------------------------
# Global routes for the resizer
# ------------------------------------------------------------------------------
# On the top's wire-loaded register paths setup needs new buffers, not only
# sizes: extraction read 1 ns worse than global route's estimate on some nets
# (run R13). The resizer builds a buffered net from its global route, which a
# database read from disk lacks (RSZ-0074 in run R10), so the whole top is
# routed globally again first, with the layers of the global-route stage.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
source flow/rules/clock_layers.tcl
global_route -allow_congestion
read_parasitics

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The parasitics are sign-off's for the nets that stay, but the resizer
# estimates the nets it builds, and extraction then read 0.25 ns worse than
# that estimate (run R13). Setup keeps a margin of that size. Setup repair
# runs twice: the second pass takes up the paths whose buffers the first one
# left short. The last round aims 0.2 ns higher: at 0.25 ns it left the
# register bridge's paths at +0.276 ns and changed nothing (run R22), and at
# 0.35 ns its edits beside the address decode cost a path at +0.380 ns
# 0.08 ns of its slack (run R24).
#
# The last round also repairs hold to 0.07 ns, since the rounds at 0.05 ns
# ended the top between +0.052 and +0.060 ns (runs R21 to R24). Its hold
# buffers keep 0.35 ns of setup slack: the hold paths of the configuration
# registers end on the same D pins as the register bridge's setup paths.
set last_round        [expr {$to eq "eco3"}]
set setup_margin      [expr {$last_round ? 0.45 : 0.25}]
set hold_margin       [expr {$last_round ? 0.07 : 0.05}]
set hold_setup_margin [expr {$last_round ? 0.35 : 0.0}]
global_route -start_incremental

# The register paths' single-size gates (sg13g2_o21ai_1, sg13g2_nand3_1)
# drive 60 to 130 fF of wire at up to 1.95 ns of slew (run R13), which no
# sizing mends and which slows the next gate too. Slew over 40% of the
# Liberty limit of 2.51 ns is buffered. Load keeps a margin of 40%: a net
# that the resizer builds read up to 1.3 times its estimate once extracted
# (391 fF against 300 on fanout4454, run R14).
repair_design -slew_margin 60 -cap_margin 40
# Pins are not swapped: a swap leaves the extracted parasitics on the old
# pin, and the last round of run R23 read 0.126 ns gained from one swap that
# extraction then read as 0.019 ns lost.
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
}
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $hold_setup_margin
set repaired_slack [slack_line]
lassign [legalise_edit $before] changed nets

# The resizer estimates no parasitics of its own on top of the SPEF (EST-0027),
# so it took the nets that it built as unloaded: a fanout buffer of one
# sg13g2_buf_1 drove loads 1.4 mm apart, 430 fF against 300 (run R15). With
# every net now estimated from placement, slew and load are repaired once
# more. An estimate from global routes stops the resizer on the new nets,
# whose incremental routes are partial (RSZ-0074 in run R16).
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 60 -cap_margin 40

# Diodes for gates that a new buffer put behind a partition output. They
# change base layers, so they are off by default and stay out of release
# 1.4, which keeps release 1.3's base layers: a later release that may change
# base layers sets TOP_PARTITION_DIODES = 1 (run R29 tried them).
source flow/top/partition_diodes.tcl
set partition_diodes_added 0
if {[info exists ::env(TOP_PARTITION_DIODES)] && $::env(TOP_PARTITION_DIODES)} {
  set partition_diodes_added [partition_diodes missing]
}
lassign [legalise_edit $before] changed nets

# ------------------------------------------------------------------------------
# Detailed routing and antenna diodes
# ------------------------------------------------------------------------------
# As in the shared round (flow/common/eco.tcl)
set drc_report $top_build/reports/${to}_drc.rpt
lassign [route_edit $drc_report $top_build/reports/${to}_antennas.rpt] \
  drc_count antenna_nets antenna_rounds moved released
lappend changed {*}$moved
lappend nets    {*}$released

set result $to
if {$drc_count > 0 || $antenna_nets > 0} {
  set result $to-failed
}
write_db $top_build/$result.odb

set report [open $top_build/reports/$to.rpt w]
puts $report "before               $before_slack (extracted, scan free)"
puts $report "after repair         $repaired_slack (estimated for changed nets)"
puts $report "partition diodes     $partition_diodes_added added"
puts $report "changed cells        [llength [lsort -unique $changed]]"
puts $report "nets routed again    [llength [lsort -unique $nets]]"
puts $report "antenna rounds       $antenna_rounds"
puts $report "routing violations   $drc_count"
puts $report "antenna nets         $antenna_nets"
close $report
if {$result ne $to} {
  error "eco: $drc_count routing violations, $antenna_nets nets break antenna rules"
}
