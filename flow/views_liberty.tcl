# ============================================================================
# views_liberty.tcl : block timing view at one corner
# ============================================================================

source [file join [file dirname [info script]] views_corners.tcl]
set_thread_count $views_threads

set corner   $::env(VIEWS_CORNER)
set lib_file $::env(VIEWS_LIB)
set raw_file $lib_file.raw

read_db $build_dir/final.odb
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
# Each view is timed on its corner's parasitics as sign-off scales them
# (flow/corner_spef.tcl); until 1.1 both read the nominal file.
read_view_spef $build_dir/final.spef $corner
set cap_scale [dict get $corner_cap_scale [dict get $view_corners $corner parasitics]]

# ----------------------------------------------------------------------------
# Constraints without port drive and load
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# and adds an input port's set_load to that pin's capacitance, which the chip
# then loads a second time. Both commands are only recorded while the
# functional SDC is read, and given again once the model is written. The
# derates are recorded too, to be set again after the nominal pass.
set port_calls   {}
set derate_calls {}
rename set_driving_cell  views_set_driving_cell
rename set_load          views_set_load
rename set_timing_derate views_set_timing_derate
proc set_driving_cell {args} {
    lappend ::port_calls [list set_driving_cell $args]
}
proc set_load {args} {
    lappend ::port_calls [list set_load $args]
}
proc set_timing_derate {args} {
    lappend ::derate_calls $args
    views_set_timing_derate {*}$args
}
set ::clock_tree_built 1
read_sdc $func_sdc
foreach command {set_driving_cell set_load set_timing_derate} {
    rename $command {}
    rename views_$command $command
}
set_propagated_clock [all_clocks]

# The clock ports keep their driving cell and load while the model is
# written. An ideal clock port gives the root buffer a sharp edge where the
# block, driven as the SDC drives it, sees a 0.3 ns slew at the slow corner,
# and the clock-to-output arcs then came out 85 ps early against flat timing.
# The driver's own nominal delay, which the chip replaces with its own, is
# taken off those arcs below, and the load off the clock pins' capacitance.
set clock_drive_calls 0
foreach call $port_calls {
    lassign $call command arguments
    if {$command ni {set_driving_cell set_load}} continue
    set ports {}
    foreach port [lindex $arguments end] {
        if {[get_full_name $port] in $view_clocks} {
            lappend ports $port
        }
    }
    if {[llength $ports] > 0} {
        $command {*}[lrange $arguments 0 end-1] $ports
        if {$command eq "set_driving_cell"} {
            incr clock_drive_calls
        }
    }
}
if {$clock_drive_calls == 0} {
    error "the SDC gives no driving cell for the clock ports $view_clocks"
}

proc first_load {port_pin} {
    set load ""
    set connected [$port_pin connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {$pin ne $port_pin} {
            set load $pin
            break
        }
    }
    $connected finish
    return $load
}

# A port load reaches a net's reduced parasitics only if it is set before
# the net is first timed. The SDC's at_mean_arrival has timed the block, so
# the parasitics are read again. write_timing_model sets the port loads aside
# before it times the block, so the clock port nets are timed here, with
# their load. Without both steps the clk net stayed 20 fF light and every clk
# arc came out 34 ps short.
read_view_spef $build_dir/final.spef $corner

