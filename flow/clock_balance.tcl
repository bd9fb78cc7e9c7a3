# ============================================================================
# clock_balance.tcl : pads early clock branches into a window
# ============================================================================

# Slow-corner arrival of every clock sink of a clock, in ns, by dbITerm
proc sink_arrivals {clock} {
    set found {}
    dict for {name pins} [::clock_arrival::latencies] {
        if {$name ne $clock} continue
        dict for {pin corners} $pins {
            dict set found [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e9}]
        }
    }
    return $found
}

proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_*lgcp_* $master]}]
}

proc gate_cell {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Smallest need of any sink below a net, and of each load: {net need}
proc below_need {net needs} {
    upvar $needs need_of
    set least 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $need_of $iterm]} {
            set least [expr {min($least, [dict get $need_of $iterm])}]
            continue
        }
        set inst [$iterm getInst]
        if {![tree_cell $inst]} continue
        if {[[$iterm getMTerm] getName] ni {A CLK}} continue
        set child [tree_output $inst]
        if {$child eq "NULL"} continue
        set value [below_need $child need_of]
        dict set need_of $iterm $value
        set least [expr {min($least, $value)}]
    }
    return $least
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Chain of cells ahead of the given loads, nearest the loads first: a buffer
# where the loads are sinks, since a delay cell's slow edge would reach the
# flops, then delay cells for the rest.
proc chain_cells {need sinks {buffers_only 0}} {
    if {$need > 3.0} {
        error "clock pad of $need ns asked for"
    }
    if {$buffers_only} {
        set cells {}
        while {$need > 0.07} {
            lappend cells sg13g2_buf_2
            set need [expr {$need - 0.14}]
        }
        return $cells
    }
    set steps {
        sg13g2_dlygate4sd3_1 0.60
        sg13g2_dlygate4sd2_1 0.33
        sg13g2_dlygate4sd1_1 0.24
        sg13g2_buf_1         0.11
    }
    set cells {}
    if {$sinks} {
        lappend cells sg13g2_buf_2
        set need [expr {$need - 0.14}]
    }
    foreach {cell delay} $steps {
        while {$need >= $delay - 0.04} {
            lappend cells $cell
            set need [expr {$need - $delay}]
        }
    }
    return $cells
}

proc insert_chain {iterms cells} {
    global block balance_count
    set dbu [$block getDbUnitsPerMicron]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [sta_pin $iterm]
    }
    set location [list [expr {$sum_x / [llength $iterms] / double($dbu)}] [expr {$sum_y / [llength $iterms] / double($dbu)}]]
    foreach cell $cells {
        set name "clock_pad_$balance_count"
        incr balance_count
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
            -buffer_name $name -net_name ${name}_net]
        if {[catch {$buffer getName}]} {
            set buffer [sta::sta_to_db_inst $buffer]
        }
        [[$buffer findITerm X] getNet] setSigType CLOCK
        set pins [list [sta_pin [$buffer findITerm A]]]
    }
    return [llength $cells]
}

# Pads each branch by the least need below it, top down, so that one chain
# serves a whole gate where all its registers come early.
proc pad_net {net applied needs threshold} {
    upvar $needs need_of
    set added 0
    set sinks {}
    set sink_need 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $need_of $iterm]} continue
        set need [expr {[dict get $need_of $iterm] - $applied}]
        set inst [$iterm getInst]
        if {[tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
            set child [tree_output $inst]
            if {$need > $threshold && [gate_cell $inst]} {
                # Below the gate, so that the chain stops with its registers
                set loads {}
                set direct 0
                foreach load [$child getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads $load
                        if {![tree_cell [$load getInst]]} {
                            set direct 1
                        }
                    }
                }
                incr added [insert_chain $loads [chain_cells $need $direct]]
                set child [[lindex $loads 0] getNet]
                incr added [pad_net $child [expr {$applied + $need}] need_of $threshold]
            } elseif {$need > $threshold} {
                incr added [insert_chain [list $iterm] [chain_cells $need 0]]
                incr added [pad_net $child [expr {$applied + $need}] need_of $threshold]
            } else {
                incr added [pad_net $child $applied need_of $threshold]
            }
        } elseif {[[$inst getMaster] isBlock]} {
            if {$need > $threshold} {
                incr added [insert_chain [list $iterm] [chain_cells $need 1 1]]
            }
        } else {
            lappend sinks $iterm
            set sink_need [expr {min($sink_need, $need)}]
        }
    }
    if {[llength $sinks] && $sink_need > $threshold} {
        incr added [insert_chain $sinks [chain_cells $sink_need 1]]
    }
    return $added
}

