# ============================================================================
# power.tcl : netlist power of one activity run
# ============================================================================

set run     $::env(POWER_RUN)
set out_dir $::env(POWER_OUT)

source [file join [file dirname [info script]] power_setup.tcl]

# ----------------------------------------------------------------------------
# Pass-through traffic
# ----------------------------------------------------------------------------

# Mean toggle rate of the pass-through bus at both edges of the block
set passthrough {}
foreach pattern {pt_in_data* pt_out_data*} {
    set sum   0.0
    set ports [get_ports $pattern]
    foreach port $ports {
        set sum [expr {$sum + [lindex [get_property $port activity] 0]}]
    }
    lappend passthrough [expr {[llength $ports] ? $sum / [llength $ports] : 0.0}]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_power -digits 4 > $out_dir/$run.power.rpt
report_power -instances [get_cells -filter "ref_name == sg13g2_slgcp_1"] -digits 4 > $out_dir/$run.gates.rpt

# Written under a temporary name, so an aborted run leaves no result file
set results [open $out_dir/$run.power.txt.part w]
puts $results [format "%-20s %s" run $run]
puts $results [format "%-20s %s %s" parasitics $parasitics $parasitics_file]
puts $results [format "%-20s %s" clock_tree $clock_tree]
puts $results [format "%-20s %d" unannotated_drivers $unannotated_drivers]
puts $results [format "%-20s %d" annotated_pins $annotated_pins]
puts $results [format "%-20s %d" unannotated_pins $unannotated_pins]
puts $results [format "%-20s %.6e" passthrough_in [lindex $passthrough 0]]
puts $results [format "%-20s %.6e" passthrough_out [lindex $passthrough 1]]

# The list holds internal, switching, leakage and total for the design and
# then for the sequential, combinational, clock, macro and pad groups
set design_power [sta::design_power [sta::cmd_scene]]
set fields {internal switching leakage total}
set index 0
foreach group {total sequential combinational clock macro pad} {
    foreach field $fields {
        puts $results [format "%-20s %.6e" ${group}_$field [lindex $design_power $index]]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Clock nets for the tree estimate
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_nets {}
if {$clock_tree eq "estimate"} {
    foreach port {clk ring_clk} {
        lappend clock_nets [$block findNet $port] port
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend clock_nets [[$inst findITerm GCLK] getNet] gate
        }
    }
}

# One line per clock net: driver kind, sinks, sink pin capacitance, sink
# spread and the toggle rate seen at the first sink
foreach {net kind} $clock_nets {
    set name  [$net getName]
    set sinks 0
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    set probe {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
        if {$probe eq ""} {
            set probe "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$sinks == 0} continue

    set sta_net   [get_nets $name]
    set pin_cap   [sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max]
    set activity  [get_property [get_pins $probe] activity]
    puts $results [format "clock_net %-60s %-4s %6d %.6e %9.2f %9.2f %.6e" \
        $name $kind $sinks $pin_cap [expr {$x_max - $x_min}] [expr {$y_max - $y_min}] [lindex $activity 0]]
}

# ----------------------------------------------------------------------------
# Flops behind clock gates
# ----------------------------------------------------------------------------

# A clock net is gated when a clock gate drives it directly or through a
# chain of buffers and inverters of the tree
proc clock_source {net} {
    global source_of
    if {[info exists source_of($net)]} {
        return $source_of($net)
    }
    set source port
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            set source gate
            break
        }
        set inputs {}
        set outputs 0
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
            if {[$pin isOutputSignal]} { incr outputs }
        }
        set source other
        if {[llength $inputs] == 1 && $outputs == 1} {
            set upstream [[lindex $inputs 0] getNet]
            if {$upstream ne "NULL"} {
                set source [clock_source $upstream]
            }
        }
        break
    }
    set source_of($net) $source
    return $source
}

# Unused spare flops have their clock on a tie cell
proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq "sg13g2_slgcp_1"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    if {[string match spare_* [$inst getName]] && [tied [$clock_pin getNet]]} continue
    incr flops
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    if {[clock_source $net] eq "gate"} {
        incr gated
    }
}
puts $results [format "%-20s %d" flops $flops]
puts $results [format "%-20s %d" gated_flops $gated]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]

proc clock_outputs_only {inst} {
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $outputs] == 0} {
        return 0
    }
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            return 0
        }
    }
    return 1
}

proc power_sum {insts} {
    global scene
    set sum {0.0 0.0 0.0 0.0}
    foreach inst $insts {
        set sum [lmap total $sum part [sta::instance_power $inst $scene] {expr {$total + $part}}]
    }
    return $sum
}

# Cells of the clock group, counted so the check can show that the group
# holds nothing but the tree's buffers, delay cells (the branch padding of
# flow/clock_balance.tcl) and inverters and the clock gates
set clock_buffers {}
set clock_gates   {}
foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_* sg13g2_slgcp_1} {
    foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" *] {
        if {![clock_outputs_only $inst]} continue
        if {$pattern eq "sg13g2_slgcp_1"} {
            lappend clock_gates $inst
        } else {
            lappend clock_buffers $inst
        }
    }
}
set clock_cells_total [lindex [power_sum [concat $clock_buffers $clock_gates]] 3]

# Flops and latches of the sequential group, without the SRAM macros
set registers {}
foreach inst [all_registers -cells] {
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
    if {[clock_outputs_only $inst]} continue
    lappend registers $inst
}
set register_total [lindex [power_sum $registers] 3]

# Spare cells, tied off, so nearly all of it is leakage
set spares      [get_cells -quiet spare_*]
set spare_total [lindex [power_sum $spares] 3]

# OpenSTA puts the internal power of a flop's clock pin in the sequential
# group. It is isolated by setting every other pin of the flops and latches
# to zero toggles at its own duty, which keeps the clock pin's when states.
# Every activity is read before the first is set, because a read after a set
# propagates the whole design again. The activities are left changed, so
# this section comes last.
set quiet_pins {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} continue
        lappend quiet_pins $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet_pins {
    set_power_activity -pins $pin -density 0 -duty $duty
}
lassign [power_sum $registers] clock_pin_internal clock_pin_switching

puts $results [format "%-20s %d" clock_buffers [llength $clock_buffers]]
puts $results [format "%-20s %d" clock_gates [llength $clock_gates]]
puts $results [format "%-20s %.6e" clock_cells_total $clock_cells_total]
puts $results [format "%-20s %d" registers [llength $registers]]
puts $results [format "%-20s %.6e" register_total $register_total]
puts $results [format "%-20s %.6e" clock_pin_internal $clock_pin_internal]
puts $results [format "%-20s %.6e" clock_pin_switching $clock_pin_switching]
puts $results [format "%-20s %d" spare_cells [llength $spares]]
puts $results [format "%-20s %.6e" spare_total $spare_total]
close $results
file rename -force $out_dir/$run.power.txt.part $out_dir/$run.power.txt
