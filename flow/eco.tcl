# ============================================================================
# eco.tcl : timing and electrical repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] config_route.tcl]
set_thread_count $thread_count

read_db $build_dir/9_route.odb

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
# Extraction
# ----------------------------------------------------------------------------

# The extraction runs in a session of its own (flow/extract.tcl), since it
# reorders the wire encodings that the detailed router reads below.
read_spef -corner slow $build_dir/9_route.spef
read_spef -corner fast $build_dir/9_route.spef

timing_summary $report_dir/eco_timing_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_routing_layers -signal $routing_layers -clock $routing_layers
global_route -start_incremental

set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# scan_en switches between shift and capture, so its buffer tree is
# repaired with the port free: held at 0, its nets were left at up to
# 1.35 ns of slew at global route (R2), against 0.8 ns.
set_max_transition $max_slew [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin

# Hold with scan_en free, as in the earlier stages
unset_case_analysis [get_ports scan_en]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations

# repair_timing -hold leaves some endpoints (RSZ-0064): at global route of
# R2, a scan path into u_cross_spectral.cs_ci[9]/SCD at -0.130 ns, fast,
# where the driving flop's Q also feeds a long functional net. Each such
# data pin gets a delay cell of its own, when its setup slack allows it.
proc hold_endpoints {margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set pin [[$path_end vertex] pin]
        # Data pins of cells only: no output port, no asynchronous pin
        if {[$path_end is_output_delay] || ![$path_end is_check]} continue
        if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} continue
        lappend found [list $pin [sta::time_sta_ui [$path_end slack]]]
    }
    return $found
}

set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
    set inserted 0
    foreach entry [hold_endpoints $eco_hold_margin] {
        lassign $entry pin slack
        set need [expr {$eco_hold_margin - $slack}]
        set cell [expr {$need <= 0.10 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
        set setup [lindex [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1] 0]
        if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < 4 * $need + 0.2} {
            puts [format "hold %-50s %7.3f ns: setup slack too small for a delay cell" [get_full_name $pin] $slack]
            continue
        }
        set name "eco_hold_${round}_$inserted"
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
        puts [format "hold %-50s %7.3f ns: %s" [get_full_name $pin] $slack $cell]
        incr inserted
    }
    incr hold_cells $inserted
    if {$inserted == 0} break
}
puts "hold delay cells inserted by pin: $hold_cells"
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

# The router keeps existing wires, so every net of a new, resized or moved
# cell loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted: [dict size $changed]"

global_route -end_incremental
lappend route_args -output_drc $report_dir/eco_drc.rpt
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Fill and antennas
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $report_dir/eco_antennas_$round.rpt] == 0} break
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "antenna violations after the repair: $antenna_nets nets"

tee -file $report_dir/eco_utilization.rpt -quiet {report_design_area}
write_db $build_dir/9_eco.odb
