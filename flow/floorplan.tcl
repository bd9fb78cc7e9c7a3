# ============================================================================
# floorplan.tcl : outline, rows, tracks, macros and pins
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_db $build_dir/2_scan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Core size from the scan netlist
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set macros [$inst getName] $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width  [expr {[$site_master getWidth] / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]

set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap_up [expr {sqrt($core_target / $aspect_ratio)}] $row_height]
set core_width  [snap_up [expr {$core_height * $aspect_ratio}] $site_width]
set margin_x    [snap_up $core_margin $site_width]
set margin_y    [snap_up $core_margin $row_height]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

set bank_master     [$db findMaster [lindex $sram_masters 0]]
set spectrum_master [$db findMaster [lindex $sram_masters 1]]
set bank_width      [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height     [expr {[$bank_master getHeight] / double($dbu)}]
set spectrum_height [expr {[$spectrum_master getHeight] / double($dbu)}]

# Banks sit flush with the east and north or south core edges. Each column
# is snapped to the site grid and each row to the Metal1 track grid.
set east_x    [snap_down [expr {$core_x1 - $bank_width}] $site_width]
set west_x    [snap_down [expr {$east_x - $bank_gap - $bank_width}] $site_width]
set north_y   [snap_down [expr {$core_y1 - $bank_height}] $track_pitch_y]
set bottom_y  $core_y0
set upper_y   [snap_up [expr {$core_y0 + $bank_height + $channel_height}] $track_pitch_y]
set top_y     [snap_up [expr {$upper_y + $bank_height + $spectrum_gap}] $track_pitch_y]

set slots [dict create \
    north_west  [list $west_x $north_y] \
    north_east  [list $east_x $north_y] \
    bottom_west [list $west_x $bottom_y] \
    bottom_east [list $east_x $bottom_y] \
    upper_west  [list $west_x $upper_y] \
    upper_east  [list $east_x $upper_y] \
    top_east    [list $east_x $top_y]]

if {$west_x - $macro_halo < $core_x0 || $top_y + $spectrum_height > $north_y - 2 * $macro_halo} {
    error "macro plan does not fit a core of $core_width x $core_height um"
}

set planned {}
foreach {name slot orientation} $macro_plan {
    if {![dict exists $macros $name]} {
        error "macro $name of the plan is not in the netlist"
    }
    lassign [dict get $slots $slot] x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [dict get $macros $name]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend planned $name
}
foreach name [dict keys $macros] {
    if {$name ni $planned} {
        error "macro $name has no place in the plan"
    }
}

# Rows stop one micron short of the halo. pdngen drops every via that
# touches a halo, and a rail lying on the halo's edge lost all its stacks to
# TopMetal1 for 1.6 mm, which gave 3.2% of drop.
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + 1.0}]

# Soft blockages over the gaps between side-by-side banks keep the placer
# from packing those pockets, while the accumulate channel stays open.
foreach {west east} {u_ct_h.u_macro u_ct_v.u_macro u_acc0.u_macro u_acc1.u_macro u_acc2.u_macro u_acc3.u_macro} {
    set west_box [[dict get $macros $west] getBBox]
    set east_box [[dict get $macros $east] getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source $flow_dir/pins.tcl
place_block_pins

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

set handle [open $build_dir/reports/floorplan.rpt w]
puts $handle [format "%-26s %12.2f x %.2f um" die $die_width $die_height]
puts $handle [format "%-26s %12.2f x %.2f um" core $core_width $core_height]
puts $handle [format "%-26s %12.3f" aspect_ratio [expr {$core_width / $core_height}]]
puts $handle [format "%-26s %12.0f um2" standard_cell_area $cell_area]
puts $handle [format "%-26s %12.0f um2" macro_area $macro_area]
puts $handle [format "%-26s %12.0f um2" core_area $core_area]
puts $handle [format "%-26s %12.2f %%" utilization [expr {100.0 * $utilization}]]
puts $handle [format "%-26s %12.2f um" west_strip [expr {$west_x - $macro_halo - $core_x0}]]
puts $handle [format "%-26s %12.2f um" middle_band [expr {$north_y - $top_y - $spectrum_height - 2 * $macro_halo}]]
close $handle

write_db $build_dir/3_floorplan.odb