set clock_port_load {}
foreach clock $view_clocks {
    set port [get_ports $clock]
    set load [sta::capacitance_sta_ui \
        [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
    dict set clock_port_load $clock $load
    set arrival [get_property [first_load [sta::get_port_pin $port]] arrival_max_rise]
    puts [format "%-9s port load %.4f pF, %.4f ns at the first load" $clock $load $arrival]
}

# Delay of each input's driving cell into its net and pins as one lumped
# load, and the arrival at its loads, by side and edge. The chip drives the
# view's pin so, without the block's own port wire, which the flat timing and
# the view's arcs both carry. Under lumped_cap every load of a net has the
# same arrival. The arrivals are brought up to date first, because a port
# pin's own arrival is not when it alone is asked for.
proc port_driver_delays {} {
    set_delay_calculator lumped_cap
    sta::find_timing
    set delays   {}
    set arrivals {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set port_pin [sta::get_port_pin $port]
        set load     [first_load $port_pin]
        if {$load eq ""} continue
        foreach side {min max} {
            foreach edge {rise fall} {
                set start   [get_property $port_pin arrival_${side}_$edge]
                set arrival [get_property $load arrival_${side}_$edge]
                if {![string is double -strict $start] || abs($start) > 1e6} continue
                if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
                dict set delays   $name ${side}_$edge [expr {$arrival - $start}]
                dict set arrivals $name ${side}_$edge $arrival
            }
        }
    }
    set_delay_calculator dmp_ceff_elmore
    puts "driver delays of [dict size $delays] inputs"
    return [list $delays $arrivals]
}

# Arrival at each clock port's loads, the clock edge plus its driver's delay
proc clock_pin_arrivals {arrivals} {
    global view_clocks
    set clock_arrivals {}
    foreach clock $view_clocks {
        if {![dict exists $arrivals $clock max_rise]} {
            error "no load on clock port $clock"
        }
        dict set clock_arrivals $clock [dict get $arrivals $clock]
    }
    return $clock_arrivals
}

# ----------------------------------------------------------------------------
# Model and its nominal required times
# ----------------------------------------------------------------------------

# write_timing_model gives the same arcs with and without set_timing_derate,
# and times them with no driver at the inputs. Delay arcs can stay so,
# because the chip derates them with its own cells and drives the pins
# itself, but no chip derate or drive reaches a setup or hold value. Each
# input's required time is taken twice, nominal without drive as the model
# sees it, and as sign-off sees it, and the difference goes into the input's
# setup and hold values.
proc input_required_times {{drivers {}}} {
    set times {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set pin  [sta::get_port_pin $port]
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set slack   [get_property $pin slack_${side}_$edge]
                set arrival [get_property $pin arrival_${side}_$edge]
                if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                set required [expr {$side eq "max" ? $slack + $arrival : $arrival - $slack}]
                if {[dict exists $drivers $name ${side}_$edge]} {
                    set required [expr {$required + [dict get $drivers $name ${side}_$edge]}]
                }
                dict set times $name ${check}_$edge $required
            }
        }
    }
    return $times
}

write_timing_model -library_name kokomo_spp_$corner -cell_name $top $raw_file

set_timing_derate -early 1.0
set_timing_derate -late  1.0
set nominal_required [input_required_times]

# Nominal delay of the clock ports' drivers, inside every clock-to-output arc
set nominal_clock_pin [clock_pin_arrivals [lindex [port_driver_delays] 1]]
foreach clock $view_clocks {
    puts [format "%-9s driver %.4f ns nominal, taken off its clock-to-output arcs" \
        $clock [dict get $nominal_clock_pin $clock max_rise]]
}

# ----------------------------------------------------------------------------
# Sign-off conditions
# ----------------------------------------------------------------------------

foreach call $derate_calls {
    set_timing_derate {*}$call
}

# Supply ports are left out: set_load on one of them, once the timing graph
# is built, stops OpenROAD with a segmentation fault.
set block [ord::get_db_block]
foreach call $port_calls {
    lassign $call command arguments
    set ports {}
    foreach port [lindex $arguments end] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
        lappend ports $port
    }
    if {[llength $ports] > 0} {
        $command {*}[lrange $arguments 0 end-1] $ports
    }
}
read_view_spef $build_dir/final.spef $corner

# A port's arrival is taken before its driving cell, so the required time
# there includes the driver's delay, which the chip's own driver replaces.
# The clock drivers' delay is taken off the insertion and constraint values
# below.
lassign [port_driver_delays] signoff_driver signoff_arrival
set clock_pin_arrival [clock_pin_arrivals $signoff_arrival]
foreach clock $view_clocks {
    puts [format "%-9s driver %.4f ns late" $clock [dict get $clock_pin_arrival $clock max_rise]]
}

