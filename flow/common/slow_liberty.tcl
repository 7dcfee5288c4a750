# ==============================================================================
# slow_liberty.tcl
# Slow-corner Liberty for checks and diagnostics
# ==============================================================================

# The standard cells, every SRAM of the kit, and the given extra views, such
# as a hardened partition's
proc read_slow_liberty {extra_views} {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach view [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
    read_liberty $view
  }
  foreach view $extra_views {
    read_liberty $view
  }
}
