# ==============================================================================
# abstract.tcl
# Abstract LEF of the partition for the top
# ==============================================================================

source flow/part/load.tcl
set source $::env(PART_VIEW_SOURCE)
read_db $build/$source.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The tool's abstract merges each layer's shapes into obstructions, supply
# pins on the TopMetal1 straps. Its Metal4 obstruction is replaced below.
set raw $build/acq_part.raw.lef
write_abstract_lef $raw

# ------------------------------------------------------------------------------
# Metal4 obstruction
# ------------------------------------------------------------------------------
# The merged Metal4 shapes cover the reserved tracks, which the partition
# leaves clear outside its SRAMs (the rules report on the same database shows
# no metal of its own within a wire and a spacing of their centres). So the
# Metal4 obstruction is written as the SRAM outlines, which obstruct Metal4
# whole, and strips between the clearance bands of the reserved tracks. The
# strips stop short of the partition's Metal4 pins.
set metal4    [$tech findLayer Metal4]
set step      [expr {round(1.92 * $dbu)}]
set clearance [expr {[$metal4 getWidth] / 2 + [$metal4 getSpacing]}]

set rects {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $metal4} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
  set x1 [expr {$x + $clearance}]
  set x2 [expr {min($x + $step - $clearance, [$die xMax])}]
  set y2 [$die yMax]
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    if {$px1 < $x2 && $px2 > $x1} {
      set y2 [expr {min($y2, $py1 - [$metal4 getSpacing])}]
    }
  }
  lappend rects [list $x1 [$die yMin] $x2 $y2]
}

# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------
# The raw abstract's obstruction section holds one LAYER group a layer
set file [open $raw]
set lines [split [read $file] \n]
close $file

set output {}
set in_obs   0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend output $line
    lappend output "    LAYER Metal4 ;"
    foreach rect $rects {
      lappend output [format "      RECT %.3f %.3f %.3f %.3f ;" \
        {*}[lmap value $rect {expr {double($value) / $dbu}}]]
    }
    continue
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skipping [expr {$layer eq "Metal4"}]
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs   0
    set skipping 0
  }
  if {!$skipping} {
    lappend output $line
  }
}
if {[lsearch -regexp $output {^\s*OBS\s*$}] < 0} {
  error "abstract: $raw has no obstruction section"
}

set file [open $build/acq_part.lef w]
puts -nonewline $file [join $output \n]
close $file
file delete $raw
puts "abstract: [llength $rects] Metal4 obstruction rectangles, [llength $pins] Metal4 pins"

# ------------------------------------------------------------------------------
# Antenna data
# ------------------------------------------------------------------------------
set antenna_abstract $build/acq_part.lef
set antenna_views    [list $platform/lef/sg13g2_stdcell.lef \
                           $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
                           $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
source flow/common/abstract_antenna.tcl
