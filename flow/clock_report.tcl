# ============================================================================
# clock_report.tcl : clock tree and utilization of a routed design
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

# Two threads are enough for one timing update, and the report can then run
# beside a flow stage.
set_thread_count 2

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file    [setting CLOCK_REPORT_ODB $build_dir/final.odb]
set report_file [setting CLOCK_REPORT_FILE $build_dir/reports/clock_report.rpt]
set spef_slow   [setting CLOCK_REPORT_SPEF_SLOW [file rootname $odb_file].slow.spef]
set spef_fast   [setting CLOCK_REPORT_SPEF_FAST [file rootname $odb_file].fast.spef]

# Extracted SPEF of each corner when both files are present, otherwise the
# global-routing estimate, as in the groute stage. One file alone is an error
# so that a half-written extraction is never mixed with an estimate.
set spef_found [expr {[file exists $spef_slow] + [file exists $spef_fast]}]
if {$spef_found == 1} {
    error "only one of $spef_slow and $spef_fast exists"
}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# read_sdc crashes OpenROAD once the timing graph exists, so it comes first
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef_found == 2} {
    # Each corner's file is nominal, and is read with sign-off's
    # capacitance scale for that corner (flow/corner_spef.tcl).
    source [file join $flow_dir corner_spef.tcl]
    read_corner_spefs $spef_slow slow
    read_corner_spefs $spef_fast fast
    set parasitics spef
} else {
    source $platform_dir/setRC.tcl
    foreach {corner scale} {slow 1.11 fast 0.89} {
        set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-3 * $scale}] -capacitance [expr {1.73072e-4 * $scale}]
        set_wire_rc -corner $corner -clock  -resistance [expr {2.48603e-3 * $scale}] -capacitance [expr {1.44812e-4 * $scale}]
    }
    estimate_parasitics -global_routing
    set parasitics global_route
}

# ----------------------------------------------------------------------------
# Sinks and their arrival
# ----------------------------------------------------------------------------

# Every register clock pin, latch enable and SRAM clock pin is a sink, and
# clock gates are part of the tree. The arrival of a sink is that of its
# active edge, midway between the early and the late arrival, which takes
# out the 5% derate of the SDC. It comes from the procedure that the SDC
# loads for the port budgets, so both use one mean.
# Spare flops have their clock pin on a tie cell and are counted apart.
set kind        {}
set sink_insts  {}
set sink_iterms {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {[string match spare_* [$inst getName]] && $driver ne "NULL"
        && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        incr spare_flops
        continue
    }
    dict set sink_insts [$inst getName] 1
    dict set sink_iterms [sta::sta_to_db_pin $pin] 1
    if {[[$inst getMaster] isBlock]} {
        dict set kind [get_full_name $pin] sram
    } else {
        dict set kind [get_full_name $pin] flop
    }
}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set kind [get_full_name $pin] latch
}

set clocks  {}
set arrival {}
set clocked {}
dict for {clock pins} [::clock_arrival::latencies] {
    lappend clocks $clock
    dict for {pin times} $pins {
        set name [get_full_name $pin]
        dict set clocked $name 1
        dict for {corner time} $times {
            dict lappend arrival [list $clock $corner] [list $name [dict get $kind $name] [sta::time_sta_ui $time]]
        }
    }
}

set unclocked {}
foreach name [dict keys $kind] {
    if {![dict exists $clocked $name]} {
        lappend unclocked $name
    }
}

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------

