# ============================================================================
# place.tcl : global and detailed placement with design repair
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/pins.tcl
set_thread_count $thread_count

read_db $build_dir/4_pdn.odb
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# Case analysis hides the scan_en and scan_mode nets from repair, and scan_en
# reaches every flop, so both are left free until the reports.
unset_case_analysis [get_ports {scan_en scan_mode}]

set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $routing_layers
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A first pass without pins gives the tie grouping and place_pins the cells'
# positions
global_placement -skip_io -density $place_density

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bin   [expr {round($tie_bin * $dbu)}]

# Synthesis leaves one tie cell per constant, and every flop without a reset
# and every SCD pin hangs on one. repair_tie_fanout gives each load its own
# cell (over 20,000), so the loads are split here into groups of at most the
# fanout limit within one bin, each with its own tie cell in the middle. This
# also keeps the 10,000-load tie nets out of timing-driven placement.
set tie_ports [dict create {*}$tie_low {*}$tie_high]
set ties {}
foreach inst [$block getInsts] {
    if {[dict exists $tie_ports [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}

foreach tie $ties {
    set output [$tie findITerm [dict get $tie_ports [[$tie getMaster] getName]]]
    set net    [$output getNet]
    set bins   {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $iterm $x $y]
    }
    if {[llength [$net getITerms]] <= $max_fanout + 1} continue

    # The first group stays on the original tie cell, which is only moved
    set group 0
    dict for {key members} $bins {
        for {set first 0} {$first < [llength $members]} {incr first $max_fanout} {
            set chunk [lrange $members $first [expr {$first + $max_fanout - 1}]]
            if {$group == 0} {
                set cell $tie
            } else {
                # A cell and a net of one name make the written netlist
                # unreadable, so the net takes a suffix
                set name      "[$net getName]_tie$group"
                set cell      [odb::dbInst_create $block [$tie getMaster] $name]
                set chunk_net [odb::dbNet_create $block ${name}_net]
                [$cell findITerm [[$output getMTerm] getName]] connect $chunk_net
                foreach member $chunk {
                    set iterm [lindex $member 0]
                    $iterm disconnect
                    $iterm connect $chunk_net
                }
            }
            set sum_x 0
            set sum_y 0
            foreach member $chunk {
                incr sum_x [lindex $member 1]
                incr sum_y [lindex $member 2]
            }
            $cell setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
            $cell setPlacementStatus PLACED
            incr group
        }
    }
}
global_connect

# ----------------------------------------------------------------------------
# Pins and final global placement
# ----------------------------------------------------------------------------

place_block_pins

if {$timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
# Slews are held well under the Liberty's 2.5 ns, because extraction gave
# long nets up to twice their estimated capacitance, and two 1.3 ns slews
# on one path cost 0.8 ns of setup in the first routed run.
set_max_transition $max_slew [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Functional values again, as the SDC sets them. Reading the SDC a second
# time in one session crashes OpenROAD.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.rpt

set handle [open $report_dir/place_timing.rpt w]
puts $handle [format "%-24s %10.3f ns" setup_wns [sta::worst_slack -max]]
puts $handle [format "%-24s %10.3f ns" setup_tns [sta::total_negative_slack -max]]
puts $handle [format "%-24s %10d" setup_failing_endpoints [sta::endpoint_violation_count max]]
close $handle

check_setup -verbose > $report_dir/place_check_setup.rpt
tee -file $report_dir/place_utilization.rpt -quiet {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
