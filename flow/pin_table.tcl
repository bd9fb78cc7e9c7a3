# ============================================================================
# pin_table.tcl : block pins by edge, as datasheet tables
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set odb_file   $build_dir/final.odb
set table_file $build_dir/reports/pin_table.rst
if {[info exists ::env(PIN_ODB)]} {
    set odb_file $::env(PIN_ODB)
}
if {[info exists ::env(PIN_TABLE)]} {
    set table_file $::env(PIN_TABLE)
}

read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

set edge_order {north east south west}
set pins       {}
set supplies   {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supplies [list $name $layer $x $y \
                    [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                continue
            }
            set edge [edge_of $box]
            if {$edge eq "inside"} {
                error "pin $name does not touch the die edge"
            }
            # Position along the edge, west to east or south to north
            set along [expr {$edge in {north south} ? $x : $y}]
            lappend pins [list $name $edge $layer $x $y $along [lsearch $edge_order $edge]]
        }
    }
}
set pins [lsort -real -index 5 $pins]
set pins [lsort -integer -index 6 $pins]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] "  "]
}

proc table_row {widths values} {
    set cells {}
    foreach width $widths value $values {
        lappend cells [format "%-${width}s" $value]
    }
    return [string trimright [join $cells "  "]]
}

set handle [open $table_file w]
puts $handle ".. Written by flow/pin_table.tcl from [file normalize $odb_file]"
puts $handle ""

# Ports grouped by bus, with the span of their centres along the edge (x on
# the north and south edges, y on the west and east edges)
set groups {}
foreach pin $pins {
    lassign $pin name edge layer x y along
    regsub {\[\d+\]$} $name {} port
    set key [list $port $edge $layer]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $along $along]
    }
    lassign [dict get $groups $key] count low high
    dict set groups $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
}

set widths {22 6 7 5 22}
puts $handle "Pin groups"
puts $handle ""
puts $handle [rule $widths]
puts $handle [table_row $widths {Port Edge Layer Pins {Position (um)}}]
puts $handle [rule $widths]
dict for {key span} $groups {
    lassign $key port edge layer
    lassign $span count low high
    set position [format "%.2f" $low]
    if {$count > 1} {
        set position [format "%.2f to %.2f" $low $high]
    }
    puts $handle [table_row $widths [list "``$port``" $edge $layer $count $position]]
}
puts $handle [rule $widths]
puts $handle ""

# Supply straps by net
set nets {}
foreach strap $supplies {
    lassign $strap name layer x y width bottom top
    set key [list $name $layer $width]
    if {![dict exists $nets $key]} {
        dict set nets $key [list {} $bottom $top]
    }
    lassign [dict get $nets $key] xs low high
    dict set nets $key [list [lappend xs $x] [expr {min($low, $bottom)}] [expr {max($high, $top)}]]
}
set widths {6 9 6 10 16 10 19}
puts $handle "Supply pins"
puts $handle ""
puts $handle [rule $widths]
puts $handle [table_row $widths {Net Layer Straps {Width (um)} {x (um)} {Pitch (um)} {y (um)}}]
puts $handle [rule $widths]
dict for {key strap} $nets {
    lassign $key name layer width
    lassign $strap xs bottom top
    set xs    [lsort -real $xs]
    set pitch [expr {[llength $xs] > 1 ? ([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1) : 0.0}]
    puts $handle [table_row $widths [list $name $layer [llength $xs] [format %.2f $width] \
        [format "%.2f to %.2f" [lindex $xs 0] [lindex $xs end]] [format %.2f $pitch] \
        [format "%.2f to %.2f" $bottom $top]]]
}
puts $handle [rule $widths]
puts $handle ""

# Every signal pin
set widths {22 6 7 9 9}
puts $handle "Signal pins"
puts $handle ""
puts $handle [rule $widths]
puts $handle [table_row $widths {Pin Edge Layer {x (um)} {y (um)}}]
puts $handle [rule $widths]
foreach pin $pins {
    lassign $pin name edge layer x y
    puts $handle [table_row $widths [list "``$name``" $edge $layer [format %.2f $x] [format %.2f $y]]]
}
puts $handle [rule $widths]
close $handle

puts "pin table: [llength $pins] signal pins, [llength $supplies] supply straps, $table_file"
