# ============================================================================
# reset_eco.tcl : the reset mend made on release 1.2's routed database
# ============================================================================

# Release 1.2 (run F5) clears each reset synchronizer's two flops from its
# reset pin alone, so a low pin clears them inside the scan chains during
# the shift. The RTL now clears them from the pin ORed with scan_mode
# (rtl/kokomo_spp.sv, section Resets), and its synthesized netlist differs
# from release 1.2's by those two OR gates. A new layout from that netlist
# moved the clock tree and lost release 1.2's tree, hold cell and spare
# figures (runs F6 to F9), so the mend is made here on release 1.2's final
# database instead: for each synchronizer, one sg13g2_or2_1 between the net
# that reaches both flops' RESET_B from the pin and the flops, with a net of
# scan_mode as its other input. Every other cell is held where release 1.2
# placed it, so its clock tree, hold cells and spare groups are kept; only
# the nets of the new cells are routed again.
#
# RESET_ECO_INPUT_ODB and RESET_ECO_INPUT_SPEF name the release database
# and its extraction; the result is $build_dir/9_reset_eco.odb. The script
# stops if a synchronizer is not as release 1.2 left it: two flops whose
# RESET_B share one net that only buffers lead to from the reset pin.

source [file join [file dirname [info script]] config_route.tcl]
set eco_name       reset_eco
set eco_input_odb  $::env(RESET_ECO_INPUT_ODB)
set eco_input_spef $::env(RESET_ECO_INPUT_SPEF)
set eco_output_odb $build_dir/9_reset_eco.odb
source [file join $flow_dir eco_begin.tcl]

set eco_master sg13g2_or2_1
set dbu [$block getDbUnitsPerMicron]

# A cell that passes its input on unchanged
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc has_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    return 0
}

# The net of a port and every net that only buffers lead to from it
proc buffered_nets {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "reset eco: no port $port"
    }
    set nets [list [$bterm getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
            }
        }
    }
    return $nets
}

proc find_flop {block name} {
    foreach inst [$block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "reset eco: no cell $name"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set scan_mode_nets [buffered_nets $block scan_mode]
set added {}
foreach {sync port pin_net_name} {
    u_core_reset_sync  rst_n      core_rst_pin_n
    u_ring_reset_sync  ring_rst_n ring_rst_pin_n
} {
    set flops {}
    foreach stage {stage1 stage2} {
        lappend flops [find_flop $block "$sync.$stage\$_DFF_PN0_"]
    }

    # Both clears on one net, reached from the pin through buffers alone
    set clear_nets {}
    foreach flop $flops {
        set iterm [$flop findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "reset eco: [$flop getName] has no connected RESET_B"
        }
        lappend clear_nets [$iterm getNet]
    }
    set clear_net [lindex $clear_nets 0]
    if {[lindex $clear_nets 1] ne $clear_net} {
        error "reset eco: the clears of $sync are on two nets"
    }
    if {$clear_net ni [buffered_nets $block $port]} {
        set driver [driver_of $clear_net]
        set from [expr {$driver eq "NULL" ? "no cell" : [[[$driver getInst] getMaster] getName]}]
        error "reset eco: the clears of $sync ([$clear_net getName], driven by $from) are not the buffered net of $port"
    }

    # The scan_mode net with a pin nearest the flops
    set x 0
    set y 0
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        incr x $fx
        incr y $fy
    }
    set x [expr {$x / 2}]
    set y [expr {$y / 2}]
    set best ""
    set best_distance 0
    foreach net $scan_mode_nets {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found ix iy
            if {!$found} continue
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "reset eco: no placed pin on a scan_mode net"
    }

    set name eco_reset_${port}_or
    set master [[ord::get_db] findMaster $eco_master]
    set gate [odb::dbInst_create $block $master $name]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block $pin_net_name]
    foreach flop $flops {
        set iterm [$flop findITerm RESET_B]
        $iterm disconnect
        $iterm connect $pin_net
    }
    [$gate findITerm A] connect $clear_net
    [$gate findITerm B] connect $best
    [$gate findITerm X] connect $pin_net
    lappend added $gate
    puts [format "reset eco: %s = %s | %s (%.1f um from the flops) drives %s, the RESET_B of %s" \
        $name [$clear_net getName] [$best getName] [expr {double($best_distance) / $dbu}] $pin_net_name \
        [join [lmap flop $flops {$flop getName}] ", "]]
}

# ----------------------------------------------------------------------------
# Placement, route and fill
# ----------------------------------------------------------------------------

# Only the new cells may move: every other cell is held for the legalizer
# and gets its own status back before the database is written again.
set held {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
source [file join $flow_dir eco_end.tcl]
foreach inst $held {
    $inst setPlacementStatus PLACED
}

foreach gate $added {
    lassign [$gate getLocation] gx gy
    puts [format "reset eco: %s placed at (%.2f, %.2f) um" [$gate getName] [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
}
# Each cell of the release but the fill, which eco_end places again, keeps
# its master and place; otherwise the stage leaves no database.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[[$inst getMaster] getName] in $fill_cells} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        puts "reset eco: $name changed"
        incr moved
    }
}
if {$moved > 0} {
    file delete $eco_output_odb
    error "reset eco: $moved cells of the release changed master or place"
}
write_db $eco_output_odb
