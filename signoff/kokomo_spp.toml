# ============================================================================
# kokomo_spp.toml : sign-off configuration of Kokomo-SPP
# ============================================================================

include = "signoff/kokomo_spp.limits.toml"
design  = "design.json"

[files]
synth = "build/kokomo_spp/synth.v"
odb   = "build/kokomo_spp/final.odb"
gds   = "build/kokomo_spp/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/kokomo_spp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/kokomo_spp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Liberty from the PDK: the platform's copies give A_DOUT a max_capacitance
# of 6.4e-14 pF where the PDK's give 0.064 pF, and are otherwise the same.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after synthesis and are stitched into four chains at placement, so the netlist is compared with scan shift off"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch, open while its launching flop's clock is low, joins a chain where it passes from one clock domain to the other"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes  = ["func"]
reason = "the ring reset is asserted asynchronously and released through a two-flop reset synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2", "u_ring_reset_sync.stage2"]
modes  = ["func"]
reason = "each domain sees the other's synchronized reset through a reset synchronizer of its own, which clears its end of the handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.transfer_request", "u_regs.transfer_acknowledge"]
reason = "toggle request and acknowledge of the register transfer, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.transfer_blocks", "u_ring_node.transfer_scale"]
to     = ["u_regs.pending_blocks", "u_regs.pending_scale"]
reason = "the ring side holds BLOCKS and SCALE from the request toggle until the acknowledge returns, and the core captures them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.transfer_malformed"]
to     = ["u_ring_node.status_malformed"]
reason = "the core holds the malformed count from the acknowledge toggle until the next request, and the ring node captures it on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Written by 'make views' and copied by 'make views-install'
[[rebuilt]]
committed = "views/kokomo_spp.lef"
built     = "build/kokomo_spp/views/kokomo_spp.lef"

[[rebuilt]]
committed = "views/kokomo_spp_slow_1p08V_125C.lib"
built     = "build/kokomo_spp/views/kokomo_spp_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/kokomo_spp_fast_1p32V_m40C.lib"
built     = "build/kokomo_spp/views/kokomo_spp_fast_1p32V_m40C.lib"
