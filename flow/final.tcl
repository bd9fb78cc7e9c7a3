# ============================================================================
# final.tcl : final database, netlist, extraction and timing
# ============================================================================

source [file join [file dirname [info script]] config_route.tcl]
set_thread_count $thread_count

# FINAL_INPUT_ODB: the last eco stage's database (flow/route.mk)
read_db $::env(FINAL_INPUT_ODB)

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

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

global_connect
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's rules hold one nominal model; each corner reads it with
# sign-off's capacitance scale (flow/corner_spef.tcl).
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
file delete $top.totCap
source [file join $flow_dir corner_spef.tcl]
read_corner_spefs $build_dir/final.spef

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------

set handle [open $report_dir/final_timing.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts $handle [format "%-6s %-6s wns %9.3f ns   tns %10.3f ns" $corner $check $wns $tns]
    }
}
close $handle

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_clock_skew -digits 3 > $report_dir/final_skew.rpt
tee -file $report_dir/final_utilization.rpt -quiet {report_design_area}
