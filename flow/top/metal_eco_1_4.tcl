# ==============================================================================
# metal_eco_1_4.tcl
# Release 1.4 patch: overrun interrupt, ID, antenna diode
# ==============================================================================

# Sourced by flow/top/metal_eco.tcl on release 1.3's routed top. Each block
# is one edit: the function, the spares it takes and the nets it rewires.
# Net names are those of release 1.3's database. Each existing net is first
# checked against its driver there.
#
# The new logic follows the changed registers' cones as
# scripts/eco/compare_netlists.py lists them between release 1.3's and this
# release's synthesised netlists: IRQ_ENABLE[2] is new, and the next states
# of irq_level and of the register bridge's read_data[0], [1] and [2] change.
# Nothing of release 1.3's logic becomes dead.

# ------------------------------------------------------------------------------
# Existing nets, by their drivers in release 1.3
# ------------------------------------------------------------------------------
# Address decodes of the register file
eco_expect_driver _01654_ _15633_ Y                          ;# address != ID (0x000)
eco_expect_driver _01612_ _15586_ Y                          ;# address[9:4] != 0
eco_expect_driver _01597_ _15571_ Y                          ;# address[3:0] == 3
eco_expect_driver _02835_ _16978_ Y                          ;# not (write to IRQ_ENABLE)
eco_expect_driver _02818_ _16951_ Y                          ;# not (merged write data bit 2)

# Scan enable and core reset branches
eco_expect_driver net3015 fanout3015 X                       ;# core_rst_sync_n branch, 4 loads
eco_expect_driver net3711 fanout3711 X                       ;# scan_en branch, 4 loads

# Interrupt and read data
eco_expect_driver u_registers.status_overrun {u_registers.status_overrun$_DFFE_PN0P_} Q
eco_expect_driver _00064_ _11142_ Y                          ;# irq_level next state, release 1.3
eco_expect_driver _02249_ _16252_ Y                          ;# register read data bit 0
eco_expect_driver _02221_ _16223_ Y                          ;# register read data bit 1
eco_expect_driver _02184_ _16185_ Y                          ;# register read data bit 2, input B

# Scan chain link that the new register joins
eco_expect_driver {u_registers.irq_enable\[1\]} {u_registers.irq_enable\[1\]$_DFFE_PN0P_} Q

# ------------------------------------------------------------------------------
# 1. IRQ_ENABLE[2] register: spare flop of group 027
# ------------------------------------------------------------------------------
# Clocked by its own leaf, clknet_leaf_220_core_clk_ungated, as placed.
# Reset by a core reset branch beside it.
eco_new_net irq_enable_2
eco_new_net irq_enable_2_next
eco_use     spare_027_flop "IRQ_ENABLE[2] register"
eco_connect spare_027_flop Q       irq_enable_2
eco_connect spare_027_flop D       irq_enable_2_next
eco_connect spare_027_flop RESET_B net3015

# ------------------------------------------------------------------------------
# 2. IRQ_ENABLE[2] write, byte lane 0: spares of group 027
# ------------------------------------------------------------------------------
# As release 1.3 builds IRQ_ENABLE[0] and [1]: irq_enable_2_next =
# not (write to IRQ_ENABLE) ? irq_enable_2 : merged write data bit 2. The
# register file's merged bit 2 (strobe[0] ? write_data[2] : read data bit 2)
# is taken inverted from _02818_, whose cone reads read data bit 2 after
# edit 6, so at IRQ_ENABLE it holds IRQ_ENABLE[2] where byte 0 is not written.
eco_new_net irq_enable_2_hold_low
eco_use     spare_027_nand "IRQ_ENABLE[2] next state: hold term"
eco_connect spare_027_nand A       _02835_
eco_connect spare_027_nand B       irq_enable_2
eco_connect spare_027_nand Y       irq_enable_2_hold_low
eco_use     spare_027_oai "IRQ_ENABLE[2] next state"
eco_connect spare_027_oai A1       _02835_
eco_connect spare_027_oai A2       _02818_
eco_connect spare_027_oai B1       irq_enable_2_hold_low
eco_connect spare_027_oai Y        irq_enable_2_next

# ------------------------------------------------------------------------------
# 3. Interrupt level: spares of groups 027 and 026
# ------------------------------------------------------------------------------
# irq_level next = release 1.3's next | (STATUS.SAMPLE_OVERRUN & IRQ_ENABLE[2]),
# inserted between _11142_ and the repeater wire4431 towards the register
eco_new_net irq_level_next_low
eco_new_net irq_level_next
eco_use     spare_027_aoi "interrupt level: overrun term, inverted"
eco_connect spare_027_aoi A1       u_registers.status_overrun
eco_connect spare_027_aoi A2       irq_enable_2
eco_connect spare_027_aoi B1       _00064_
eco_connect spare_027_aoi Y        irq_level_next_low
eco_use     spare_026_inverter "interrupt level: next state"
eco_connect spare_026_inverter A   irq_level_next_low
eco_connect spare_026_inverter Y   irq_level_next
eco_connect wire4431 A             irq_level_next

