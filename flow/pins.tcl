# ============================================================================
# pins.tcl : block pins at the positions of the pin table
# ============================================================================

# Every signal pin is placed on the layer and shape that flow/pin_positions.tsv
# gives (written by flow/pin_lock.py from release 1.0's LEF abstract), so that
# every layout keeps the pins that the chip is built around. The tile, result,
# clock, reset and scan pins lie on the north edge of the macro-free west
# strip, the ring pins on its south edge, and the pass-through at mid-height
# on the west and east edges. A port without a row, a row without a port,
# or a pin whose placed shape differs from its row stops the flow.
proc read_pin_table {path} {
    set table [dict create]
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 6} {
            close $handle
            error "$path:$number: expected name, layer and four coordinates"
        }
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    close $handle
    return $table
}

proc place_block_pins {} {
    global pin_table

    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set table [read_pin_table $pin_table]

    set placed {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $table $name]} {
            error "pin table $pin_table has no row for port $name"
        }
        lassign [dict get $table $name] layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
            -placed_status
        lappend placed $name
    }
    foreach name [dict keys $table] {
        if {$name ni $placed} {
            error "pin table $pin_table has a row for $name, which is no port"
        }
    }

    # Each placed shape must be its row's, to the database unit
    foreach name $placed {
        lassign [dict get $table $name] layer x1 y1 x2 y2
        set pins [[$block findBTerm $name] getBPins]
        if {[llength $pins] != 1} {
            error "port $name has [llength $pins] pins after placement"
        }
        set boxes [[lindex $pins 0] getBoxes]
        if {[llength $boxes] != 1} {
            error "port $name has [llength $boxes] shapes after placement"
        }
        set box [lindex $boxes 0]
        set want [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        set got  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$got ne $want || [[$box getTechLayer] getName] ne $layer} {
            error "port $name placed at $got on [[$box getTechLayer] getName], its row gives $want on $layer"
        }
    }
    puts "pins placed from $pin_table: [llength $placed]"
}
