# ============================================================================
# eco_clock.tcl : clock branches balanced on extracted wires
# ============================================================================

source [file join [file dirname [info script]] config_route.tcl]

# The balance runs twice, each pass on the extracted wires of the stage
# before it. The first pass estimates the gain of a cell that comes out by
# that cell's own delay, but the net above it then drives the merged wire:
# in R11 the accumulator's product2 branch, expected at 2.87 ns after its
# first buffer came out, was extracted at 2.955 ns, and the one pass left it
# there. The second pass reads those extracted arrivals and corrects them.
set eco_clock_pass [expr {[info exists ::env(ECO_CLOCK_PASS)] ? $::env(ECO_CLOCK_PASS) : 1}]
if {$eco_clock_pass == 1} {
    set eco_name       eco_clock
    set eco_input_odb  $build_dir/9_eco_edit.odb
    set eco_input_spef $build_dir/9_eco_edit.spef
    set eco_output_odb $build_dir/9_eco_clock.odb
} elseif {$eco_clock_pass == 2} {
    set eco_name       eco_clock2
    set eco_input_odb  $build_dir/9_eco_clock.odb
    set eco_input_spef $build_dir/9_eco_clock.spef
    set eco_output_odb $build_dir/9_eco_clock2.odb
} else {
    error "ECO_CLOCK_PASS must be 1 or 2, not $eco_clock_pass"
}
puts "clock balance pass $eco_clock_pass on [file tail $eco_input_odb]"
source [file join $flow_dir eco_begin.tcl]
source [file join $flow_dir clock_balance.tcl]

# The tree step balances the registers on estimated wires. Extracted, a
# few branches come out early or late (in R10 most came out 0.4 to 0.55 ns
# faster, before the clock wires had their own resistance). Here the
# branches are moved into a window on the extracted arrivals, late ones by
# taking out the delay and pad cells above them, early ones by pad cells
# as in the tree step. The window is the 0.37 ns that holds the most
# registers. Times are the slow corner's, midway between early and late
# arrival, as the clock report reads them.
set window_width  0.37
set pad_threshold 0.03

lassign [densest_window [sink_arrivals clk] $window_width] window_bottom best count
set window_top [expr {$window_bottom + $window_width}]
puts [format "window %.3f to %.3f ns holds %d of %d registers" $window_bottom $window_top $best $count]

# ----------------------------------------------------------------------------
# Weak drivers of late leaves
# ----------------------------------------------------------------------------

# The pad cells that the tree step put in front of a group of loads are
# sg13g2_buf_1, buf_2 and delay cells, sized for their estimated wires.
# Where one drives over weak_span um above registers that come late, it
# becomes a buf_8. Registers that then come early are padded below. The
# nets stay as they are, so their extracted wires still hold.
set weak_span   150.0
set weak_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dbu [$block getDbUnitsPerMicron]
set arrivals [sink_arrivals clk]
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized {}
dict for {iterm time} $arrivals {
    if {$time <= $window_top || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set box [$net getTermBBox]
        if {[[$inst getMaster] getName] in $weak_cells && [$box dx] + [$box dy] > $weak_span * $dbu} {
            dict set upsized [$inst getName] $inst
        }
        if {![tree_cell $inst]} break
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
    }
}
dict for {name inst} $upsized {
    puts "upsized $name from [[$inst getMaster] getName]"
    $inst swapMaster $strong
}
puts "weak clock drivers upsized: [dict size $upsized]"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set arrivals [sink_arrivals clk]
set flop_times {}
set sram_pins  {}
dict for {iterm time} $arrivals {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set sram_pins $iterm 1
    } else {
        lappend flop_times $time
    }
}
puts [format "registers before: %.3f to %.3f ns" [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times]]

