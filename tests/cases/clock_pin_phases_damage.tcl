# ==============================================================================
# clock_pin_phases_damage.tcl
# Trunk cell moved onto a blocked phase
# ==============================================================================

# The clock pin phase check must pass on the tree stage's database and fail
# once a delay buffer of the tree sits at a blocked phase. The database comes
# in PHASES_DB.
read_db $::env(PHASES_DB)
source flow/common/slow_liberty.tcl
read_slow_liberty {}
set block [ord::get_db_block]
source flow/rules/clock_pin_phases.tcl

check_clock_pin_phases "as built"

# ------------------------------------------------------------------------------
# One delay buffer onto a blocked phase
# ------------------------------------------------------------------------------
set victim ""
dict for {name pins} [trunk_cells] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "sg13g2_buf_2" && "A" in $pins} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "clock_pin_phases_damage: no delay buffer on a trunk"
}
lassign [$victim getLocation] x y
set origin [[$block getDieArea] xMin]
for {set step 0} {$step < 4} {incr step} {
  set moved_x [expr {$x + $step * $phase_site}]
  if {[llength [blocked_pins $victim [dict get [trunk_cells] [$victim getName]] $moved_x [$victim getOrient]]]} {
    break
  }
}
$victim setPlacementStatus PLACED
$victim setLocation $moved_x $y
puts "moved [$victim getName] by $step sites"
if {![catch {check_clock_pin_phases damaged} message]} {
  error "clock_pin_phases_damage: the check passed a trunk cell at a blocked phase"
}
puts "caught: $message"
