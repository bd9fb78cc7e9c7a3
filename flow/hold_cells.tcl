# ============================================================================
# hold_cells.tcl : hold cells of one database by stage and load
# ============================================================================

# Reads HOLD_CELLS_ODB and writes HOLD_CELLS_OUT: the hold cells that the
# repair steps named (hold*, eco_hold_*, eco_setup_hold_*) by master, and
# those of them that lead to an SRAM input pin through other hold cells.
# With HOLD_CELLS_NAMES set, it also writes the hold cells' names there,
# one a line, so that two stages' databases can be compared: the global
# route stage and the eco stage name their cells alike (hold<N>).

read_db $::env(HOLD_CELLS_ODB)
set block [ord::get_db_block]

proc hold_cell {inst} {
    return [regexp {^(hold[0-9]+|eco_hold_|eco_setup_hold_)} [$inst getName]]
}

proc reaches_sram {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            return 1
        }
        if {[hold_cell $load] && [reaches_sram $load]} {
            return 1
        }
    }
    return 0
}

set by_master {}
set sram {}
set total 0
set sram_total 0
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    incr total
    if {[reaches_sram $inst]} {
        dict incr sram $master
        incr sram_total
    }
}

set handle [open $::env(HOLD_CELLS_OUT) w]
puts $handle "hold cells of [file tail $::env(HOLD_CELLS_ODB)]: $total, of which $sram_total lead to SRAM pins"
puts $handle [format "  %-24s %6s %6s" master all sram]
foreach master [lsort [dict keys $by_master]] {
    set to_sram [expr {[dict exists $sram $master] ? [dict get $sram $master] : 0}]
    puts $handle [format "  %-24s %6d %6d" $master [dict get $by_master $master] $to_sram]
}
close $handle
puts "hold cells: $total, $sram_total to SRAM pins"

if {[info exists ::env(HOLD_CELLS_NAMES)]} {
    set handle [open $::env(HOLD_CELLS_NAMES) w]
    foreach inst [$block getInsts] {
        if {[hold_cell $inst]} {
            puts $handle [$inst getName]
        }
    }
    close $handle
}
