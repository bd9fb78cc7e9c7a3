# ============================================================================
# clock_cells.tcl : census of the clock network's cells by kind, origin and place
# ============================================================================

# Reads one database (CLOCK_CELLS_ODB) and walks the clk tree from its port
# through buffers, inverters, delay cells and clock gates. Each tree cell is
# counted by master, by the stage that named it and by its place in the
# tree; the report goes to CLOCK_CELLS_OUT. Only odb is read: no timing.

set odb_file $::env(CLOCK_CELLS_ODB)
set out_file $::env(CLOCK_CELLS_OUT)
read_db $odb_file
set block [ord::get_db_block]
set port  [expr {[info exists ::env(CLOCK_CELLS_PORT)] ? $::env(CLOCK_CELLS_PORT) : "clk"}]

proc kind_of {master} {
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} { return gate }
    if {[string match sg13g2_dlygate* $master]} { return delay }
    if {[string match sg13g2_buf_* $master]} { return buffer }
    if {[string match sg13g2_inv_* $master]} { return inverter }
    return ""
}

# The stage that made a cell, from the name it gave it
proc origin_of {name} {
    foreach {pattern origin} {
        *clock_pad_*     pad
        eco_clock*       eco_clock
        eco_leaf_*       eco_edit_leaf
        cts_leaf_*       cts_leaf
        *_split*         cts_split
        *_drive          gate_driver
        gate_tree_*      gate_tree
        *_delay*         port_delay
        clkbuf_*         tree_builder
        clkload*         tree_builder
    } {
        if {[string match $pattern $name]} { return $origin }
    }
    return other
}

# Walk: each tree cell gets its depth, the number of gates above it, and
# whether a gate, a flop or an SRAM clock pin lies below it.
set cells {}
set order {}
proc walk {net gates_above} {
    global cells order
    set below_gate 0
    set below_flop 0
    set below_sram 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            set below_sram 1
            continue
        }
        set kind [kind_of $master]
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "" || ($kind eq "gate" && $pin ne "CLK") || ($kind ne "gate" && $pin ne "A")} {
            set below_flop 1
            continue
        }
        set out [expr {$kind eq "gate" ? "GCLK" : ($kind eq "inverter" ? "Y" : "X")}]
        set child [[$inst findITerm $out] getNet]
        set above [expr {$gates_above + ($kind eq "gate")}]
        if {$child eq "NULL"} {
            set flags {0 0 0}
        } else {
            set flags [walk $child $above]
        }
        lassign $flags g f s
        if {$kind eq "gate"} { set below_gate 1 }
        set below_gate [expr {$below_gate || $g}]
        set below_flop [expr {$below_flop || $f}]
        set below_sram [expr {$below_sram || $s}]
        dict set cells [$inst getName] [list $master $kind $gates_above $g $f $s [llength [$child getITerms]]]
        lappend order [$inst getName]
    }
    return [list $below_gate $below_flop $below_sram]
}

set root [[$block findBTerm $port] getNet]
walk $root 0

# Place in the tree:
#   trunk        a gate lies below it (clock gate inputs are fed through it)
#   free_leaf    no gate above or below it (registers on the free clock)
#   gated        below a clock gate
#   sram         on the way to an SRAM clock pin and no register below it
proc place_of {entry} {
    lassign $entry master kind above g f s
    if {$kind eq "gate"} { return gate }
    if {$s && !$f && !$g} { return sram }
    if {$g} { return trunk }
    if {$above > 0} { return gated }
    return free_leaf
}

set by_kind {}
set by_origin {}
set by_place {}
set by_place_kind {}
set by_origin_place {}
dict for {name entry} $cells {
    lassign $entry master kind
    set place [place_of $entry]
    set origin [origin_of $name]
    dict incr by_kind $master
    dict incr by_origin "$origin"
    dict incr by_place $place
    dict incr by_place_kind "$place $master"
    dict incr by_origin_place "$origin $place"
}

set handle [open $out_file w]
puts $handle "clock cells of $port in [file tail $odb_file]"
set tree 0
set gates 0
dict for {master count} $by_kind {
    if {[kind_of $master] eq "gate"} { incr gates $count } else { incr tree $count }
}
puts $handle [format "tree cells (buffers, inverters, delay cells) %d, clock gates %d" $tree $gates]
puts $handle ""
puts $handle "by master"
foreach master [lsort [dict keys $by_kind]] {
    puts $handle [format "  %-24s %6d" $master [dict get $by_kind $master]]
}
puts $handle ""
puts $handle "by place (trunk: a gate below; gated: below a gate; free_leaf: neither; sram: only SRAM pins below)"
foreach place [lsort [dict keys $by_place]] {
    puts $handle [format "  %-12s %6d" $place [dict get $by_place $place]]
}
puts $handle ""
puts $handle "by place and master"
foreach key [lsort [dict keys $by_place_kind]] {
    puts $handle [format "  %-12s %-24s %6d" {*}$key [dict get $by_place_kind $key]]
}
puts $handle ""
puts $handle "by origin and place"
foreach key [lsort [dict keys $by_origin_place]] {
    puts $handle [format "  %-14s %-12s %6d" {*}$key [dict get $by_origin_place $key]]
}
close $handle
puts "clock cells: $tree tree cells, $gates gates"

# One line a cell, for power by place
if {[info exists ::env(CLOCK_CELLS_LIST)]} {
    set handle [open $::env(CLOCK_CELLS_LIST) w]
    dict for {name entry} $cells {
        puts $handle [format "%s %s %s %s" $name [lindex $entry 0] [place_of $entry] [origin_of $name]]
    }
    close $handle
}