# The port budgets are set against each clock's mean arrival, at the register
# whose arrival is nearest to it. Its early and late arrival become the
# clock's min and max_clock_tree_path, in place of write_timing_model's range
# over every sink, so that the chip can place its budgets from the view.
set insertion {}
foreach clock $view_clocks {
    set mean [mean_clock_arrival $clock]
    set best_offset ""
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set offset [expr {abs(($early + $late) / 2.0 - $mean)}]
        if {$best_offset eq "" || $offset < $best_offset} {
            set best_offset $offset
            set best_pin    $pin
        }
    }
    if {$best_offset eq ""} {
        error "no register of $clock has a clock arrival"
    }
    dict set insertion $clock pin [get_full_name $best_pin]
    foreach side {min max} {
        foreach edge {rise fall} {
            dict set insertion $clock ${side}_$edge [expr {[get_property $best_pin arrival_${side}_$edge] \
                - [dict get $clock_pin_arrival $clock ${side}_$edge]}]
        }
    }
    puts [format "%-9s mean %.4f ns, reference %s" $clock $mean [dict get $insertion $clock pin]]
}

set signoff_required [input_required_times $signoff_driver]

# Inputs bounded by set_max_delay -ignore_clock_latency (the resets, and a
# scan input whose first flop is on the other clock) get a setup value
# without the capture latency, which write_timing_model subtracts. Read with
# the SDC's own bound at the chip, the view then gives the block's slack.
set bounded {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_path_delay]} continue
    set port  [get_full_name [get_property $path_end startpoint]]
    set bound [sta::time_sta_ui [expr {[$path_end data_required_time] + [$path_end margin]}]]
    if {[dict exists $bounded $port] && abs([dict get $bounded $port] - $bound) > 1e-6} {
        error "$port has two path delay bounds, [dict get $bounded $port] and $bound ns"
    }
    dict set bounded $port $bound
}
dict for {port bound} $bounded {
    puts [format "%-12s bounded at %.3f ns" $port $bound]
}