# A pad cell whose loads are all tree cells and still come early takes the
# next slower cell, rather than a second chain being added below it.
proc slow_pads {needs threshold} {
    global block
    upvar $needs need_of
    # Next slower cell and the delay that it adds at the slow corner, in ns
    set slower {
        sg13g2_buf_2         {sg13g2_buf_1         0.05}
        sg13g2_buf_1         {sg13g2_dlygate4sd1_1 0.13}
        sg13g2_dlygate4sd1_1 {sg13g2_dlygate4sd2_1 0.09}
        sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd3_1 0.27}
    }
    set slowed 0
    foreach inst [$block getInsts] {
        if {![string match clock_pad_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $slower $master]} continue
        lassign [dict get $slower $master] next step
        set input [$inst findITerm A]
        if {![dict exists $need_of $input] || [dict get $need_of $input] <= max($threshold, 0.8 * $step)} continue
        set sinks 0
        foreach load [[tree_output $inst] getITerms] {
            if {[$load isInputSignal] && ![tree_cell [$load getInst]]} {
                set sinks 1
            }
        }
        if {$sinks} continue
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr slowed
    }
    return $slowed
}

# Registers arriving more than window ns before the window's top (the
# latest register, or the arrival that all but a share of them reach) are
# padded up to it. Pads sit behind the clock gates wherever a gate's
# registers all come early, so the chains switch only with their registers.
# SRAM clock pins are padded with buffers alone to sram_lead ns before the
# floor of the window, about 0.4 ns ahead of the registers' mean. The SRAMs
# need 0.4 ns of hold on their inputs at the fast corner and bind on their
# read paths, and a trial with them at the mean and padded by delay cells
# put them 0.18 ns after the registers at the fast corner and 0.66 ns
# before them at the slow one.
proc balance_clock {clock port window {share 0.0} {rounds 6} {sram_lead 0.25}} {
    global block balance_count
    if {![info exists balance_count]} {
        set balance_count 0
    }
    set root [[$block findBTerm $port] getNet]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [sink_arrivals $clock]
        set flops {}
        dict for {iterm time} $arrivals {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend flops $time
            }
        }
        # The window is set in the first round only, so that a pad that
        # overshoots is not chased by every other branch
        if {$round == 1} {
            set latest [window_top $arrivals $share]
            set floor  [expr {$latest - $window}]
        }
        puts [format "balance %s round %d: registers %.3f to %.3f ns" $clock $round [tcl::mathfunc::min {*}$flops] \
            [tcl::mathfunc::max {*}$flops]]
        set needs {}
        dict for {iterm time} $arrivals {
            set target [expr {[[[$iterm getInst] getMaster] isBlock] ? $floor - $sram_lead : $floor + 0.04}]
            dict set needs $iterm [expr {$target - $time}]
        }
        below_need $root needs
        if {$round > 1} {
            set slowed [slow_pads needs 0.07]
            puts "balance $clock round $round: $slowed pad cells slowed"
            if {$slowed > 0} {
                continue
            }
        }
        set added [pad_net $root 0.0 needs 0.07]
        puts "balance $clock round $round: $added cells"
        incr total $added
        if {$added == 0} break
    }
    estimate_parasitics -placement
    set arrivals [sink_arrivals $clock]
    puts [format "balance %s: %d cells, sinks %.3f to %.3f ns" $clock $total \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}

# Top of the balance window: the arrival that all but a share of the
# registers reach, so that one late branch does not set it for all
proc window_top {arrivals share} {
    set flops {}
    dict for {iterm time} $arrivals {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend flops $time
        }
    }
    set flops [lsort -real $flops]
    set index [expr {min([llength $flops] - 1, int([llength $flops] * (1.0 - $share)))}]
    return [lindex $flops $index]
}

