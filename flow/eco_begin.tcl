# ============================================================================
# eco_begin.tcl : opening of an eco stage on a routed database
# ============================================================================

# The calling stage sources config_route.tcl and names eco_name,
# eco_input_odb, eco_input_spef and eco_output_odb.
set_thread_count $thread_count

read_db $eco_input_odb

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# New and changed nets are estimated as in the earlier stages
source $platform_dir/setRC.tcl
foreach {corner scale} {slow 1.11 fast 0.89} {
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-3 * $scale}] -capacitance [expr {1.73072e-4 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance [expr {2.48603e-3 * $scale}] -capacitance [expr {1.44812e-4 * $scale}]
}

set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]

proc timing_summary {file} {
    set handle [open $file w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $handle [format "%-6s %-6s wns %9.3f ns   tns %10.3f ns" $corner $check $wns $tns]
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own (flow/extract.tcl), since it
# reorders the wire encodings that the detailed router reads later. Each
# corner reads it with sign-off's capacitance scale (flow/corner_spef.tcl).
source [file join $flow_dir corner_spef.tcl]
read_corner_spefs $eco_input_spef

timing_summary $report_dir/${eco_name}_timing_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_name}_electrical_before.rpt

# ----------------------------------------------------------------------------
# Snapshot before the edits
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_routing_layers -signal $routing_layers -clock $routing_layers
global_route -start_incremental