# Nominal arrival at each output with its port load, which the
# clock-to-output arcs are matched to below. Read at the SDC's load, with
# linear interpolation between 1 and 94 fF, write_timing_model's tables came
# out up to 2 ps short of it.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
sta::find_timing
set output_arrival {}
set output_load    {}
set output_spread  0.0
foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin  [sta::get_port_pin $port]
    foreach edge {rise fall} {
        set late  [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {![string is double -strict $late] || abs($late) > 1e6} continue
        dict set output_arrival $name $edge $late
        set output_spread [expr {max($output_spread, $late - $early)}]
    }
    dict set output_load $name [sta::capacitance_sta_ui \
        [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
}
# One table serves both sides, so an output whose early path is shorter than
# its late one is optimistic for hold in the view.
puts [format "outputs: nominal early and late arrivals differ by up to %.1f ps" [expr {$output_spread * 1000}]]

# ----------------------------------------------------------------------------
# Post-processing
# ----------------------------------------------------------------------------

set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

proc clock_tree_group {kind rise fall} {
    return [list \
        "      timing() \{" \
        "        timing_sense : positive_unate;" \
        "        timing_type : ${kind}_clock_tree_path;" \
        "        cell_rise(scalar) \{" \
        "          values(\"[format %.5f $rise]\");" \
        "        \}" \
        "        cell_fall(scalar) \{" \
        "          values(\"[format %.5f $fall]\");" \
        "        \}" \
        "      \}"]
}

# New setup or hold value of one input, in place of the model's
proc constraint_value {pin check edge clock_edge related value} {
    global nominal_required signoff_required bounded clock_pin_arrival
    set key ${check}_$edge
    if {![dict exists $signoff_required $pin $key] || ![dict exists $nominal_required $pin $key]} {
        puts "no $check required time at $pin ($edge), value kept"
        return $value
    }
    set signoff [dict get $signoff_required $pin $key]
    set nominal [dict get $nominal_required $pin $key]
    if {$check eq "setup" && [dict exists $bounded $pin]} {
        return [expr {[dict get $bounded $pin] - $signoff}]
    }
    if {$check eq "setup"} {
        set clock_pin [dict get $clock_pin_arrival $related min_$clock_edge]
        return [expr {$value + $nominal - ($signoff - $clock_pin)}]
    }
    set clock_pin [dict get $clock_pin_arrival $related max_$clock_edge]
    return [expr {$value + ($signoff - $clock_pin) - $nominal}]
}

proc table_value {index values load} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Clock-to-output arc without the clock port driver's nominal delay, moved
# to the output's nominal arrival at the pin's and port's load
proc output_arc {group pin} {
    global nominal_clock_pin output_arrival output_load pin_capacitance arc_moves shifted
    set text [join $group "\n"]
    if {![regexp {related_pin : "([^"]+)";} $text -> related]} {
        error "no related pin in a clock-to-output group of $pin"
    }
    if {![dict exists $nominal_clock_pin $related]} {
        error "clock-to-output group of $pin is related to $related, which is not a view clock"
    }
    regexp {timing_type : (rising|falling)_edge;} $text -> clock_edge
    set driver [dict get $nominal_clock_pin $related max_[expr {$clock_edge eq "rising" ? "rise" : "fall"}]]
    if {[dict exists $arc_moves $pin]} {
        error "$pin has clock-to-output arcs from two clocks"
    }
    set load [expr {$pin_capacitance + [dict get $output_load $pin]}]
    set result {}
    set in_delay 0
    set index {}
    foreach line $group {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
            set in_delay [expr {$table in {cell_rise cell_fall}}]
            set index {}
        }
        if {$in_delay && [regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
            set index [lmap number [split $numbers ,] {string trim $number}]
        }
        if {$in_delay && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
            set edge [string range $table 5 end]
            if {![dict exists $output_arrival $pin $edge]} {
                error "no nominal $edge arrival at output $pin"
            }
            set values [split $values ,]
            set move [expr {[dict get $output_arrival $pin $edge] - $driver - [table_value $index $values $load]}]
            dict lappend arc_moves $pin $move
            set values [lmap value $values {
                set delay [expr {$value + $move}]
                if {$delay <= 0} {
                    error "clock-to-output arc of $pin is not positive once moved ($value ns)"
                }
                format %.5f $delay
            }]
            set line $head[join $values ,]$tail
            incr shifted
            set in_delay 0
        }
        lappend result $line
    }
    return $result
}

proc input_constraints {group pin} {
    global changed
    set text [join $group "\n"]
    if {[regexp {timing_type : (rising|falling)_edge;} $text]} {
        return [output_arc $group $pin]
    }
    if {![regexp {timing_type : (setup|hold)_(rising|falling);} $text -> check clock_edge]} {
        return $group
    }
    if {![regexp {related_pin : "([^"]+)";} $text -> related]} {
        error "no related pin in a $check group of $pin"
    }
    set clock_edge [expr {$clock_edge eq "rising" ? "rise" : "fall"}]
    set result {}
    set edge ""
    foreach line $group {
        if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
            lappend result $line
            continue
        }
        if {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
            set values [lmap value [split $values ,] {
                format %.5f [constraint_value $pin $check $edge $clock_edge $related $value]
            }]
            set line $head[join $values ,]$tail
            incr changed
            set edge ""
        }
        lappend result $line
    }
    return $result
}

set handle [open $raw_file]
set raw_lines [split [read $handle] "\n"]
close $handle

# Sink range from write_timing_model, kept for the header
set sink_range {}
set pin ""
set in_tree 0
foreach line $raw_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        set in_tree 0
    }
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
        set in_tree 1
    }
    if {$in_tree && [regexp {values\("([^"]+)"\)} $line -> value]} {
        dict lappend sink_range $pin $value
    }
}