# Earliest and latest register below a net, and whether an SRAM is below it
proc below_range {net} {
    global arrivals sram_pins
    set low  1e9
    set high -1e9
    set sram 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $sram_pins $iterm]} {
            set sram 1
            continue
        }
        if {[dict exists $arrivals $iterm]} {
            set time [dict get $arrivals $iterm]
            set low  [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            continue
        }
        set inst [$iterm getInst]
        if {![tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set child [tree_output $inst]
        if {$child eq "NULL"} continue
        lassign [below_range $child] child_low child_high child_sram
        set low  [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
        set sram [expr {$sram || $child_sram}]
    }
    return [list $low $high $sram]
}

proc shift_below {net delta} {
    global arrivals
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $arrivals $iterm]} {
            dict set arrivals $iterm [expr {[dict get $arrivals $iterm] + $delta}]
            continue
        }
        set inst [$iterm getInst]
        if {![tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set child [tree_output $inst]
        if {$child ne "NULL"} {
            shift_below $child $delta
        }
    }
}

# ----------------------------------------------------------------------------
# Strong drivers of late branches
# ----------------------------------------------------------------------------

# In run K4 the accumulator's product branches, two levels below their
# gates, came out up to 0.28 ns over the window on extracted wires behind
# sg13g2_buf_8 cells that drive 0.3 to 0.4 pF, where taking cells out could
# not reach them. Their drivers are sized up (size_late_branches); the nets
# keep their extracted wires, and the arrivals are timed again.
puts "late branch drivers sized up: [size_late_branches clk $window_top]"

# size_late_branches keeps or undoes a round as a whole, by the latest
# register of all. In F3 its second round sized the accumulator's
# g_pair[0] hold gate driver (sg13g2_buf_8, 1,422 um of gate net) with two
# cells of other branches, the latest register elsewhere came 6 ps later,
# and all three were undone: the gate's branch stayed 0.08 ns late and set
# the flop skew (0.603 ns against 0.5). Here each driver that the rounds
# left is tried alone, and kept where the latest register below it comes
# at least 5 ps earlier and no register anywhere comes later than before.
proc size_late_singly {clock top {rounds 3}} {
    set step_up {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set arrivals [sink_arrivals $clock]
    set latest [latest_register $arrivals]
    set kept 0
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
        set candidates {}
        dict for {name inst} $cells {
            if {![dict exists $step_up [[$inst getMaster] getName]]} continue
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
            lappend candidates [list $inst $high]
        }
        set round_kept 0
        foreach entry [lsort -real -decreasing -index 1 $candidates] {
            set inst [lindex $entry 0]
            set net [tree_output $inst]
            lassign [sink_range $net $arrivals] low high macro
            if {$low <= $top} continue
            set master [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster [dict get $step_up $master]]
            set trial [sink_arrivals $clock]
            set now [latest_register $trial]
            lassign [sink_range $net $trial] new_low new_high new_macro
            if {$new_high < $high - 0.005 && $now <= $latest + 0.001} {
                puts [format "late branch of %s: %s %s to %s, latest below it %.3f to %.3f ns" \
                          $clock [$inst getName] $master [dict get $step_up $master] $high $new_high]
                set arrivals $trial
                set latest $now
                incr round_kept
            } else {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        incr kept $round_kept
        if {$round_kept == 0} break
    }
    return $kept
}
puts "late branch drivers sized up alone: [size_late_singly clk $window_top]"
set arrivals [sink_arrivals clk]

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------

# A buffer or delay cell comes out where every register below it is late
# and stays inside the window without it, or where at most pad_allowance
# registers then fall under the window, to be padded below. In R11a, three
# flops behind one accumulator leaf stayed 0.06 ns over the window, because
# the 0.29 ns delay cell above them also served timely flops, and the
# routed repair then took them to 2.999 ns. Cells that drive registers
# directly stay, since those flops need their slew, as do cells above an
# SRAM. The net above must keep its fanout limit and have a driver at least
# as strong, and a cell that shares that net with others may drive at most
# bypass_span um, so that its siblings keep their load. The gain is the
# cell's own delay on the extracted wires, without the derate.
set bypass_span   200.0
set pad_allowance 48
set strength {sg13g2_dlygate4sd3_1 0 sg13g2_dlygate4sd2_1 0 sg13g2_dlygate4sd1_1 0
              sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16}
set late_derate 1.05

proc cell_gain {inst} {
    global late_derate
    set name [$inst getName]
    set input  [get_property [get_pins $name/A] arrival_max_rise]
    set output [get_property [get_pins $name/X] arrival_max_rise]
    return [expr {($output - $input) / $late_derate}]
}

proc bypass {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    set wire [$input getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Registers below a net that arrive before a time
proc count_under {net time} {
    global arrivals
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $arrivals $iterm]} {
            if {[dict get $arrivals $iterm] < $time} {
                incr count
            }
            continue
        }
        set inst [$iterm getInst]
        if {![tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set child [tree_output $inst]
        if {$child ne "NULL"} {
            incr count [count_under $child $time]
        }
    }
    return $count
}

# Leaf drivers stay, since the flops behind them need their slew
proc drives_registers {net} {
    global arrivals
    foreach iterm [$net getITerms] {
        if {[dict exists $arrivals $iterm]} {
            return 1
        }
    }
    return 0
}

set removed {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set again 1
    while {$again} {
        set again 0
        set driver [$net getFirstOutput]
        set driver_strength 8
        if {$driver ne "NULL"} {
            set master [[[$driver getInst] getMaster] getName]
            set driver_strength [expr {[dict exists $strength $master] ? [dict get $strength $master] : 0}]
        }
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr fanout
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $strength $master] || [[$iterm getMTerm] getName] ne "A"} continue
            if {$driver eq "NULL"} continue
            set child [tree_output $inst]
            if {$child eq "NULL" || [drives_registers $child]} continue
            lassign [below_range $child] low high sram
            if {$sram || $high <= $window_top} continue
            set loads [expr {[llength [$child getITerms]] - 1}]
            if {$fanout - 1 + $loads > $max_fanout} continue
            if {[dict get $strength $master] > $driver_strength} continue
            set box [$child getTermBBox]
            if {$fanout > 1 && [$box dx] + [$box dy] > $bypass_span * $dbu} continue
            set gain [cell_gain $inst]
            if {$low - $gain < $window_bottom && [count_under $child [expr {$window_bottom + $gain}]] > $pad_allowance} continue
            shift_below $child [expr {-$gain}]
            lappend removed [format "%-28s %-22s %.3f ns off %.3f to %.3f ns" [$inst getName] $master $gain $low $high]
            bypass $inst
            set again 1
            break
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set child [tree_output $inst]
        if {$child ne "NULL"} {
            lappend nets $child
        }
    }
}
foreach line $removed {
    puts "bypassed $line"
}
puts "clock cells bypassed: [llength $removed]"

proc flop_range {} {
    global arrivals sram_pins
    set times {}
    dict for {iterm time} $arrivals {
        if {![dict exists $sram_pins $iterm]} {
            lappend times $time
        }
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts [format "registers after the bypass, expected: %.3f to %.3f ns" {*}[flop_range]]

# ----------------------------------------------------------------------------
# Early registers
# ----------------------------------------------------------------------------

# Registers under the window are padded up to its floor. Early and timely
# flops share many leaf nets, because a leaf's far flops come late, so the
# early flops of a leaf are grouped by place, each group within pad_reach um
# (x + y) of its first flop, and then by need, within pad_group ns. Each
# group gets an sg13g2_buf_4 among its flops and delay cells ahead of it.
# In R11a the groups were made by need alone, and an sg13g2_buf_2 at their
# mean left 22 flops at up to 185 ps of clock slew at the typical corner
# (limit 150 ps). SRAM pins are left where they are, since their inputs bind
# hold at the fast corner and their read paths setup.
set pad_group  0.10
set pad_reach  60.0
set pad_driver sg13g2_buf_4
set pad_delay  {sg13g2_buf_4 0.12 sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.33
                sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_1 0.11}

# The floor of the pads follows the latest register: where the late
# branches could not be brought into the window, a floor at the window's
# bottom leaves the flop skew at their spread (F3: 0.603 ns against the
# project's bound of 0.5). The floor is then raised to skew_goal under the
# latest register expected. Registers within pad_threshold of the floor
# stay as they are, so the flop skew expected is 0.48 ns, and 0.02 ns of
# the bound is left to the later stages (F3's routed eco and eco_setup
# moved the ends by 7 ps). On F3's eco_edit database a goal of 0.45 asked
# for 82 pad cells and 0.47 for 32 (F3 had 20), against the project's cap
# of 2,200 clock tree cells.
set skew_goal 0.47
lassign [flop_range] earliest latest
set floor [expr {max($window_bottom, $latest - $skew_goal)}]
puts [format "pad floor %.3f ns (window bottom %.3f, latest register %.3f)" $floor $window_bottom $latest]

# Whole branches first: where every register below a tree cell comes under
# the floor and no SRAM is below it, one chain ahead of that cell (below
# it, for a clock gate, so that the chain switches only with its
# registers) pads them all, and the chain may not take the branch's
# latest register past 0.02 ns before the latest of all. Early siblings on
# one net share a chain where they lie within branch_reach um of the first
# and their needs differ by at most pad_group ns. The registers left are
# padded below their leaves as before.
set branch_cells 0
set branch_chains 0
proc chain_delay {cells} {
    global pad_delay
    set delay 0.0
    foreach cell $cells {
        set delay [expr {$delay + ($cell eq "sg13g2_buf_2" ? 0.14 : [dict get $pad_delay $cell])}]
    }
    return $delay
}
# One chain ahead of loads whose registers need at least need and may take
# at most room: {cells delay}, or {} where no chain fits
proc branch_chain {need room direct} {
    set cells [chain_cells $need $direct]
    if {[llength $cells] == 0} {
        set cells [expr {$direct ? {sg13g2_buf_2} : {sg13g2_buf_1}}]
    }
    while {[llength $cells] > 1 && [chain_delay $cells] > $room} {
        set cells [lrange $cells 0 end-1]
    }
    if {[chain_delay $cells] > $room} {
        return {}
    }
    return [list $cells [chain_delay $cells]]
}
proc pad_branches {net} {
    global arrivals floor latest branch_cells branch_chains dbu
    set candidates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}} continue
        set child [tree_output $inst]
        if {$child eq "NULL"} continue
        lassign [sink_range $child $arrivals] low high macro
        if {$high < 0} continue
        if {$macro || $high >= $floor - 0.01} {
            pad_branches $child
            continue
        }
        if {[gate_cell $inst]} {
            # Below the gate, so that the chain switches with its registers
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
            set chain [branch_chain [expr {$floor + 0.02 - $low}] [expr {$latest - 0.02 - $high}] $direct]
            if {[llength $chain] == 0} {
                pad_branches $child
                continue
            }
            lassign $chain cells delay
            shift_below $child $delay
            incr branch_cells [insert_chain $loads $cells]
            incr branch_chains
            puts [format "branch pad below %s: %s, %.3f to %.3f ns" [$inst getName] $cells $low $high]
            continue
        }
        lappend candidates [list $iterm $child $low $high]
    }
    global branch_reach pad_group
    set candidates [lsort -real -index 2 $candidates]
    while {[llength $candidates]} {
        set first [lindex $candidates 0]
        lassign [[lindex $first 0] getAvgXY] found seed_x seed_y
        set group {}
        set rest {}
        foreach entry $candidates {
            lassign [[lindex $entry 0] getAvgXY] found x y
            if {[lindex $entry 2] - [lindex $first 2] <= $pad_group
                && (abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $branch_reach} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set candidates $rest
        set low  [lindex $group 0 2]
        set high [tcl::mathfunc::max {*}[lmap entry $group {lindex $entry 3}]]
        set chain [branch_chain [expr {$floor + 0.02 - $low}] [expr {$latest - 0.02 - $high}] 0]
        if {[llength $chain] == 0} {
            foreach entry $group {
                pad_branches [lindex $entry 1]
            }
            continue
        }
        lassign $chain cells delay
        foreach entry $group {
            shift_below [lindex $entry 1] $delay
        }
        incr branch_cells [insert_chain [lmap entry $group {lindex $entry 0}] $cells]
        incr branch_chains
        puts [format "branch pad on %s for %d cells: %s, %.3f to %.3f ns" [$net getName] [llength $group] $cells $low $high]
    }
}
set branch_reach 150.0

# {{x y members} ...} of one leaf's early flops, each within reach of the first
proc place_groups {members reach} {
    global dbu
    set groups {}
    foreach member $members {
        lassign [[lindex $member 0] getAvgXY] found x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] seed_x seed_y entries
            if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $reach} {
                lappend entries $member
                lset groups $i [list $seed_x $seed_y $entries]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $member]]
        }
    }
    return $groups
}