# Leaf buffers are sized one step a round: down where all their registers
# come early by more than a step, which delays them and saves input and
# internal power, and up where all of them come after the window's top. A
# leaf whose slow-corner slew at any register would pass max_slew goes back
# to its size.
proc size_leaves {clock window share max_slew {rounds 3}} {
    global block
    set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
    set larger  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [sink_arrivals $clock]
        set top   [window_top $arrivals $share]
        set floor [expr {$top - $window + 0.04}]
        set changed {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![dict exists $smaller $master] && ![dict exists $larger $master]} continue
            set net [tree_output $inst]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set earliest 1e9
            set latest  -1e9
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {![dict exists $arrivals $load] || [tree_cell [$load getInst]]} {
                    set earliest -1e9
                    break
                }
                set time [dict get $arrivals $load]
                set earliest [expr {min($earliest, $time)}]
                set latest   [expr {max($latest, $time)}]
            }
            if {$earliest < 0} continue
            if {$floor - $earliest >= 0.08 && [dict exists $smaller $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
                lappend changed [list $inst $master]
            } elseif {$earliest > $top && [dict exists $larger $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
                lappend changed [list $inst $master]
            }
        }
        estimate_parasitics -placement
        set kept 0
        foreach entry $changed {
            lassign $entry inst master
            set worst 0.0
            foreach load [[tree_output $inst] getITerms] {
                if {![$load isInputSignal]} continue
                set worst [expr {max($worst, [get_property [sta_pin $load] slew_max_rise])}]
            }
            if {$worst > $max_slew} {
                $inst swapMaster [[ord::get_db] findMaster $master]
            } else {
                incr kept
            }
        }
        puts [format "size %s round %d: %d of %d leaf buffers, window top %.3f ns" $clock $round $kept [llength $changed] $top]
        incr total $kept
        if {$kept == 0} break
    }
    return $total
}

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------

# Earliest and latest sink below a net and whether a macro is among them
proc sink_range {net arrivals} {
    set low  1e9
    set high -1e9
    set macro 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $arrivals $iterm]} {
            if {[[$inst getMaster] isBlock]} {
                set macro 1
                continue
            }
            set time [dict get $arrivals $iterm]
            set low  [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            continue
        }
        if {![tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set child [tree_output $inst]
        if {$child eq "NULL"} continue
        lassign [sink_range $child $arrivals] child_low child_high child_macro
        set low   [expr {min($low, $child_low)}]
        set high  [expr {max($high, $child_high)}]
        set macro [expr {$macro || $child_macro}]
    }
    return [list $low $high $macro]
}

proc latest_register {arrivals} {
    set latest -1e9
    dict for {iterm time} $arrivals {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set latest [expr {max($latest, $time)}]
        }
    }
    return $latest
}

# A tree buffer that drives other tree cells, with every register below it
# after top, is sized up one step. A round whose swaps leave the latest
# register less than 5 ps earlier is undone and ends the step. Leaf
# buffers are left to size_leaves.
proc size_late_branches {clock top {rounds 3}} {
    set step_up {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set arrivals [sink_arrivals $clock]
    set latest [latest_register $arrivals]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set cells {}
        dict for {iterm time} $arrivals {
            if {$time <= $top} continue
            set net [$iterm getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                if {![tree_cell $inst]} break
                dict set cells [$inst getName] $inst
                set input [$inst findITerm A]
                if {$input eq "NULL"} {
                    set input [$inst findITerm CLK]
                }
                set net [$input getNet]
            }
        }
        set swapped {}
        dict for {name inst} $cells {
            set master [[$inst getMaster] getName]
            if {![dict exists $step_up $master]} continue
            set net [tree_output $inst]
            set upper 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [tree_cell [$load getInst]]} {
                    set upper 1
                }
            }
            if {!$upper} continue
            lassign [sink_range $net $arrivals] low high macro
            if {$macro || $high < 0 || $low <= $top} continue
            $inst swapMaster [[ord::get_db] findMaster [dict get $step_up $master]]
            lappend swapped [list $inst $master]
        }
        if {[llength $swapped] == 0} break
        set arrivals [sink_arrivals $clock]
        set now [latest_register $arrivals]
        if {$now > $latest - 0.005} {
            foreach entry $swapped {
                lassign $entry inst master
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
            puts [format "late branches of %s, round %d: %d buffers undone, latest register %.3f ns" \
                      $clock $round [llength $swapped] $now]
            break
        }
        puts [format "late branches of %s, round %d: %d buffers sized up, latest register %.3f to %.3f ns" \
                  $clock $round [llength $swapped] $latest $now]
        set latest $now
        incr total [llength $swapped]
    }
    return $total
}

# The width-wide window that holds the most registers: {bottom count total}
proc densest_window {arrivals width} {
    set times {}
    dict for {iterm time} $arrivals {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend times $time
        }
    }
    set times [lsort -real $times]
    set best  0
    set first 0
    set last  0
    for {set i 0} {$i < [llength $times]} {incr i} {
        while {$last + 1 < [llength $times] && [lindex $times [expr {$last + 1}]] <= [lindex $times $i] + $width} {
            incr last
        }
        if {$last - $i + 1 > $best} {
            set best  [expr {$last - $i + 1}]
            set first $i
        }
    }
    return [list [lindex $times $first] $best [llength $times]]
}
