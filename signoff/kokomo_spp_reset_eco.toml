# ============================================================================
# kokomo_spp_reset_eco.toml : sign-off of the reset mend, an ECO on release 1.2
# ============================================================================

# The layout of record is release 1.2's routed database with the reset mend
# made on it by flow/reset_eco.tcl (make reset-eco). This configuration is
# signoff/kokomo_spp.toml, included whole (the same limits, modes, macros,
# scan, crossings and views), with the comparison of the final database
# against release 1.2's final database as make base rebuilds it, and the
# ECO's own targets. make signoff runs it when LAYOUT is release_eco.
include = ["signoff/kokomo_spp.toml"]

[frozen]
start  = "build/base/build/kokomo_spp/final.odb"
keep   = ["placement", "clock_tree", "pins", "outline"]
reason = "the reset mend adds one OR gate to each reset synchronizer's reset input and reroutes the nets it cuts; every cell of release 1.2, its clock tree, its pins and its outline stay as they are"

# ----------------------------------------------------------------------------
# Targets of the ECO: what it may change in release 1.2's database
# ----------------------------------------------------------------------------

# One sg13g2_or2_1 for each of the two reset synchronizers
[[goal]]
figure = "cells_added"
min    = 2
max    = 2

# Nothing of release 1.2 is taken out, resized or moved
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
