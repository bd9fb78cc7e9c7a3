# ============================================================================
# config_route.tcl : settings of the routing and final stages
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_end_iter 64
set antenna_rounds  3
set route_args      [list -droute_end_iter $droute_end_iter -or_seed 1 -verbose 1]

# ----------------------------------------------------------------------------
# Extraction and stream-out
# ----------------------------------------------------------------------------

set rcx_rules       $platform_dir/IHP_rcx_patterns.rules
set stdcell_gds     $platform_dir/gds/sg13g2_stdcell.gds
