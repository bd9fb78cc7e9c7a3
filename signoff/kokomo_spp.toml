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
what   = "unread_input"
names  = ["scan_in"]
reason = "the scan inputs reach the chains only once they are stitched at placement"

[[allow]]
what   = "constant_output"
names  = ["scan_out"]
reason = "the RTL ties the scan outputs low until the chains are stitched"
