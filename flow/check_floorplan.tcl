# ============================================================================
# check_floorplan.tcl : placed design against the floorplan targets
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set database $build_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set passed 0
set failed 0

proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 0.54
set utilization_tolerance 0.005
set target_aspect      1.6
set aspect_tolerance   0.01
set min_core_margin    20.0
set halo               20.0
set bank_gap           40.0
set channel            150.0
set max_signal_layer   Metal5

# Edge that the signal pins of each macro face
set pin_facing {
    u_ct_h.u_macro     south
    u_ct_v.u_macro     south
    u_acc0.u_macro     north
    u_acc1.u_macro     north
    u_acc2.u_macro     south
    u_acc3.u_macro     south
    u_spectrum.u_macro north
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_width / $core_height}]
check aspect_ratio [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.3f against %.2f" $core_width $core_height $aspect $target_aspect]

set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
check core_margin [expr {[tcl::mathfunc::min {*}$margins] >= $min_core_margin}] \
    [format "smallest margin %.2f um, at least %.1f" [tcl::mathfunc::min {*}$margins] $min_core_margin]

check utilization_setting [expr {$core_utilization == $target_utilization}] \
    "flow sizes the core for $core_utilization"

# Placement adds only buffers and tie cells, so the scan netlist is what
# remains without them.
set netlist_area 0.0
set placed_area  0.0
set macros       {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        dict set macros [$inst getName] $inst
        set netlist_area [expr {$netlist_area + $area}]
        set placed_area  [expr {$placed_area + $area}]
        continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {![regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
        set netlist_area [expr {$netlist_area + $area}]
    }
}
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {$netlist_area / $core_area}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f %% of the core without placement buffers and ties, %.2f %% with them" \
        [expr {100 * $utilization}] [expr {100 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set boxes {}
dict for {name facing} $pin_facing {
    if {![dict exists $macros $name]} {
        check macro_present 0 "$name is missing"
        continue
    }
    set inst [dict get $macros $name]
    set box  [$inst getBBox]
    dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    check macro_legal [expr {$inside && $on_grid && $fixed}] \
        "$name inside core $inside, on grid $on_grid, fixed $fixed"

    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
    }
    set side [expr {$pin_y / $pins > $centre_y ? "north" : "south"}]
    check macro_orientation [expr {$side eq $facing}] \
        "$name [$inst getOrient], pins face $side, want $facing"

    set halo_box [$inst getHalo]
    set halo_ok [expr {$halo_box ne "NULL" && [um [$halo_box xMin]] >= $halo && [um [$halo_box yMin]] >= $halo && [um [$halo_box xMax]] >= $halo && [um [$halo_box yMax]] >= $halo}]
    check macro_halo $halo_ok "$name halo of $halo um"
}

set names [dict keys $boxes]
set overlaps 0
foreach first $names {
    foreach second $names {
        if {[string compare $first $second] >= 0} continue
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            incr overlaps
        }
    }
}
check macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

proc gap {west east} {
    global boxes
    return [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
}

if {[dict size $boxes] == 7} {
    foreach {west east} {u_ct_h.u_macro u_ct_v.u_macro u_acc0.u_macro u_acc1.u_macro u_acc2.u_macro u_acc3.u_macro} {
        check bank_gap [expr {abs([gap $west $east] - $bank_gap) < 0.5}] \
            [format "%s to %s %.2f um" $west $east [gap $west $east]]
    }
    set channel_height [expr {[lindex [dict get $boxes u_acc2.u_macro] 1] - [lindex [dict get $boxes u_acc0.u_macro] 3]}]
    check accumulate_channel [expr {abs($channel_height - $channel) < 1.0}] [format "%.2f um" $channel_height]

    set core_top   [um [$core yMax]]
    set core_east  [um [$core xMax]]
    set north_row  [expr {[lindex [dict get $boxes u_ct_v.u_macro] 3] > $core_top - 1.0}]
    set south_row  [expr {[lindex [dict get $boxes u_acc1.u_macro] 1] < [um [$core yMin]] + 1.0}]
    set east_edge  [expr {[lindex [dict get $boxes u_ct_v.u_macro] 2] > $core_east - 1.0 && [lindex [dict get $boxes u_acc1.u_macro] 2] > $core_east - 1.0}]
    set stacked    [expr {[lindex [dict get $boxes u_spectrum.u_macro] 1] >= [lindex [dict get $boxes u_acc3.u_macro] 3]}]
    check macro_rows [expr {$north_row && $south_row && $east_edge && $stacked}] \
        "north row $north_row, south stack $south_row, east edge $east_edge, spectrum on top $stacked"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {name macro_box} $boxes {
        lassign $macro_box x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 - $halo && [um [$box xMin]] < $x1 + $halo && [um [$box yMax]] > $y0 - $halo && [um [$box yMin]] < $y1 + $halo} {
            incr intruders
        }
    }
}
check halo_clear [expr {$intruders == 0}] "$intruders standard cells inside a macro halo"

