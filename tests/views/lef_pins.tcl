# ============================================================================
# lef_pins.tcl : abstract LEF against the RTL ports and pin plan
# ============================================================================

set test_dir [file dirname [file normalize [info script]]]
source [file join $test_dir .. .. flow config.tcl]

lassign $argv lef_file rtl_file
set supply_layer TopMetal1
set supply_pins  {VDD POWER VSS GROUND}
set errors {}

proc fail {message} {
    puts "lef_pins: $message"
    puts "FAIL"
    exit 1
}

proc read_file {path} {
    if {![file exists $path]} {
        fail "missing file $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# ----------------------------------------------------------------------------
# RTL ports
# ----------------------------------------------------------------------------

set rtl_text [read_file $rtl_file]
# The header is taken from the parameter list's close to the first ");"
set start [string first "module $top " $rtl_text]
set open  [string first ") (" $rtl_text $start]
set close [string first ");" $rtl_text $open]
if {$start < 0 || $open < 0 || $close < 0} {
    fail "no ANSI header of module $top in $rtl_file"
}
set port_text [string range $rtl_text [expr {$open + 3}] [expr {$close - 1}]]
set rtl_ports {}
foreach line [split $port_text "\n"] {
    regsub {//.*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?$} \
            $line -> direction msb lsb name]} {
        fail "unparsed RTL port line: $line"
    }
    if {$msb eq ""} {
        dict set rtl_ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set rtl_ports "$name\[$bit\]" $direction
    }
}
if {[dict size $rtl_ports] == 0} {
    fail "no ports in $rtl_file"
}

# ----------------------------------------------------------------------------
# LEF pins and obstructions
# ----------------------------------------------------------------------------

set pins {}
set obstructions {}
set size {}
set section ""
set number 0
foreach line [split [read_file $lef_file] "\n"] {
    incr number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} continue
    set keyword [lindex $words 0]
    switch -- $keyword {
        VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - FOREIGN - CLASS - PORT {}
        MACRO {
            if {[lindex $words 1] ne $top} { fail "macro [lindex $words 1] in $lef_file" }
        }
        SIZE {
            set size [list [lindex $words 1] [lindex $words 3]]
        }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set pins $pin {direction "" use "" rects {}}
        }
        DIRECTION - USE {
            dict set pins $pin [string tolower $keyword] [lindex $words 1]
        }
        OBS {
            set section obs
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {[llength $words] != 6} { fail "unparsed LEF line $number: $line" }
            set rect [concat $layer [lrange $words 1 4]]
            if {$section eq "pin"} {
                dict with pins $pin { lappend rects $rect }
            } elseif {$section eq "obs"} {
                lappend obstructions $rect
            } else {
                fail "rectangle outside a pin or obstruction on line $number"
            }
        }
        END {
            if {$section eq "obs"} { set section "" }
        }
        default {
            fail "unparsed LEF line $number: $line"
        }
    }
}
if {[llength $size] != 2} {
    fail "no SIZE in $lef_file"
}
lassign $size width height

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Names and directions
dict for {name direction} $rtl_ports {
    if {![dict exists $pins $name]} {
        lappend errors "RTL port $name has no LEF pin"
    } elseif {[string tolower [dict get $pins $name direction]] ne $direction} {
        lappend errors "$name is [dict get $pins $name direction] in the LEF, $direction in the RTL"
    }
}
dict for {name pin} $pins {
    if {[dict exists $supply_pins $name]} {
        if {[dict get $pin use] ne [dict get $supply_pins $name]} {
            lappend errors "supply pin $name has USE [dict get $pin use]"
        }
        foreach rect [dict get $pin rects] {
            if {[lindex $rect 0] ne $supply_layer} {
                lappend errors "supply pin $name has a shape on [lindex $rect 0]"
            }
        }
        if {[llength [dict get $pin rects]] == 0} {
            lappend errors "supply pin $name has no shape"
        }
    } elseif {![dict exists $rtl_ports $name]} {
        lappend errors "LEF pin $name is no RTL port"
    }
}
foreach name [dict keys $supply_pins] {
    if {![dict exists $pins $name]} {
        lappend errors "no supply pin $name"
    }
}

# Edges and layers from the pin plan
set layer_of_edge [dict create north $pin_ver_layer south $pin_ver_layer west $pin_hor_layer east $pin_hor_layer]
set counts {}
dict for {name direction} $rtl_ports {
    if {![dict exists $pins $name]} continue
    set expected ""
    dict for {edge patterns} $pin_groups {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
        }
    }
    if {$expected eq ""} {
        lappend errors "$name is in no pin group of flow/config.tcl"
        continue
    }
    set rects [dict get $pins $name rects]
    if {[llength $rects] == 0} {
        lappend errors "$name has no shape"
        continue
    }
    foreach rect $rects {
        lassign $rect layer x1 y1 x2 y2
        set edges {}
        if {$x1 == 0}       { lappend edges west }
        if {$x2 == $width}  { lappend edges east }
        if {$y1 == 0}       { lappend edges south }
        if {$y2 == $height} { lappend edges north }
        if {$edges ne [list $expected]} {
            lappend errors "$name lies on '[join $edges]', planned $expected"
        }
        if {$layer ne [dict get $layer_of_edge $expected]} {
            lappend errors "$name is on $layer, planned [dict get $layer_of_edge $expected]"
        }
    }
    dict incr counts $expected
}

# Obstructions on every signal layer and TopMetal1, clear of the pins
set obstructed [lsort -unique [lmap rect $obstructions {lindex $rect 0}]]
foreach layer [concat $track_layers $supply_layer] {
    if {$layer ni $obstructed} {
        lappend errors "no obstruction on $layer"
    }
}
set by_layer {}
foreach rect $obstructions {
    dict lappend by_layer [lindex $rect 0] [lrange $rect 1 end]
}
dict for {name pin} $pins {
    foreach rect [dict get $pin rects] {
        lassign $rect layer x1 y1 x2 y2
        if {![dict exists $by_layer $layer]} continue
        foreach obstruction [dict get $by_layer $layer] {
            lassign $obstruction ox1 oy1 ox2 oy2
            if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
                lappend errors "an obstruction on $layer covers pin $name"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts [format "%-6s %6s  %s" edge pins layer]
foreach edge {north west east south} {
    puts [format "%-6s %6d  %s" $edge [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}] \
        [dict get $layer_of_edge $edge]]
}
puts [format "RTL ports %d, LEF pins %d, obstruction rectangles %d" \
    [dict size $rtl_ports] [dict size $pins] [llength $obstructions]]
foreach error [lrange $errors 0 19] {
    puts "lef_pins: $error"
}
if {[llength $errors] > 20} {
    puts "lef_pins: [expr {[llength $errors] - 20}] more"
}
if {[llength $errors] > 0} {
    puts "FAIL"
    exit 1
}
puts "PASS"
