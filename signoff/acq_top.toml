# ==============================================================================
# acq_top.toml
# Sign-off configuration of the top level
# ==============================================================================

include = "signoff/acq_top.limits.toml"
design  = "design.json"

# The kit's latch-up deck runs flat on one thread. It took about 230 minutes
# at the top in R28, where two runs at the default time-out of 180 minutes
# stopped in it, so every time-out is five times the tool's default.
patience = 5

[files]
synth = "build/top/synth.v"
odb   = "build/top/6_final.odb"
gds   = "build/top/6_final.gds"

# ------------------------------------------------------------------------------
# Metal-only change on release 1.3
# ------------------------------------------------------------------------------
# Release 1.4 rewires spare cells of release 1.3's routed top, which its own
# commit rebuilds under build/base. Every cell, fill included, stays where it
# was, and the held layers keep every shape.
[frozen]
start  = "build/base/build/top/6_final.odb"
keep   = ["base_layers", "pins", "outline", "ports"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is a metal-only change of release 1.3 on Metal1 to Metal3"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "acq_part"
lef  = "views/acq_part/acq_part.lef"
gds  = "build/part/6_final.gds"
lib  = { slow = "views/acq_part/acq_part_slow.lib", typical = "views/acq_part/acq_part_typ.lib", fast = "views/acq_part/acq_part_fast.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/acq_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["det_data[0]", "det_data[1]"]
reason = "the record's window start is a multiple of 4, since the origin, LOOKBACK and SWEEP_STRIDE are (plan section 4.2)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot"]
reason = "word-aligned registers; the slave starts an access in the setup phase and ignores protection (interface section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field reaches bits 31 and 30 (interface section 3)"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_bridge_apb.request", "u_register_bridge_core.acknowledge", "u_registers.irq_level",
          "u_sample_bridge.acknowledge", "u_sample_capture.request"]
reason = "the request and acknowledge levels of the register and sample handshakes and the interrupt level, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge_apb.held_address", "u_register_bridge_apb.held_write",
          "u_register_bridge_apb.held_write_data", "u_register_bridge_apb.held_write_strobe"]
reason = "held APB access, taken into the core half once the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge_core.read_data"]
reason = "held read data, taken into PRDATA once the synchronised acknowledge arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_capture.held_sample"]
reason = "held sample, written into the ring once the synchronised sample request arrives"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_part*.rst_n"]
modes  = ["func"]
reason = "a partition's rst_n reaches only the partition's own reset synchroniser, which the partition's crossings check holds"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn", "fe_rst_n"]
modes  = ["func"]
reason = "each raw reset reaches only reset synchronisers, in its own domain and in each domain whose handshake half it clears"
