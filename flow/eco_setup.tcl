# ============================================================================
# eco_setup.tcl : setup paths slowed by hold delay cells, on the routed design
# ============================================================================

source [file join [file dirname [info script]] config_route.tcl]
set eco_name       eco_setup
set eco_input_odb  $build_dir/9_eco.odb
set eco_input_spef $build_dir/9_eco.spef
set eco_output_odb $build_dir/9_eco_setup.odb
source [file join $flow_dir eco_begin.tcl]

# ----------------------------------------------------------------------------
# Delay cells on setup paths
# ----------------------------------------------------------------------------

# The eco stage repairs hold after setup, and it sees the new delay cells'
# nets without wire. In R8 one such cell, sg13g2_dlygate4sd3_1 next to its
# driver above u_acc2, drove a flop in the accumulate channel across the
# macro: the routed wire went round the macro (141 fF), the cell took
# 1.35 ns, and sign-off read -1.049 ns of setup into
# u_cross_spectral.cs_pv[26] with hold there at +0.56 ns.
#
# This stage reads the routed, extracted design. For each endpoint under
# setup_target, the delay cells on its worst path become sg13g2_buf_4 (same
# row, narrower, so no cell moves), the slowest first, while the worst hold
# slack through the cell stays at hold_guard or more with scan_en free (both
# modes). A swap that breaks the guard is undone. Until 1.1 this session
# read the nominal extraction at both corners (R8 read -0.855 ns here for
# sign-off's -1.049), and the targets were 0.30 and 0.10 ns. It now reads
# sign-off's capacitance scale (flow/corner_spef.tcl), so the target is the
# setup goal of 0.38 ns with 40 ps for rerouting, and the guard the hold
# goal of 0.05 ns with 30 ps, since the swapped cell's wire is not re-read.
set setup_target 0.42
set hold_guard   0.08
set swap_master  sg13g2_buf_4
set delay_master_pattern {^sg13g2_dlygate4sd[123]_1$}

set db [ord::get_db]
set buffer_master [$db findMaster $swap_master]

# Setup is searched in the functional mode (scan_en at 0, as the SDC holds
# it; left free, scan_en's own paths to the SE pins would be searched). Hold
# is checked with scan_en free, so that scan paths through a cell count.
proc hold_through {pin} {
    unset_case_analysis [get_ports scan_en]
    set path_end [lindex [find_timing_paths -through $pin -path_delay min] 0]
    set slack [expr {$path_end eq "" ? 1e9 : [sta::time_sta_ui [$path_end slack]]}]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}

proc endpoint_slack {pin} {
    set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path_end eq ""} { return 1e9 }
    return [sta::time_sta_ui [$path_end slack]]
}

# Delay cells on the worst setup path into a pin, slowest first, from the
# path report
proc path_delay_cells {pin pattern report_file} {
    tee -file $report_file -quiet [list report_checks -to $pin -path_delay max -format full -digits 3]
    set handle [open $report_file]
    set text [read $handle]
    close $handle
    set cells {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/X\s+\((\S+)\)} $line -> delay time inst master]
            || [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/X\s+\((\S+)\)} $line -> delay time inst master]} {
            if {[regexp $pattern $master]} {
                lappend cells [list $inst $delay]
            }
        }
    }
    return [lsort -real -decreasing -index 1 $cells]
}

set swaps 0
set undone 0
set tried {}
set scratch $report_dir/eco_setup_path.rpt
for {set round 1} {$round <= 10} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
                          -endpoint_path_count 1 -slack_max $setup_target] {
        if {[$path_end is_output_delay] || ![$path_end is_check]} continue
        lappend ends [[$path_end vertex] pin]
    }
    if {[llength $ends] == 0} break
    set changed 0
    foreach pin $ends {
        set name [get_full_name $pin]
        set before_slack [endpoint_slack $pin]
        if {$before_slack >= $setup_target} continue
        foreach entry [path_delay_cells $pin $delay_master_pattern $scratch] {
            lassign $entry inst_name delay
            if {[dict exists $tried $inst_name]} continue
            dict set tried $inst_name 1
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [sta::sta_to_db_inst [get_cells $inst_name]]
            }
            set old_master [$inst getMaster]
            $inst swapMaster $buffer_master
            set out [get_pins $inst_name/X]
            set hold [hold_through $out]
            if {$hold < $hold_guard} {
                $inst swapMaster $old_master
                incr undone
                puts [format "keep %-30s %s, %.3f ns: hold through it would be %.3f ns" \
                          $inst_name [$old_master getName] $delay $hold]
                continue
            }
            incr swaps
            incr changed
            set now [endpoint_slack $pin]
            puts [format "swap %-30s %s -> %s on %s: setup %.3f -> %.3f ns, hold through it %.3f ns" \
                      $inst_name [$old_master getName] $swap_master $name $before_slack $now $hold]
            set before_slack $now
            if {$now >= $setup_target} break
        }
        if {$before_slack < $setup_target} {
            puts [format "endpoint %s stays at %.3f ns of setup" $name $before_slack]
        }
    }
    if {$changed == 0} break
}
puts "delay cells swapped to $swap_master: $swaps, kept for hold: $undone"
timing_summary $report_dir/eco_setup_timing_after_swaps.rpt

