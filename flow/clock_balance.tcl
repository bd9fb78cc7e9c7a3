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
            if {$need > $threshold} {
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

# Registers arriving more than window ns before the latest register are
# padded up to it. Pads sit behind the clock gates wherever a gate's
# registers all come early, so the chains switch only with their registers.
# SRAM clock pins are padded with buffers alone to sram_lead ns before the
# floor of the window, about 0.4 ns ahead of the registers' mean. The SRAMs
# need 0.4 ns of hold on their inputs at the fast corner and bind on their
# read paths, and a trial with them at the mean and padded by delay cells
# put them 0.18 ns after the registers at the fast corner and 0.66 ns
# before them at the slow one.
proc balance_clock {clock port window {rounds 3} {sram_lead 0.25}} {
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
        set latest [tcl::mathfunc::max {*}$flops]
        set floor  [expr {$latest - $window}]
        puts [format "balance %s round %d: registers %.3f to %.3f ns" $clock $round [tcl::mathfunc::min {*}$flops] $latest]
        set needs {}
        dict for {iterm time} $arrivals {
            set target [expr {[[[$iterm getInst] getMaster] isBlock] ? $floor - $sram_lead : $floor + 0.04}]
            dict set needs $iterm [expr {$target - $time}]
        }
        below_need $root needs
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
