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

[frozen]
start  = "build/kokomo_spp/final.odb"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps the transistor masks, so every cell stays where the release placed it; only wires and vias may change"
