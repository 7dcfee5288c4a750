# ==============================================================================
# netlist_db.tcl
# Synthesised top netlist linked into a database
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set part_views   $::env(PART_VIEWS)
set ring_sram    RM_IHPSG13_1P_512x16_c2_bm_bist

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$ring_sram.lef
read_lef $part_views/acq_part.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${ring_sram}_slow_1p08V_125C.lib
read_liberty $part_views/acq_part_slow.lib

read_verilog $::env(NETLIST)
link_design acq_top
write_db $::env(NETLIST_DB)