set soft {}
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    } else {
        incr hard
    }
}
set gaps_covered 0
if {[dict size $boxes] == 7} {
    foreach {west east} {u_ct_h.u_macro u_ct_v.u_macro u_acc0.u_macro u_acc1.u_macro u_acc2.u_macro u_acc3.u_macro} {
        set wanted [list [lindex [dict get $boxes $west] 2] [lindex [dict get $boxes $west] 1] [lindex [dict get $boxes $east] 0] [lindex [dict get $boxes $west] 3]]
        foreach box $soft {
            set same 1
            foreach a $box b $wanted {
                if {abs($a - $b) > 0.01} { set same 0 }
            }
            incr gaps_covered $same
        }
    }
}
check blockages [expr {[llength $soft] == 3 && $gaps_covered == 3 && $hard == 0}] \
    "[llength $soft] soft blockages, $gaps_covered on bank gaps, $hard hard"

set channel_rows 0
if {[dict size $boxes] == 7} {
    set channel_low  [expr {[lindex [dict get $boxes u_acc0.u_macro] 3] + $halo}]
    set channel_high [expr {[lindex [dict get $boxes u_acc2.u_macro] 1] - $halo}]
    foreach row [$block getRows] {
        set y [um [[$row getBBox] yMin]]
        if {$y >= $channel_low && $y < $channel_high && [um [[$row getBBox] xMax]] > [lindex [dict get $boxes u_acc1.u_macro] 0]} {
            incr channel_rows
        }
    }
}
check channel_open [expr {$channel_rows >= 25}] "$channel_rows rows cross the accumulate channel under u_acc1"

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set strip_end [um [$core xMax]]
dict for {name box} $boxes {
    set strip_end [expr {min($strip_end, [lindex $box 0])}]
}
set mid_height [expr {[um [expr {[$die yMin] + [$die yMax]}]] / 2.0}]

set pin_edges {
    north {s_tile_* m_result_* clk rst_n scan_*}
    west  {pt_in_*}
    east  {pt_out_*}
    south {ring_*}
}

set misplaced {}
set high_layer {}
set count 0
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    dict for {side patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set edge $side }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr count
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layer_names} {
                lappend high_layer $name
            }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            switch $edge {
                north { set ok [expr {[$box yMax] == [$die yMax] && $x < $strip_end}] }
                south { set ok [expr {[$box yMin] == [$die yMin] && $x < $strip_end}] }
                west  { set ok [expr {[$box xMin] == [$die xMin] && abs($y - $mid_height) < 150.0}] }
                east  { set ok [expr {[$box xMax] == [$die xMax] && abs($y - $mid_height) < 150.0}] }
                default { set ok 0 }
            }
            if {!$ok} {
                lappend misplaced $name
            }
        }
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $count pins off their edge, first [lindex $misplaced 0]"
check pin_layers [expr {[llength $high_layer] == 0}] "[llength $high_layer] signal pins above $max_signal_layer"

set top_layer [lindex [split $routing_layers -] end]
check routing_layers [expr {$top_layer eq $max_signal_layer}] "flow routes signals on $routing_layers"

set supply_pins {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
check supply_pin_layer [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "TopMetal1"}] \
    "supply pins on [lsort -unique $supply_pins]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
