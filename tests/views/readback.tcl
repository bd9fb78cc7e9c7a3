# ============================================================================
# readback.tcl : hand-off views against the block's flat timing
# ============================================================================

set test_dir [file dirname [file normalize [info script]]]
source [file join $test_dir .. .. flow views_corners.tcl]

set step      $::env(READBACK_STEP)
set tolerance 0.050

proc fail {message} {
    puts "readback: $message"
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

# Worst setup and hold slack of every port but the clock sources
proc write_port_slacks {path title} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set rows {}
    foreach object [get_ports *] {
        set port [get_full_name $object]
        if {$port in $clock_ports} continue
        set row [list $port [get_property $object direction]]
        foreach side {slack_max slack_min} {
            set slack [get_property $object $side]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                set slack -
            }
            lappend row $slack
        }
        lappend rows [join $row "\t"]
    }
    set handle [open $path w]
    puts $handle "# $title"
    puts $handle [join [lsort -dictionary $rows] "\n"]
    close $handle
}

# ----------------------------------------------------------------------------
# Flat timing of the routed block
# ----------------------------------------------------------------------------

if {$step eq "flat"} {
    set corner $::env(VIEWS_CORNER)
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $build_dir/final.v
    link_design $top
    read_view_spef $build_dir/final.spef $corner

    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]

    write_port_slacks $::env(READBACK_OUT) "flat $corner"
    exit 0
}

# ----------------------------------------------------------------------------
# Black box from the views
# ----------------------------------------------------------------------------

# A port budget that names a register inside the block is moved onto the
# block's clock pin, plus the view's insertion delay: early for min and late
# for max, added at inputs and taken off at outputs.
proc chip_delay {command arguments} {
    global insertion
    if {"-reference_pin" ni $arguments} {
        return [views_$command {*}$arguments]
    }
    set clock ""
    set side  ""
    set edge  rise
    set delay ""
    set kept  {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock         { set clock [lindex $arguments [incr i]]; lappend kept -clock $clock }
            -reference_pin { incr i }
            -max - -min    { set side [string range $word 1 end]; lappend kept $word }
            -clock_fall    { set edge fall; lappend kept $word }
            default {
                if {$delay eq "" && [string is double -strict $word]} {
                    set delay $word
                } else {
                    lappend kept $word
                }
            }
        }
    }
    if {$clock eq "" || $side eq "" || $delay eq ""} {
        fail "budget without clock, side or value: $command $arguments"
    }
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    if {![dict exists $insertion $source ${side}_$edge]} {
        fail "no ${side}_clock_tree_path $edge on pin $source of the Liberty view"
    }
    set shift [dict get $insertion $source ${side}_$edge]
    if {$command eq "set_output_delay"} {
        set shift [expr {-$shift}]
    }
    views_$command [expr {$delay + $shift}] -reference_pin [get_pins u_spp/$source] {*}$kept
    incr ::budget_count
}

