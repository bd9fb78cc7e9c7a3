# ============================================================================
# kokomo_spp_metal.toml : sign-off of a metal-only change on the release
# ============================================================================

# A metal-only change connects spare cells of the release's base layers
# (specification, section 13.1). This configuration compares the changed
# database with the release's final database: the cells, their places and
# the fill (base layers), the pins and the outline must be kept. The
# change's own sign-off adds its RTL, its resynthesized netlist for equiv
# and the whole run of signoff/kokomo_spp.toml on the changed database.
include = "signoff/kokomo_spp.limits.toml"
design  = "design.json"
name    = "kokomo_spp-metal"

[vars]
change = "spare_rehearsal"

[files]
synth = "build/kokomo_spp/synth.v"
odb   = "build/kokomo_spp/$change/final.odb"

# The macros, as in signoff/kokomo_spp.toml, since a change reads the same
# layout.
# Liberty from the PDK: the platform's copies give A_DOUT a max_capacitance
# of 6.4e-14 pF where the PDK's give 0.064 pF, and are otherwise the same.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[frozen]
start  = "build/kokomo_spp/final.odb"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps the transistor masks, so every cell stays where the release placed it; only wires and vias may change"