# ----------------------------------------------------------------------------
# Slow drivers on near-critical setup paths
# ----------------------------------------------------------------------------

# R12's two worst setup paths (sign-off +0.142 and +0.299 ns at the slow
# corner, into u_acc0 A_DIN[31] and A_DIN[19]) start at
# u_accumulator.write_select[1], whose select fans out through a chain of
# five sg13g2_buf_1 of fanout 8 (0.37 to 0.54 ns each), and carry four hold
# delay cells that the eco stage put ahead of the SRAM data pins for their
# 0.39 ns hold time. The third (+0.341 ns, into
# u_cross_spectral.partial_vr_low[16]) starts in a similar chain of
# sg13g2_buf_1 and sg13g2_buf_2. The eco stage repaired setup to 0.05 ns
# only, before its hold cells went in. Here the delay cells are held as
# they are, and repair_timing sizes and buffers the rest of each path up to
# setup_margin, so that the hold cells keep their delay. The margin is this
# stage's. On the one nominal extraction that this session read until 1.1,
# R12's third path read +0.687 ns here and +0.341 ns at sign-off's slow
# corner, whose wires carry 12% more capacitance (the data path took 4.6%
# longer there). On a copy of R12's eco database, a margin of 0.65 ns
# (trial T1) left that path at +0.341 ns at sign-off; 0.80 ns (trial T2)
# gave +0.416 ns, over R9's +0.382 ns. With sign-off's scale read here the
# margin is the setup goal of 0.38 ns and 0.12 ns for what repair_timing
# leaves short of its margin and for the rerouting of the resized cells.
set setup_margin 0.50
set delay_insts {}
foreach inst [$block getInsts] {
    if {[regexp $delay_master_pattern [[$inst getMaster] getName]]} {
        lappend delay_insts [get_cells [$inst getName]]
    }
}
puts "delay cells held: [llength $delay_insts]"
set_dont_touch $delay_insts
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -skip_gate_cloning
unset_dont_touch $delay_insts
timing_summary $report_dir/eco_setup_timing_after_sizing.rpt

# ----------------------------------------------------------------------------
# Hold top-up on the extracted design
# ----------------------------------------------------------------------------

# The eco stage repairs hold on estimated wires for its new cells; once
# they are routed and extracted, R12 read +0.045 ns at the fast corner here
# on the nominal extraction and sign-off +0.0206 ns (u_acc2 A_DIN[14]),
# 25 ps less. Each data pin under hold_target, with scan_en free (both
# modes), gets a delay cell of its own when its setup slack allows it, as
# in the eco stage. With sign-off's scale read here (flow/corner_spef.tcl)
# the target is the goal of 0.05 ns and 10 ps for the top-up cells' wires.
set hold_target 0.06
set hold_cells_master sg13g2_dlygate4sd1_1
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
unset_case_analysis [get_ports scan_en]
unset_dont_use $delay_cells
# The endpoints are listed before the first edit, which changes the graph.
set short_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $hold_target] {
    if {[$path_end is_output_delay] || ![$path_end is_check]} continue
    set pin [[$path_end vertex] pin]
    if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} continue
    lappend short_ends [list $pin [sta::time_sta_ui [$path_end slack]]]
}
set topup 0
foreach entry $short_ends {
    lassign $entry pin slack
    set pin_name [get_full_name $pin]
    set need [expr {$hold_target - $slack}]
    set setup [lindex [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1] 0]
    if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < 4 * $need + 0.2} {
        puts [format "hold top-up %-50s %7.3f ns: setup slack too small" $pin_name $slack]
        continue
    }
    set name "eco_setup_hold_$topup"
    insert_buffer -buffer_cell $hold_cells_master -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
    puts [format "hold top-up %-50s %7.3f ns: %s" $pin_name $slack $hold_cells_master]
    incr topup
}
puts "hold top-up delay cells: $topup"
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
timing_summary $report_dir/eco_setup_timing_after_topup.rpt

source [file join $flow_dir eco_end.tcl]
