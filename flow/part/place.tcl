# ==============================================================================
# place.tcl
# Global placement, scan stitching, repair and legalisation
# ==============================================================================

source flow/part/load.tcl
read_stage $build/2_pdn.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
set density 0.60
source flow/rules/padding.tcl

# Spare groups go in first and are fixed, so that the logic places round them
set db [ord::get_db]
source flow/common/spares.tcl
insert_spares 140.0 140.0 100.0 clk $build/spares_fixed.tsv

global_placement -skip_io -density $density

# Every pin keeps its release 1.2 place, so the partition's abstract and the
# top's stage blocks stay as they were. Left to the pin placer, the pins
# moved when the spare groups came in, and the clock's landed on a reserved
# column, where its trunk could not climb to Metal4 (run R26).
source flow/part/pins.tcl
global_placement -timing_driven -density $density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source flow/part/scan_chains.tcl

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------
source flow/rules/padding.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Every endpoint constrained and every SRAM legal: inside the core, on the
# manufacturing grid and clear of the others
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
  error "place: check_setup reports\n$messages"
}
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]
      || $x1 % $grid || $y1 % $grid} {
    error "place: macro [$inst getName] lies off the core or off the grid"
  }
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      error "place: macro [$inst getName] overlaps another"
    }
  }
  lappend boxes [list $x1 $y1 $x2 $y2]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set stage 3_place
source flow/part/report_timing.tcl

write_db $build/3_place.odb
save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/3_place.png