set balance_count 0
set padded 0
set groups 0
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
pad_branches [[$block findBTerm clk] getNet]
puts "branch pad cells: $branch_cells in $branch_chains chains"
set early {}
dict for {iterm time} $arrivals {
    if {[dict exists $sram_pins $iterm]} continue
    set need [expr {$floor + 0.02 - $time}]
    if {$need > $pad_threshold} {
        dict lappend early [[$iterm getNet] getName] [list $iterm $need]
    }
}
dict for {net_name leaf_members} $early {
    foreach place [place_groups $leaf_members $pad_reach] {
        set members [lsort -real -index 1 [lindex $place 2]]
        while {[llength $members]} {
            set least [lindex $members 0 1]
            set group {}
            while {[llength $members] && [lindex $members 0 1] - $least <= $pad_group} {
                set members [lassign $members member]
                lappend group [lindex $member 0]
            }
            set cells [lreplace [chain_cells [expr {$least + 0.14 - 0.12}] 1] 0 0 $pad_driver]
            set delay 0.0
            foreach cell $cells {
                set delay [expr {$delay + [dict get $pad_delay $cell]}]
            }
            while {$least + 0.02 - $delay > 0.05} {
                lappend cells sg13g2_buf_1
                set delay [expr {$delay + 0.11}]
            }
            foreach iterm $group {
                dict set arrivals $iterm [expr {[dict get $arrivals $iterm] + $delay}]
            }
            incr padded [insert_chain $group $cells]
            incr groups
        }
    }
}
set_dont_use $dont_use_cells
puts "clock pad cells: $padded in $groups groups"
puts [format "registers after the pads, expected: %.3f to %.3f ns" {*}[flop_range]]

source [file join $flow_dir eco_end.tcl]