if {$step eq "block"} {
    set corner   $::env(VIEWS_CORNER)
    set lib_file $::env(VIEWS_LIB)
    set sdc_file $::env(VIEWS_SDC)

    # Kit cells for the SDC's driving cell, and the block as a black box
    set lib_text [read_file $lib_file]
    read_liberty [lindex [corner_libs $corner] 0]
    read_liberty $lib_file
    read_verilog $test_dir/readback_top.v
    link_design readback_top
    if {[get_full_name [get_lib_cells -quiet */$top]] eq ""} {
        fail "$top is not a Liberty cell in $lib_file"
    }

    # Insertion delay of each clock pin
    set insertion {}
    foreach clock_pin $view_clocks {
        if {![regexp [format {pin\("%s"\) \{(.*?)\n    \}} $clock_pin] $lib_text -> pin_text]} {
            fail "no pin $clock_pin in $lib_file"
        }
        foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} $pin_text] {
            if {![regexp {timing_type : (min|max)_clock_tree_path} $group -> side]} continue
            foreach edge {rise fall} {
                if {[regexp [format {cell_%s\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $edge] $group -> value]} {
                    dict set insertion $clock_pin ${side}_$edge $value
                }
            }
        }
    }

    # Constraints from the SDC view, one command at a time
    rename set_input_delay  views_set_input_delay
    rename set_output_delay views_set_output_delay
    proc set_input_delay  {args} { chip_delay set_input_delay $args }
    proc set_output_delay {args} { chip_delay set_output_delay $args }

    set ::budget_count 0
    set sdc_text [string map [list "\\\n" " "] [read_file $sdc_file]]
    foreach line [split $sdc_text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![info complete $line]} {
            fail "unparsed SDC line: $line"
        }
        regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin block} line
        if {[regexp {get_(pins|cells|nets)} $line]} {
            fail "SDC view names an object inside the block: $line"
        }
        if {[regexp {^(create_generated_clock|set_clock_groups|set_clock_latency|set_disable_timing)} $line]} {
            fail "no rule for this command in the black box: $line"
        }
        if {[regexp {^current_design} $line]} continue
        if {[catch {uplevel #0 $line} message]} {
            fail "SDC line failed: $line ($message)"
        }
    }
    if {$::budget_count == 0} {
        fail "no port budget in $sdc_file"
    }
    set_propagated_clock [all_clocks]

    write_port_slacks $::env(READBACK_OUT) "block $corner [file tail $lib_file]"
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc read_table {path} {
    set rows {}
    foreach line [split [read_file $path] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 4} {
            fail "unparsed line in $path: $line"
        }
        dict set rows [lindex $fields 0] [lrange $fields 1 end]
    }
    if {[dict size $rows] == 0} {
        fail "no ports in $path"
    }
    return $rows
}

if {$step eq "compare"} {
    set flat  [read_table $::env(READBACK_FLAT)]
    set block [read_table $::env(READBACK_BLOCK)]
    set ports [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $block]]]

    set misses 0
    set compared 0
    set worst {setup 0.0 hold 0.0}
    set worst_port {setup - hold -}
    puts [format "%-22s %-6s %9s %9s %8s   %9s %9s %8s  %s" \
        port dir "flat su" "view su" diff "flat ho" "view ho" diff result]
    foreach port $ports {
        if {![dict exists $flat $port] || ![dict exists $block $port]} {
            puts [format "%-22s %-6s %s" $port - "missing on one side"]
            incr misses
            continue
        }
        lassign [dict get $flat $port]  direction flat_setup flat_hold
        lassign [dict get $block $port] block_direction block_setup block_hold
        set row [list $port $direction]
        set result ok
        if {$direction ne $block_direction} {
            set result "direction $block_direction"
        }
        foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] block_slack [list $block_setup $block_hold] {
            if {$flat_slack eq "-" && $block_slack eq "-"} {
                lappend row - - -
                continue
            }
            if {$flat_slack eq "-" || $block_slack eq "-"} {
                lappend row $flat_slack $block_slack -
                set result "$check untimed on one side"
                continue
            }
            set diff [expr {$block_slack - $flat_slack}]
            incr compared
            if {abs($diff) > abs([dict get $worst $check])} {
                dict set worst $check $diff
                dict set worst_port $check $port
            }
            if {abs($diff) > $tolerance} {
                set result "$check off"
            }
            lappend row [format %.3f $flat_slack] [format %.3f $block_slack] [format %+.3f $diff]
        }
        if {$result ne "ok"} {
            incr misses
        }
        puts [format "%-22s %-6s %9s %9s %8s   %9s %9s %8s  %s" {*}$row $result]
    }

    puts ""
    puts [format "ports %d, slacks compared %d, tolerance %.0f ps" [llength $ports] $compared [expr {$tolerance * 1000}]]
    foreach check {setup hold} {
        puts [format "worst %-5s difference %+.1f ps (%s)" $check \
            [expr {[dict get $worst $check] * 1000}] [dict get $worst_port $check]]
    }
    if {$compared == 0} {
        fail "no slack compared"
    }
    if {$misses > 0} {
        puts "readback: $misses ports differ"
        puts "FAIL"
        exit 1
    }
    puts "PASS"
    exit 0
}

fail "unknown READBACK_STEP '$step'"
