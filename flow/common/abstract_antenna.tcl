# ==============================================================================
# abstract_antenna.tcl
# Antenna areas of an abstract's signal pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Masters' antenna data
# ------------------------------------------------------------------------------
# Read from the LEF views that the level was built with (antenna_views)
# Gate area is taken from the OXIDE1 model alone, the only one the kit uses.
# Every terminal counts with what its view declares, whatever its direction:
# in the kit only outputs and the antenna diode declare diffusion, and only
# inputs declare gate area, while a partition's output may declare both.
set terminal_gate [dict create]
set terminal_diff [dict create]
set view_masters  {}
foreach view $antenna_views {
  set file [open $view]
  set master {}
  set pin    {}
  set model  OXIDE1
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set master [lindex $words 1]
        lappend view_masters $master
      }
      PIN {
        set pin   [lindex $words 1]
        set model OXIDE1
      }
      ANTENNAMODEL {
        set model [lindex $words 1]
      }
      ANTENNAGATEAREA {
        if {$model eq "OXIDE1"} {
          dict set terminal_gate $master/$pin [expr {[lindex $words 1] +
            ([dict exists $terminal_gate $master/$pin] ? [dict get $terminal_gate $master/$pin] : 0)}]
        }
      }
      ANTENNADIFFAREA {
        dict set terminal_diff $master/$pin [expr {[lindex $words 1] +
          ([dict exists $terminal_diff $master/$pin] ? [dict get $terminal_diff $master/$pin] : 0)}]
      }
    }
  }
  close $file
}

# A block's view without any antenna area, such as a partition abstract
# from before antenna data, would hide its gates
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set name [$master getName]
  if {$name ni $view_masters} {
    error "abstract_antenna: master $name is in none of $antenna_views"
  }
  set declared [concat [dict keys [dict filter $terminal_gate key $name/*]] \
                       [dict keys [dict filter $terminal_diff key $name/*]]]
  if {[$master isBlock] && ![llength $declared]} {
    error "abstract_antenna: the view of $name declares no antenna areas"
  }
}

# ------------------------------------------------------------------------------
# Area of a union of rectangles
# ------------------------------------------------------------------------------
# Overlapping wire rectangles are merged: a segment's end extension, the
# next segment and the via pads on its layer are one piece of metal, and
# are counted once. The check must use the same definition.
proc union_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects [lsort -integer -index 0 $rects]
  set area 0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left  [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 > $left} break
      if {$x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set length 0
    set top    {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$top eq "" || $y1 > $top} {
        incr length [expr {$y2 - $y1}]
        set top $y2
      } elseif {$y2 > $top} {
        incr length [expr {$y2 - $top}]
        set top $y2
      }
    }
    incr area [expr {$length * ($right - $left)}]
  }
  return $area
}

# ------------------------------------------------------------------------------
# Areas of each signal pin's net
# ------------------------------------------------------------------------------
source flow/rules/trunk_wire.tcl
set pin_areas [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net  [$bterm getNet]
  set gate 0.0
  set diff 0.0
  set layer_rects [dict create]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set terminal [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $terminal_gate $terminal]} {
        set gate [expr {$gate + [dict get $terminal_gate $terminal]}]
      }
      if {[dict exists $terminal_diff $terminal]} {
        set diff [expr {$diff + [dict get $terminal_diff $terminal]}]
      }
    }
    if {[llength [$net getSWires]]} {
      error "abstract_antenna: signal net [$net getName] has special wiring"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire {ROUTING CUT}] {
        lassign $shape layer x1 y1 x2 y2
        dict lappend layer_rects [$layer getName] [list $x1 $y1 $x2 $y2]
      }
    }
  }

  set metal {}
  set cut   {}
  foreach layer [lsort -command {apply {{a b} {
    expr {[[$::tech findLayer $a] getNumber] - [[$::tech findLayer $b] getNumber]}
  }}} [dict keys $layer_rects]] {
    set area [expr {double([union_area [dict get $layer_rects $layer]]) / ($dbu * $dbu)}]
    switch -- [[$tech findLayer $layer] getType] {
      ROUTING { lappend metal $layer $area }
      CUT     { lappend cut $layer $area }
      default { error "abstract_antenna: wire of [$net getName] on layer $layer" }
    }
  }
  dict set pin_areas [$bterm getName] [list $gate $diff $metal $cut]
}

# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------
# Gate and diffusion area are declared on every signal pin, 0 where the net
# has none. A layer's partial area is declared where the net has wire on it.
set file [open $antenna_abstract]
set lines [split [read $file] \n]
close $file

set generator [info script]
set output    {}
set pin       {}
set written   {}
foreach line $lines {
  if {[regexp {^\s*ANTENNA} $line]} {
    error "abstract_antenna: $antenna_abstract already holds antenna data"
  }
  if {[regexp {^MACRO\s} $line]} {
    lappend output "# The signal pins' ANTENNAPARTIALMETALAREA, ANTENNAPARTIALCUTAREA, ANTENNADIFFAREA," \
                   "# ANTENNAMODEL and ANTENNAGATEAREA statements are generated by $generator" ""
  }
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set pin [expr {[dict exists $pin_areas $name] ? $name : ""}]
  }
  if {$pin ne "" && $pin ni $written && [regexp {^\s*PORT\s*$} $line]} {
    lassign [dict get $pin_areas $pin] gate diff metal cut
    foreach {layer area} $metal {
      lappend output [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
    }
    foreach {layer area} $cut {
      lappend output [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $area $layer]
    }
    lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
    lappend output "    ANTENNAMODEL OXIDE1 ;"
    lappend output [format "      ANTENNAGATEAREA %.4f ;" $gate]
    lappend written $pin
  }
  lappend output $line
}
if {[llength $written] != [dict size $pin_areas]} {
  error "abstract_antenna: [llength $written] of [dict size $pin_areas] signal pins found in $antenna_abstract"
}

set file [open $antenna_abstract w]
puts -nonewline $file [join $output \n]
close $file

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
set no_gate    0
set no_diff    0
set most_gate  {0 -}
set most_diff  {0 -}
set most_metal {0 -}
dict for {name areas} $pin_areas {
  lassign $areas gate diff metal
  set total [tcl::mathop::+ 0 {*}[dict values $metal]]
  incr no_gate [expr {$gate == 0}]
  incr no_diff [expr {$diff == 0}]
  if {$gate > [lindex $most_gate 0]} {
    set most_gate [list $gate $name]
  }
  if {$diff > [lindex $most_diff 0]} {
    set most_diff [list $diff $name]
  }
  if {$total > [lindex $most_metal 0]} {
    set most_metal [list $total $name]
  }
}
puts "abstract_antenna: [dict size $pin_areas] signal pins, $no_gate with no gate area,\
      $no_diff with no diffusion area"
puts [format "abstract_antenna: largest gate area %.4f um2 (%s), diffusion %.4f um2 (%s),\
              metal over all layers %.4f um2 (%s)" \
  [lindex $most_gate 0] [lindex $most_gate 1] [lindex $most_diff 0] [lindex $most_diff 1] \
  [lindex $most_metal 0] [lindex $most_metal 1]]
