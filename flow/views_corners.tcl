# ============================================================================
# views_corners.tcl : corners and names of the hand-off views
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set views_threads 4
set view_clocks   {clk ring_clk}

# Each corner's cell and SRAM Liberty. The kit ships the SRAMs' fast views at
# -55 C only, so the fast corner pairs them with the -40 C cells.
set view_corners {
    slow_1p08V_125C {cells slow_1p08V_125C sram slow_1p08V_125C}
    fast_1p32V_m40C {cells fast_1p32V_m40C sram fast_1p32V_m55C}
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
