# ==============================================================================
# clock_pin_phases.tcl
# Trunk pins' access phases against routing misses
# ==============================================================================

# Reads a database after the trunks' own routing pass (PHASES_DB), that
# pass's violation report (PHASES_DRC), and the trunk segments below Metal4
# of the routed database as trunk_detours.tcl writes them (PHASES_DETOURS),
# since the rules report lists only the first 20. Writes to PHASES_OUT a line
# for each clock pin on a trunk net, a table by master, orientation, pin and
# phase, and the clean phases by master. Extra Liberty comes in
# PHASES_LIBERTY.
foreach name {PHASES_DB PHASES_DRC PHASES_DETOURS PHASES_OUT} {
  if {![info exists ::env($name)]} {
    error "clock_pin_phases: $name is not set"
  }
}
read_db $::env(PHASES_DB)
set block [ord::get_db_block]
source flow/common/slow_liberty.tcl
read_slow_liberty [expr {[info exists ::env(PHASES_LIBERTY)] ? $::env(PHASES_LIBERTY) : ""}]
source flow/rules/clock_pin_phases.tcl
set origin [[$block getDieArea] xMin]

# ------------------------------------------------------------------------------
# Violations of the trunks' pass and trunks below Metal4 after the route
# ------------------------------------------------------------------------------
set file [open $::env(PHASES_DRC)]
set text [read $file]
close $file
set violations [dict create]
foreach {match net x1 y1 x2 y2} [regexp -all -inline \
    {net:(\S+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  dict lappend violations $net [list [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]] \
    [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]]
}
set file [open $::env(PHASES_DETOURS)]
set below [dict create]
foreach line [lrange [split [read $file] \n] 1 end] {
  if {$line ne ""} {
    dict set below [lindex [split $line ,] 0] 1
  }
}
close $file

# ------------------------------------------------------------------------------
# Each pin
# ------------------------------------------------------------------------------
set output [open $::env(PHASES_OUT) w]
puts $output "Written by scripts/diagnostics/clock_pin_phases.tcl from\
  build/[file join {*}[lrange [file split $::env(PHASES_DB)] end-1 end]]"
puts $output ""
puts $output "phase: the cell origin's site index modulo 4; columns: the phases of the pin's"
puts $output "access columns; access x: the router's preferred access point, x modulo 1.92 um;"
puts $output "on track: its via stack stands on a reserved track; blocked: every column is"
puts $output "reserved; pass: the trunks' pass left a violation there; route: the net has wire"
puts $output "below Metal4 after the full route"
puts $output ""
puts $output [format "%-44s %-40s %-16s %-5s %-4s %5s %8s %8s %8s %7s %4s %5s" \
  net cell master pin orient phase columns "access x" "on track" blocked pass route]
set table [dict create]
dict for {name pins} [trunk_cells] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set phase [expr {(($x - $origin) / $phase_site) % 4}]
  foreach pin $pins {
    set iterm   [$inst findITerm $pin]
    set net     [[$iterm getNet] getName]
    set columns [lmap column [access_columns [$inst getMaster] $pin [flipped_orient [$inst getOrient]]] {
      expr {($x + $column - $origin) % $phase_period / $phase_site}
    }]
    set blocked [expr {[llength [blocked_pins $inst [list $pin] $x [$inst getOrient]]] > 0}]
    set router   -
    set on_track -
    set access   [$iterm getPrefAccessPoints]
    if {[llength $access]} {
      lassign [[lindex $access 0] getPoint] access_x access_y
      set offset   [expr {($x + $access_x - $origin) % $phase_period}]
      set router   [format %.2f [expr {$offset / 1000.0}]]
      set on_track [expr {$offset == 0 ? "yes" : "no"}]
      set failed 0
      if {[dict exists $violations $net]} {
        foreach point [dict get $violations $net] {
          lassign $point violation_x violation_y
          if {abs($violation_x - $x - $access_x) < 1000 && abs($violation_y - $y - $access_y) < 1000} {
            set failed 1
          }
        }
      }
    } else {
      set failed 0
    }
    set routed [expr {[dict exists $below $net] ? 1 : 0}]
    puts $output [format "%-44s %-40s %-16s %-5s %-4s %5d %8s %8s %8s %7s %4d %5d" $net $name \
      [[$inst getMaster] getName] $pin [$inst getOrient] $phase [join $columns ,] $router $on_track \
      [expr {$blocked ? "yes" : "no"}] $failed $routed]
    set key [list [[$inst getMaster] getName] $pin [$inst getOrient] $phase]
    if {![dict exists $table $key]} {
      dict set table $key [list 0 $blocked 0 0]
    }
    lassign [dict get $table $key] count rule pass route
    dict set table $key [list [incr count] $rule [expr {$pass + $failed}] [expr {$route + $routed}]]
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
puts $output ""
puts $output [format "%-16s %-5s %-4s %5s %6s %8s %11s %11s" master pin orient phase pins blocked \
  "pass fails" "net below"]
foreach key [lsort [dict keys $table]] {
  lassign $key master pin orient phase
  lassign [dict get $table $key] count rule pass route
  puts $output [format "%-16s %-5s %-4s %5d %6d %8s %11d %11d" $master $pin $orient $phase $count \
    [expr {$rule ? "yes" : "no"}] $pass $route]
}
close $output

# ------------------------------------------------------------------------------
# Clean phases by master and orientation
# ------------------------------------------------------------------------------
# For the masters of the trunk cells and the clock gate's and buffers' usual
# pins, the origin phases at which no trunk pin is blocked
set output [open $::env(PHASES_OUT) a]
puts $output ""
puts $output [format "%-16s %-10s %-10s %-8s %-8s" master pins columns "R0, MX" "MY, R180"]
set db [ord::get_db]
foreach {master pins} {sg13g2_buf_2 {A X} sg13g2_buf_4 {A X} sg13g2_buf_8 {A X} sg13g2_buf_16 {A X}
                       sg13g2_slgcp_1 {CLK GCLK}} {
  set cell [$db findMaster $master]
  set columns [join [lmap pin $pins {
    join [lmap column [access_columns $cell $pin 0] {format %.2f [expr {$column / 1000.0}]}] /
  }] " "]
  puts $output [format "%-16s %-10s %-10s %-8s %-8s" $master [join $pins /] $columns \
    [join [clean_phases $cell $pins R0] ,] [join [clean_phases $cell $pins MY] ,]]
}
close $output