# ------------------------------------------------------------------------------
# 4. ID bit 0 reads 0: spare of group 029
# ------------------------------------------------------------------------------
# read data[0] = address != ID ? release 1.3's bit : 0, before the repeaters
# towards the register bridge. Group 029 lies beside the bit's last gate
# _16252_: with group 028, 220 um away, the detour read -0.522 ns (run R31).
# The select is the inverted decode _01654_, since the decode itself
# (_01613_) lies on the write path that limits setup (a first trial that
# loaded it read -0.030 ns). A0 keeps its tie low.
eco_new_net read_data_0
eco_use     spare_029_mux "ID bit 0: read data bit 0"
eco_connect spare_029_mux S        _01654_
eco_connect spare_029_mux A1       _02249_
eco_connect spare_029_mux X        read_data_0
eco_connect wire2358 A             read_data_0

# ------------------------------------------------------------------------------
# 5. ID bit 1 reads 1: spares of groups 028 and 026
# ------------------------------------------------------------------------------
# read data[1] = address == ID ? 1 : release 1.3's bit, on the branch to the
# register bridge only. The select is formed beside _01654_'s driver by
# group 028's XOR, whose input B stays on the group's tie high, so that it
# inverts: 380 um more wire on _01654_, which bit 0's read path also takes,
# slowed its inverter to 1.07 ns and left that path 0.161 ns, and group
# 027's buffer has its output under a held net's Metal2 (run R31). The mux's
# A1 moves to the group's tie high. That tie already drives the Liberty
# fanout limit of eight, so the free nand's input B moves to the tie low
# that the mux's A1 leaves.
eco_new_net id_select
eco_new_net read_data_1
eco_use     spare_028_xor "ID bit 1: select, address == ID"
eco_connect spare_028_xor A        _01654_
eco_connect spare_028_xor X        id_select
eco_use     spare_026_mux "ID bit 1: read data bit 1"
eco_connect spare_026_mux S        id_select
eco_connect spare_026_nand B       spare_026_low_b
eco_connect spare_026_mux A1       spare_026_high
eco_connect spare_026_mux A0       _02221_
eco_connect spare_026_mux X        read_data_1
eco_connect rebuffer4055 A         read_data_1

# ------------------------------------------------------------------------------
# 6. IRQ_ENABLE[2] read back: spares of groups 028, 027 and 034
# ------------------------------------------------------------------------------
# Release 1.3's bit 2 reads 0 at IRQ_ENABLE, so every input of its last gate
# _16193_ (a NAND4) is 1 there. Input B, which has 0.8 ns of slack, is taken
# through a mux that gives not IRQ_ENABLE[2] at IRQ_ENABLE and B elsewhere,
# so the NAND4 gives IRQ_ENABLE[2] there. A mux on the NAND4's output, the
# path that limits setup, read -0.179 ns (run R31). The high address bits'
# decode is taken inverted from _01612_, since its plain nets carry eight
# loads or Metal5 wire. The decode is formed beside its inputs in group 028
# and buffered there for the 510 um to group 034: the NAND2 alone took
# 1.48 ns over that wire (run R31).
eco_new_net address_high_zero
eco_new_net irq_enable_read_low_near
eco_new_net irq_enable_read_low
eco_new_net irq_enable_2_low
eco_new_net read_data_2_term
eco_use     spare_028_inverter "IRQ_ENABLE read: address[9:4] == 0"
eco_connect spare_028_inverter A   _01612_
eco_connect spare_028_inverter Y   address_high_zero
eco_use     spare_028_nand "IRQ_ENABLE read: address decode, inverted"
eco_connect spare_028_nand A       _01597_
eco_connect spare_028_nand B       address_high_zero
eco_connect spare_028_nand Y       irq_enable_read_low_near
eco_use     spare_028_buffer "IRQ_ENABLE read: address decode towards group 034"
eco_connect spare_028_buffer A     irq_enable_read_low_near
eco_connect spare_028_buffer X     irq_enable_read_low
eco_use     spare_027_inverter "IRQ_ENABLE read: IRQ_ENABLE[2] inverted"
eco_connect spare_027_inverter A   irq_enable_2
eco_connect spare_027_inverter Y   irq_enable_2_low
eco_use     spare_034_mux "IRQ_ENABLE[2] read: read data bit 2, input B"
eco_connect spare_034_mux S        irq_enable_read_low
eco_connect spare_034_mux A1       _02184_
eco_connect spare_034_mux A0       irq_enable_2_low
eco_connect spare_034_mux X        read_data_2_term
eco_connect _16193_ B              read_data_2_term

# ------------------------------------------------------------------------------
# 7. Scan: IRQ_ENABLE[2] joins the chain after IRQ_ENABLE[1]
# ------------------------------------------------------------------------------
# IRQ_ENABLE[1] shifted into g_stage[0]'s ld_address[3]. The new register
# now sits between them, so that chain grows by one flop.
eco_connect spare_027_flop SCE     net3711
eco_connect spare_027_flop SCD     {u_registers.irq_enable\[1\]}
eco_connect {g_stage\[0\].u_part_stage/ld_address\[3\]$_DFF_P_} SCD irq_enable_2

# ------------------------------------------------------------------------------
# 8. Antenna: wire4507's input on u_part2's scan_out[0]
# ------------------------------------------------------------------------------
# The second repair round of release 1.3 put the repeater wire4507 on
# u_part2's scan_out[0] net between the partition pin and the diode that the
# global-route stage had set beside the pin's first gate, so the diode now
# sits on the repeater's output net, which the repeater's own diffusion
# already protects. The diode moves back to the pin's net.
eco_expect_driver net1918 u_part2 {scan_out[0]}
eco_expect_driver net4507 wire4507 X
eco_connect antenna_partition_394 A net1918