# Area, input constraints, and clock tree groups at the end of each clock pin
set out_lines {}
set pin ""
set depth 0
set inserted {}
set unloaded {}
set arc_moves {}
set pin_capacitance 0.0
set area_set 0
set changed 0
set shifted 0
foreach line $raw_lines {
    set change [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]

    if {[info exists group]} {
        lappend group $line
        incr depth $change
        if {$depth == $group_depth} {
            if {[lsearch -regexp $group {timing_type : (min|max)_clock_tree_path}] < 0} {
                lappend out_lines {*}[input_constraints $group $pin]
            }
            unset group
        }
        continue
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set group_depth $depth
        incr depth $change
        continue
    }

    if {[regexp {^\s*area\s*:\s*[-0-9.eE+]+\s*;?\s*$} $line]} {
        set line [format "    area : %.3f;" $die_area]
        set area_set 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin $name
        set pin_depth $depth
    }
    if {$pin ne "" && [regexp {^(\s*capacitance : )([-0-9.eE+]+)(;.*)$} $line -> head value tail]} {
        set pin_capacitance $value
        if {[dict exists $clock_port_load $pin]} {
            set line $head[format %.4f [expr {$value - [dict get $clock_port_load $pin]}]]$tail
            lappend unloaded $pin
        }
    }
    incr depth $change
    if {$pin ne "" && $depth == $pin_depth} {
        if {[dict exists $insertion $pin]} {
            lappend out_lines {*}[clock_tree_group min \
                [dict get $insertion $pin min_rise] [dict get $insertion $pin min_fall]]
            lappend out_lines {*}[clock_tree_group max \
                [dict get $insertion $pin max_rise] [dict get $insertion $pin max_fall]]
            lappend inserted $pin
        }
        set pin ""
    }
    lappend out_lines $line
}

if {$changed == 0} {
    error "no setup or hold value in $raw_file"
}
if {$shifted == 0} {
    error "no clock-to-output arc in $raw_file"
}
set moves [concat {*}[dict values $arc_moves]]
puts [format "clock-to-output arcs of %d outputs moved by %+.1f to %+.1f ps at the port load" \
    [dict size $arc_moves] [expr {[tcl::mathfunc::min {*}$moves] * 1000}] [expr {[tcl::mathfunc::max {*}$moves] * 1000}]]
if {!$area_set} {
    error "no area attribute in $raw_file"
}
foreach clock $view_clocks {
    if {$clock ni $inserted || $clock ni $unloaded} {
        error "clock pin $clock or its capacitance not found in $raw_file"
    }
}

# ----------------------------------------------------------------------------
# Written view
# ----------------------------------------------------------------------------

set title [file tail $lib_file]
set rule [string repeat = 76]
set header [list \
    "/* $rule" \
    "   $title : kokomo_spp timing view at $corner" \
    "   $rule" \
    "" \
    "   Generated by 'make views' (flow/views_liberty.tcl) from final.odb and" \
    "   final.spef, whose capacitance is scaled by $cap_scale at this corner as" \
    "   sign-off scales it. Do not edit." \
    "" \
    "   Area is the outline's. Clock insertion (min and max_clock_tree_path) is" \
    "   the early and late arrival at the register nearest the clock's mean" \
    "   arrival, against which the port budgets are set. Setup and hold values" \
    "   include the block's timing derates, input drive and load, which" \
    "   write_timing_model leaves out. Inputs under set_max_delay" \
    "   -ignore_clock_latency ([join [dict keys $bounded] {, }]) have a setup value" \
    "   without the capture latency, to be read with that bound. Delay arcs are" \
    "   nominal and take the chip's derate. Clock-to-output arcs are timed with" \
    "   the clock port driven and loaded as the SDC drives and loads it, less" \
    "   that driver's nominal delay into a lumped load, and give the block's" \
    "   nominal arrival at the SDC's port load. Range over every sink:"]
foreach clock $view_clocks {
    if {![dict exists $sink_range $clock]} {
        lappend header [format "     %-9s not given by write_timing_model" $clock]
        continue
    }
    set driver [dict get $nominal_clock_pin $clock max_rise]
    set values [lmap value [dict get $sink_range $clock] {expr {$value - $driver}}]
    lappend header [format "     %-9s %.3f to %.3f ns, less the driver's %.3f ns" $clock \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $driver]
}
lappend header "*/" ""

set handle [open $lib_file w]
puts -nonewline $handle [join [concat $header $out_lines] "\n"]
close $handle