# Walks the nets from the clock port and counts what every net drives. Delay
# cells, which pad early branches, count as buffers. Only
# buffers, inverters and the clock pin of a gate are followed, so a clock
# that reaches logic or a register's data pin shows up as "other". Antenna
# diodes, which the flow puts at the SRAM pins, are passed over.
proc tree_cells {block port sink_insts sink_iterms} {
    set count [dict create buffers 0 inverters 0 gates 0 other 0]
    set seen {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [dict exists $sink_iterms $iterm]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            if {[dict exists $sink_insts $name]} {
                dict incr count other
                continue
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                dict incr count buffers
            } elseif {[string match sg13g2_inv_* $master]} {
                dict incr count inverters
            } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict incr count gates
            } else {
                dict incr count other
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set area [dict create cells 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        dict set area fill [expr {[dict get $area fill] + $size}]
    } else {
        dict set area cells [expr {[dict get $area cells] + $size}]
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc stats {values} {
    if {![llength $values]} {
        return {- - - -}
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high [expr {$high - $low}]]
}

proc number {value} {
    if {$value eq "-"} {
        return -
    }
    return [format %.3f $value]
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [format "%-12s %s" design     [$block getName]]
puts $handle [format "%-12s %s" database   [file normalize $odb_file]]
puts $handle [format "%-12s %s" parasitics $parasitics]

puts $handle "\nClock trees"
puts $handle [format "%-10s %7s %7s %7s %7s %7s %9s %7s %7s" clock sinks flops latches srams buffers inverters gates other]
foreach clock [lsort $clocks] {
    set members [dict get $arrival [list $clock slow]]
    set total [dict create flop 0 latch 0 sram 0]
    foreach member $members {
        dict incr total [lindex $member 1]
    }
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set cells [tree_cells $block $port $sink_insts $sink_iterms]
    puts $handle [format "%-10s %7d %7d %7d %7d %7d %9d %7d %7d" $clock [llength $members] \
        [dict get $total flop] [dict get $total latch] [dict get $total sram] \
        [dict get $cells buffers] [dict get $cells inverters] [dict get $cells gates] [dict get $cells other]]
}
puts $handle [format "%-10s %7d" unclocked [llength $unclocked]]
puts $handle [format "%-10s %7d" spare $spare_flops]

# The SRAM offsets are taken against the mean of the flops alone
puts $handle "\nInsertion delay (ns)"
puts $handle [format "%-10s %-6s %7s %7s %7s %7s %9s %10s %10s" clock corner min mean max skew flop_skew sram_early sram_late]
set corners {slow fast}
set offsets {}
foreach clock [lsort $clocks] {
    foreach corner $corners {
        set all   {}
        set flops {}
        set srams {}
        foreach member [dict get $arrival [list $clock $corner]] {
            lassign $member name type time
            lappend all $time
            if {$type eq "flop"} {
                lappend flops $time
            } elseif {$type eq "sram"} {
                lappend srams [list $name $time]
            }
        }
        lassign [stats $all] low mean high skew
        lassign [stats $flops] flop_low flop_mean flop_high flop_skew
        set early -
        set late  -
        foreach entry [lsort -index 0 $srams] {
            lassign $entry name time
            set offset [expr {$time - $flop_mean}]
            lappend offsets [list $name $clock $corner $time $offset]
            if {$early eq "-" || $offset < $early} {
                set early $offset
            }
            if {$late eq "-" || $offset > $late} {
                set late $offset
            }
        }
        puts $handle [format "%-10s %-6s %7s %7s %7s %7s %9s %10s %10s" $clock $corner \
            [number $low] [number $mean] [number $high] [number $skew] [number $flop_skew] \
            [number $early] [number $late]]
    }
}

puts $handle "\nSRAM arrival (ns)"
puts $handle [format "%-24s %-10s %-6s %8s %8s" pin clock corner arrival offset]
foreach entry $offsets {
    lassign $entry name clock corner time offset
    puts $handle [format "%-24s %-10s %-6s %8.3f %8.3f" $name $clock $corner $time $offset]
}

puts $handle "\nUnclocked sinks"
puts $handle pin
foreach name [lsort $unclocked] {
    puts $handle $name
}

# Design utilization counts cells and macros over the core, as the
# floorplan's 54% does.
set cells  [dict get $area cells]
set fill   [dict get $area fill]
set macros [dict get $area macros]
puts $handle "\nUtilization"
puts $handle [format "%-28s %14s" figure value]
foreach {figure value} [list \
    die_width_um               $die_width \
    die_height_um              $die_height \
    core_width_um              $core_width \
    core_height_um             $core_height \
    core_area_um2              $core_area \
    cell_area_um2              $cells \
    fill_area_um2              $fill \
    macro_area_um2             $macros \
    cell_utilization_pct       [expr {100.0 * $cells / $core_area}] \
    cell_fill_utilization_pct  [expr {100.0 * ($cells + $fill) / $core_area}] \
    design_utilization_pct     [expr {100.0 * ($cells + $macros) / $core_area}] \
    design_fill_utilization_pct [expr {100.0 * ($cells + $fill + $macros) / $core_area}]] {
    puts $handle [format "%-28s %14.2f" $figure $value]
}
close $handle

puts "clock report written to $report_file"
