# ============================================================================
# groute.tcl : global route of the clocked design
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_db $build_dir/7_cts.odb

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# read_sdc crashes OpenROAD once the timing graph exists, so it comes first
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum RC, about 11% either side of the platform's nominal wire values.
source $platform_dir/setRC.tcl
foreach {corner scale} {slow 1.11 fast 0.89} {
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-3 * $scale}] -capacitance [expr {1.73072e-4 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance [expr {2.48603e-3 * $scale}] -capacitance [expr {1.44812e-4 * $scale}]
}

# The global-route estimate takes the layer values. For slew repair they are
# scaled as sign-off scales each corner (1.12 slow, 0.88 fast), and Metal5
# gets its extracted 0.181 fF/um (fit of F2's routed nets per layer) in
# place of the platform's 0.086, because long nets run on Metal5 and routed
# slews came out at a median of 1.8 times this stage's reading on the nets
# that F2's routed eco repaired. Timing repair keeps the platform's values,
# on which the later stages' margins were set.
proc route_layer_rc {slow fast metal5} {
    foreach {corner scale} [list slow $slow fast $fast] {
        foreach {layer resistance capacitance} [list \
            Metal2 2.53519e-3 1.69121e-4 \
            Metal3 1.54329e-3 1.82832e-4 \
            Metal4 6.31424e-4 1.66454e-4 \
            Metal5 6.84051e-4 $metal5] {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
    }
}

set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Antenna diodes at the macros
# ----------------------------------------------------------------------------

# The SRAM abstracts carry no antenna areas, so check_antennas cannot see a
# gate inside a macro or a gate that a macro output drives. Each such pin
# gets a diode of its own beside it, except pins held by tie cells.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set tie_masters  [list [lindex $tie_low 0] [lindex $tie_high 0]]
set diodes       0

proc add_diode {net x y} {
    global block diode_master diodes
    set inst [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_masters} continue
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {$sink eq $iterm || ![$sink isInputSignal]} continue
                lassign [[$sink getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "macro antenna diodes: $diodes"

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals and clocks stay on Metal2 to Metal5. Metal1 carries the rails and
# the cell pins, and the tracks were laid on the cells' own grid in the
# floorplan.
set_routing_layers -signal $routing_layers -clock $routing_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is reported rather than stopping the run. More rounds of rip-up
# only detour the nets: with 30 rounds the overflow rose from 33,606 to
# 36,053, the wire length nearly doubled and clock latency reached 14 ns.
global_route \
    -congestion_iterations 8 \
    -congestion_report_file $report_dir/groute_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing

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
timing_summary $report_dir/groute_timing_unrepaired.rpt

# ----------------------------------------------------------------------------
# Repair against global-route parasitics
# ----------------------------------------------------------------------------

# Each repair moves cells, so the moved nets are routed again incrementally
# around the legalization.
proc reroute_moved {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::report_dir/groute_congestion_incremental.rpt
    estimate_parasitics -global_routing
}

# The hold margin is the routed eco's, so that the bulk of hold repair is
# done here: with 0.05, R8's eco still added 732 delay cells.
set hold_margin  0.08
set setup_margin 0.10
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The margins cover the rest of the gap to the routed, extracted slews: on
# the calibrated reading, long nets came out at up to 1.11 times it (90th
# percentile) and capacitance up to 1.42 times. scan_en is left free, so
# that its buffer tree is repaired here and not by the routed eco.
set route_slew_margin 30
set route_cap_margin  30
route_layer_rc 1.12 0.88 1.81e-4
estimate_parasitics -global_routing
set_max_transition $max_slew [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports scan_en]
route_layer_rc 1.0 1.0 8.57431e-5
reroute_moved

# Extraction read up to 0.35 ns worse than this estimate on long nets, so
# setup is repaired with a margin.
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
reroute_moved

# Hold is repaired with scan_en free, as after the tree, so that the shift
# paths get their delay cells too.
unset_case_analysis [get_ports scan_en]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
reroute_moved

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/groute_antennas.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Timing at both corners
# ----------------------------------------------------------------------------

timing_summary $report_dir/groute_timing.rpt

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/groute_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------

report_clock_skew -setup -digits 3 > $report_dir/groute_skew.rpt
report_clock_skew -hold -digits 3 >> $report_dir/groute_skew.rpt
report_clock_latency -digits 3 > $report_dir/groute_latency.rpt

# Registers that launch or capture at a port, against the mean arrival of
# every register of their clock. Macros are left out, as in the port budgets.
set port_groups {
    clk      {s_tile_* m_result_* pt_in_* pt_out_*}
    ring_clk {ring_in_* ring_out_*}
}
set handle [open $report_dir/groute_port_registers.rpt w]
puts $handle [format "%-10s %-6s %9s %9s %9s %9s %6s" clock corner mean earliest latest deviation count]
dict for {clock patterns} $port_groups {
    lassign [::clock_arrival::measure $clock] name pins means
    set latency {}
    dict for {pin corners} $pins {
        dict set latency [sta::get_full_name [$pin instance]] $corners
    }

    set registers {}
    foreach pin [get_fanout -from [get_ports -quiet $patterns -filter "direction == input"] -endpoints_only -flat] {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to [get_ports -quiet $patterns -filter "direction == output"] -startpoints_only -flat] {
        if {[get_property $pin direction] ne "input"} continue
        lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
    set registers [lsort -unique $registers]

    dict for {corner mean} $means {
        set times {}
        foreach register $registers {
            if {[dict exists $latency $register $corner]} {
                lappend times [dict get $latency $register $corner]
            }
        }
        if {![llength $times]} continue
        set earliest  [tcl::mathfunc::min {*}$times]
        set latest    [tcl::mathfunc::max {*}$times]
        set deviation [expr {max($latest - $mean, $mean - $earliest)}]
        puts $handle [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f %6d" $clock $corner \
            [sta::time_sta_ui $mean] [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] \
            [sta::time_sta_ui $deviation] [llength $times]]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

tee -file $report_dir/groute_utilization.rpt -quiet {report_design_area}

# Buffers from the repairs join the supply nets here
global_connect

write_db $build_dir/8_groute.odb
write_def $build_dir/8_groute.def
