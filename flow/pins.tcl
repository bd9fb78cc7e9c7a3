# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

# Pins go where their logic sits: north and south pins in the macro-free
# west strip, the pass-through at mid-height on the west and east edges.
proc place_block_pins {} {
    global macro_halo mid_band_height pin_groups pin_hor_layer pin_ver_layer

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set die   [$block getDieArea]

    set macro_west [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
        }
    }
    set strip_start [expr {[$core xMin] / double($dbu)}]
    set strip_end   [expr {$macro_west / double($dbu) - $macro_halo}]
    set mid_height  [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set band_low    [expr {$mid_height - $mid_band_height / 2.0}]
    set band_high   [expr {$mid_height + $mid_band_height / 2.0}]

    set regions [dict create \
        north "top:$strip_start-$strip_end" \
        south "bottom:$strip_start-$strip_end" \
        west  "left:$band_low-$band_high" \
        east  "right:$band_low-$band_high"]

    clear_io_pin_constraints
    dict for {edge patterns} $pin_groups {
        set_io_pin_constraint -pin_names [get_ports $patterns] -region [dict get $regions $edge]
    }
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}
