# ============================================================================
# eco.tcl : timing and electrical repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] config_route.tcl]
set eco_name       eco
set eco_input_odb  $build_dir/9_eco_clock2.odb
set eco_input_spef $build_dir/9_eco_clock2.spef
set eco_output_odb $build_dir/9_eco.odb
source [file join $flow_dir eco_begin.tcl]

# ----------------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------------

# Until 1.1 the eco stage timed both corners on the one nominal extraction,
# where sign-off puts 12% more capacitance on the slow corner: R2 left an
# SRAM A_DIN at 0.70 ns (limit 0.595) and two A_DOUT nets at 66 fF (limit
# 64). The corners now read sign-off's scale (flow/corner_spef.tcl); the
# slew and capacitance margins stay, for the new buffers' nets, which are
# estimated here and routed after.
set eco_slew_margin  20
set eco_cap_margin   30
set eco_setup_margin 0.05
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# scan_en switches between shift and capture, so its buffer tree is
# repaired with the port free: held at 0, its nets were left at up to
# 1.35 ns of slew at global route (R2), against 0.8 ns.
# The wire repeaters that repair_design adds get no extracted wire of their
# own, and it sized some as sg13g2_buf_1 on 395 um nets into SRAM pins
# (R4, 0.90 ns of slew), so the smallest buffers are left out here.
set_max_transition $max_slew [current_design]
unset_case_analysis [get_ports scan_en]
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin

# Hold with scan_en free, as in the earlier stages. Until 1.1 the margin was
# 0.08 ns, to cover the fast corner's 12% less capacitance at sign-off
# (R2 missed hold by 1.5 ps with 0.05 ns on the nominal extraction). With
# sign-off's scale read here, the margin is the goal of 0.05 ns and 10 ps
# for the new cells' wires and the sizing of eco_setup, whose own hold
# top-up then reads the extracted result.
set eco_hold_margin 0.06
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

source [file join $flow_dir eco_end.tcl]
