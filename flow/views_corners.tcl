# ============================================================================
# views_corners.tcl : corners and names of the hand-off views
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corner_spef.tcl]

set views_threads 4
set view_clocks   {clk ring_clk}

# Each corner's cell and SRAM Liberty. The kit ships the SRAMs' fast views at
# -55 C only, so the fast corner pairs them with the -40 C cells.
# parasitics names the corner of flow/corner_spef.tcl whose capacitance
# scale the view is timed with, as sign-off times that corner.
set view_corners {
    slow_1p08V_125C {cells slow_1p08V_125C sram slow_1p08V_125C parasitics slow}
    fast_1p32V_m40C {cells fast_1p32V_m40C sram fast_1p32V_m55C parasitics fast}
}

proc corner_libs {corner} {
    global view_corners platform_dir sram_dir sram_masters
    if {![dict exists $view_corners $corner]} {
        error "unknown view corner '$corner', expected one of [dict keys $view_corners]"
    }
    set libs [list $platform_dir/lib/sg13g2_stdcell_[dict get $view_corners $corner cells].lib]
    foreach master $sram_masters {
        lappend libs $sram_dir/lib/${master}_[dict get $view_corners $corner sram].lib
    }
    return $libs
}

# Reads the nominal SPEF with the view corner's capacitance scale, into
# sta_corner where one is given, else into the session's only corner.
proc read_view_spef {nominal corner {sta_corner ""}} {
    global view_corners corner_cap_scale
    if {![dict exists $view_corners $corner]} {
        error "unknown view corner '$corner', expected one of [dict keys $view_corners]"
    }
    set scale [dict get $corner_cap_scale [dict get $view_corners $corner parasitics]]
    set copy  [file rootname $nominal].$corner.[pid].spef
    write_scaled_spef $nominal $copy $scale
    if {$sta_corner eq ""} {
        read_spef $copy
    } else {
        read_spef -corner $sta_corner $copy
    }
    file delete $copy
    puts "parasitics of view corner $corner: $nominal with capacitance times $scale"
}
