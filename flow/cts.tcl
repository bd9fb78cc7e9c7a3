# ============================================================================
# cts.tcl : clock tree and post-tree timing repair
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

# OpenROAD crashes on a second read_sdc in one session, and the port budgets
# must be read again once the tree is built. The tree is therefore built in
# one session (CTS_STEP=tree) and repaired in a fresh one (CTS_STEP=repair).
set step $::env(CTS_STEP)
if {$step eq "tree"} {
    set input_odb $::env(CTS_INPUT)
} else {
    set input_odb $build_dir/7_cts_tree.odb
}
read_db $input_odb

# ----------------------------------------------------------------------------
# Corners and parasitics
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum RC, about 11% either side of the platform's nominal wire values.
# Clock nets route on the upper layers, whose resistance is well below the
# platform's clock wire value. With 0.4 of it, placement estimates of R14's
# routed clock arrivals came within 0.05 ns of its extraction on average.
set clock_wire_r_scale 0.4
source $platform_dir/setRC.tcl
foreach {corner scale} {slow 1.11 fast 0.89} {
    set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-3 * $scale}] -capacitance [expr {1.73072e-4 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance [expr {2.48603e-3 * $scale * $clock_wire_r_scale}] -capacitance [expr {1.44812e-4 * $scale}]
}

set_dont_use $dont_use_cells
set report_dir $build_dir/reports
file mkdir $report_dir

set sram_clock_pin A_CLK
set max_clock_fanout $max_fanout

if {$step eq "tree"} {

    read_sdc $func_sdc

    # ------------------------------------------------------------------------
    # SRAM clock pins off the tree
    # ------------------------------------------------------------------------

    # The tree builder gives macros a tree of their own, which clocks them
    # well ahead of the flops that feed them. Their clock pins are taken off
    # the net here and joined to leaves of the register tree below.
    set block [ord::get_db_block]
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set iterm [$inst findITerm $sram_clock_pin]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }

    # ------------------------------------------------------------------------
    # Clock gates at their registers
    # ------------------------------------------------------------------------

    # Each gate is moved to the mean place of the registers that it clocks,
    # so that its subtree starts among them; legalization later moves the few
    # that land on a macro.
    set gates_moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count == 0} continue
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr gates_moved
    }
    puts "clock gates moved to their registers: $gates_moved"

    # ------------------------------------------------------------------------
    # Trees below the clock gates
    # ------------------------------------------------------------------------

    # Leaf clusters of up to 45 fF get a buf_4 and larger ones a buf_8; the
    # levels above the leaves drive long wires and take buf_8. Groups split
    # at gaps over 100 um, which a branch across an SRAM leaves: one such
    # net of the accumulator crossed u_acc3 and overflowed global routing.
    source $flow_dir/clock_gate_trees.tcl
    build_gate_trees $max_clock_fanout {45.0 sg13g2_buf_4} sg13g2_buf_8 100.0

    # ------------------------------------------------------------------------
    # Tree
    # ------------------------------------------------------------------------

    # Liberty limits every output to a fanout of 8, clock buffers too, so the
    # leaf clusters hold at most 8 sinks. Clock gates are sinks of the tree
    # above them and roots of their own, and the tree builder clusters them
    # as macros: by default in fours up to 1,649 um apart, which gave long
    # leaf wires, so they are clustered like registers here. Buffers every
    # 400 um took the latest register from 3.43 to 2.93 ns at the slow
    # corner in trials on R9's placement.
    clock_tree_synthesis \
        -clk_nets {clk ring_clk} \
        -root_buf sg13g2_buf_8 \
        -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
        -sink_clustering_enable \
        -sink_clustering_size $max_clock_fanout \
        -sink_clustering_max_diameter 100 \
        -macro_clustering_size $max_clock_fanout \
        -macro_clustering_max_diameter 150 \
        -distance_between_buffers 400 \
        -apply_ndr none \
        -dont_use_dummy_load \
        -repair_clock_nets

    # ------------------------------------------------------------------------
    # Tree builder's delay buffers out
    # ------------------------------------------------------------------------

    # The tree builder delays the free-running registers to its estimate of
    # the gated branches, and put them 0.3 ns after every gated register in
    # the trials. They come out here, and the balance below pads the
    # registers that are then early.
    set delay_buffers 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr delay_buffers
    }
    puts "tree builder delay buffers removed: $delay_buffers"

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # ------------------------------------------------------------------------
    # SRAM clock pins onto register leaves
    # ------------------------------------------------------------------------

    # Each SRAM takes the nearest clock net, at any level, that hangs on the
    # port through clock buffers only and still has room under the fanout
    # limit. The few free-running leaves lay up to 584 um from an SRAM, and
    # the balance below pads the SRAMs from the earlier net instead.
    proc ungated_leaf {net port} {
        while {1} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return 1
                }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return 0
            }
            set inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                return 0
            }
            set net [[$inst findITerm A] getNet]
        }
    }

    set leaves {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        if {[$net getFirstOutput] eq "NULL"} continue
        lappend leaves $net
    }

    foreach entry $sram_pins {
        lassign $entry iterm root_name
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best      ""
        set best_dist 0
        foreach net $leaves {
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads >= $max_clock_fanout} continue
            if {![ungated_leaf $net $root_name]} continue
            lassign [[[$net getFirstOutput] getInst] getLocation] drive_x drive_y
            set dist [expr {abs($drive_x - $pin_x) + abs($drive_y - $pin_y)}]
            if {$best eq "" || $dist < $best_dist} {
                set best      $net
                set best_dist $dist
            }
        }
        if {$best eq ""} {
            error "no leaf of $root_name has room for [[$iterm getInst] getName]"
        }
        $iterm connect $best
        puts [format "SRAM clock %-24s on %-28s %8.1f um" [[$iterm getInst] getName] [$best getName] \
            [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
    }

    # ------------------------------------------------------------------------
    # Clock gate drivers
    # ------------------------------------------------------------------------

    # sg13g2_slgcp_1 is the kit's only clock gate and drives weakly. Where its
    # output net spans more than gate_drive_span, a buffer beside the gate
    # takes the net: one such net read 1.05 ns of slew once extracted, and
    # the 1 ns of skew behind it failed hold.
    set dbu          [$block getDbUnitsPerMicron]
    set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
    set gate_drivers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set gclk [$inst findITerm GCLK]
        set net  [$gclk getNet]
        set box  [$net getTermBBox]
        if {[$box dx] + [$box dy] <= $gate_drive_span * $dbu} continue
        set name   "[$inst getName]_drive"
        set buffer [odb::dbInst_create $block $clock_buffer $name]
        set short  [odb::dbNet_create $block "${name}_net"]
        $short setSigType CLOCK
        $gclk disconnect
        $gclk connect $short
        [$buffer findITerm A] connect $short
        [$buffer findITerm X] connect $net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr gate_drivers
    }
    puts "clock gate drivers: $gate_drivers"

    estimate_parasitics -placement

    # ------------------------------------------------------------------------
    # Clock fanout
    # ------------------------------------------------------------------------

    # The tree builder leaves a few buffers with up to 16
    # loads, twice the Liberty limit. A copy of the buffer, fed from the same
    # net, takes the loads on the far side of the longer axis, so both halves
    # keep the same depth.
    proc split_clock_nets {} {
        global block max_clock_fanout
        set copies 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            set net    [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {$iterm eq $output} continue
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
            if {[llength $loads] <= $max_clock_fanout} continue

            set box    [$net getTermBBox]
            set axis   [expr {[$box dx] >= [$box dy] ? 1 : 2}]
            set loads  [lsort -integer -index $axis $loads]
            set groups [expr {([llength $loads] + $max_clock_fanout - 1) / $max_clock_fanout}]
            set size   [expr {([llength $loads] + $groups - 1) / $groups}]
            set input  [[$inst findITerm A] getNet]
            for {set group 1} {$group < $groups} {incr group} {
                set chunk [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
                set name  "[$inst getName]_split$group"
                set copy  [odb::dbInst_create $block [$inst getMaster] $name]
                set copy_net [odb::dbNet_create $block "${name}_net"]
                $copy_net setSigType CLOCK
                [$copy findITerm A] connect $input
                [$copy findITerm X] connect $copy_net
                set sum_x 0
                set sum_y 0
                foreach member $chunk {
                    lassign $member iterm x y
                    $iterm disconnect
                    $iterm connect $copy_net
                    incr sum_x $x
                    incr sum_y $y
                }
                $copy setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
                $copy setPlacementStatus PLACED
                incr copies
            }
        }
        return $copies
    }

    for {set round 1} {$round <= 4} {incr round} {
        set copies [split_clock_nets]
        puts "clock fanout round $round: $copies buffer copies"
        if {$copies == 0} break
    }

    # ------------------------------------------------------------------------
    # Port registers near the mean arrival
    # ------------------------------------------------------------------------

    # Port budgets count from the registers' mean clock arrival, and a
    # register on a port path may lie at most 0.5 ns from it (R1: 0.638 ns at
    # u_tile_in.beat_data[48]). A port register further off than
    # port_arrival_window moves to the nearest leaf net that lies near the
    # mean, has room under the fanout limit and hangs below the same clock
    # gate (or the same port), so its enable is kept.
    source /opt/signoff/sdc.tcl
    set port_delay_cell sg13g2_dlygate4sd1_1
    estimate_parasitics -placement

    # The instance or port at the head of a clock net's chain of buffers
    proc clock_head {net} {
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set bterms [$net getBTerms]
                return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
            }
            set inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                return [$inst getName]
            }
            set net [[$inst findITerm A] getNet]
        }
    }

    # Registers that a data port reaches, or that reach one, through logic
    proc port_registers {} {
        set registers {}
        foreach inst [all_registers -cells] {
            dict set registers [[sta::sta_to_db_inst $inst] getName] 1
        }
        set inputs {}
        foreach port [all_inputs -no_clocks] {
            if {[get_name $port] in {scan_en scan_mode}} continue
            lappend inputs $port
        }
        set found {}
        set insts [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                          [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
        foreach inst $insts {
            set name [[sta::sta_to_db_inst $inst] getName]
            if {[dict exists $registers $name]} {
                dict set found $name 1
            }
        }
        return [dict keys $found]
    }

    # {instance {corner seconds}} of every register of a clock, and the mean
    proc clock_latencies {clock} {
        lassign [::clock_arrival::measure $clock] name pins means
        set by_inst {}
        dict for {pin corners} $pins {
            dict set by_inst [[sta::sta_to_db_inst [$pin instance]] getName] $corners
        }
        return [list $by_inst $means]
    }

    proc off_mean {corners means} {
        set off 0.0
        dict for {corner time} $corners {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        return $off
    }

    proc move_port_registers {window} {
        global block max_clock_fanout
        set moved 0
        set port_regs [port_registers]
        foreach clock {clk ring_clk} {
            lassign [clock_latencies $clock] latencies means
            # Leaf nets: clock nets with register loads, their mean offset
            set leaves {}
            foreach net [$block getNets] {
                if {[$net getSigType] ne "CLOCK"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set sums {}
                set count 0
                foreach iterm [$net getITerms] {
                    set name [[$iterm getInst] getName]
                    if {![dict exists $latencies $name]} continue
                    incr count
                    dict for {corner time} [dict get $latencies $name] {
                        if {![dict exists $sums $corner]} {
                            dict set sums $corner 0.0
                        }
                        dict set sums $corner [expr {[dict get $sums $corner] + $time}]
                    }
                }
                if {$count == 0} continue
                set corners [dict map {corner sum} $sums {expr {$sum / $count}}]
                lassign [[$driver getInst] getLocation] x y
                dict set leaves [$net getName] [list $net [off_mean $corners $means] \
                    [clock_head $net] $x $y]
            }
            foreach name $port_regs {
                if {![dict exists $latencies $name]} continue
                set off [off_mean [dict get $latencies $name] $means]
                if {$off <= $window} continue
                set inst  [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "port register $name not found in the database"
                }
                set clock_pin ""
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getNet] eq "NULL"} continue
                    set clock_pin $iterm
                }
                if {$clock_pin eq ""} continue
                set head [clock_head [$clock_pin getNet]]
                lassign [$inst getLocation] rx ry
                set best ""
                set best_dist 0
                dict for {leaf entry} $leaves {
                    lassign $entry net leaf_off leaf_head x y
                    if {$leaf_head ne $head || $leaf_off > $window / 2} continue
                    if {[llength [$net getITerms]] - 1 >= $max_clock_fanout} continue
                    set dist [expr {abs($x - $rx) + abs($y - $ry)}]
                    if {$best eq "" || $dist < $best_dist} {
                        set best $net
                        set best_dist $dist
                    }
                }
                if {$best eq ""} {
                    puts [format "port register %-40s %.3f ns off the mean: no leaf near the mean below %s" $name [expr {$off * 1e9}] $head]
                    continue
                }
                $clock_pin disconnect
                $clock_pin connect $best
                incr moved
                puts [format "port register %-40s %.3f ns off the mean: onto %s, %.1f um away" $name [expr {$off * 1e9}] \
                    [$best getName] [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
            }
        }
        return $moved
    }

    proc port_register_report {file} {
        set handle [open $file w]
        set port_regs [port_registers]
        foreach clock {clk ring_clk} {
            lassign [clock_latencies $clock] latencies means
            set worst 0.0
            set worst_name ""
            foreach name $port_regs {
                if {![dict exists $latencies $name]} continue
                set off [off_mean [dict get $latencies $name] $means]
                if {$off > $worst} {
                    set worst $off
                    set worst_name $name
                }
            }
            puts $handle [format "%-9s mean %s  worst port register %.3f ns off (%s)" $clock \
                [dict map {corner time} $means {format %.3f [expr {$time * 1e9}]}] [expr {$worst * 1e9}] $worst_name]
        }
        close $handle
    }

    # Signed offsets of the port registers off the window, by the head of
    # their clock branch: {head {offset ...}}
    proc early_branches {window} {
        global block
        set port_regs [port_registers]
        set heads {}
        foreach clock {clk ring_clk} {
            lassign [clock_latencies $clock] latencies means
            foreach name $port_regs {
                if {![dict exists $latencies $name]} continue
                set corners [dict get $latencies $name]
                if {[off_mean $corners $means] <= $window} continue
                set signed [expr {[dict get $corners slow] - [dict get $means slow]}]
                set iterm [[$block findInst $name] findITerm CLK]
                dict lappend heads [clock_head [$iterm getNet]] $signed
            }
        }
        return $heads
    }

    # A gated branch whose port registers all come early (the tile input
    # registers: 0.5 ns ahead of the mean, with no leaf of that gate near
    # it) gets delay cells in front of its gate's clock input, one at a
    # time, until its port registers lie inside the window.
    proc delay_early_branches {window} {
        global block
        set delay_master [[ord::get_db] findMaster $::port_delay_cell]
        set added 0
        for {set round 1} {$round <= 8} {incr round} {
            set inserted 0
            dict for {head offsets} [early_branches $window] {
                set gate [$block findInst $head]
                if {$gate eq "NULL" || [$gate findITerm CLK] eq "NULL"} {
                    puts "port registers below $head: no gate to delay"
                    continue
                }
                if {[tcl::mathfunc::max {*}$offsets] >= 0} {
                    puts [format "port registers below %s: %d late, not delayed" $head [llength $offsets]]
                    continue
                }
                set clock_pin [$gate findITerm CLK]
                set net       [$clock_pin getNet]
                set name      "[$gate getName]_delay$round"
                set cell      [odb::dbInst_create $block $delay_master $name]
                set new_net   [odb::dbNet_create $block "${name}_net"]
                $new_net setSigType CLOCK
                $clock_pin disconnect
                $clock_pin connect $new_net
                [$cell findITerm A] connect $net
                [$cell findITerm X] connect $new_net
                lassign [$gate getLocation] x y
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                incr inserted
                puts [format "port registers below %s: %d early by up to %.3f ns, delay cell %d" $head \
                    [llength $offsets] [expr {-[tcl::mathfunc::min {*}$offsets] * 1e9}] $round]
            }
            if {$inserted == 0} break
            incr added $inserted
            estimate_parasitics -placement
        }
        return $added
    }

    # The slow corner's arrival at a clock net's driver output, in seconds
    proc net_arrival {net} {
        set driver [$net getFirstOutput]
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {clock corners} $times {
            return [dict get $corners slow]
        }
        return ""
    }

    # A gated branch whose port registers all come late (the tile input
    # registers: 0.5 ns behind the mean, with no leaf of that gate near it)
    # has its gate's clock input moved to an ungated net of the same clock
    # that arrives that much earlier, the nearest one with room.
    proc advance_late_branches {window} {
        global block max_clock_fanout
        set advanced 0
        for {set round 1} {$round <= 3} {incr round} {
            set moved 0
            dict for {head offsets} [early_branches $window] {
                set gate [$block findInst $head]
                if {$gate eq "NULL" || [$gate findITerm CLK] eq "NULL"} continue
                if {[tcl::mathfunc::min {*}$offsets] <= 0} continue
                set late      [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
                set clock_pin [$gate findITerm CLK]
                set current   [$clock_pin getNet]
                set root      [clock_head $current]
                set target    [expr {[net_arrival $current] - $late}]
                lassign [$gate getLocation] gx gy
                set best ""
                set best_dist 0
                foreach net [$block getNets] {
                    if {[$net getSigType] ne "CLOCK" || $net eq $current} continue
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} continue
                    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
                    if {[llength [$net getITerms]] - 1 >= $max_clock_fanout} continue
                    if {[clock_head $net] ne $root} continue
                    set arrival [net_arrival $net]
                    if {$arrival eq "" || abs($arrival - $target) > 0.1e-9} continue
                    lassign [[$driver getInst] getLocation] x y
                    set dist [expr {abs($x - $gx) + abs($y - $gy)}]
                    if {$best eq "" || $dist < $best_dist} {
                        set best $net
                        set best_dist $dist
                    }
                }
                if {$best eq ""} {
                    puts [format "port registers below %s: late by %.3f ns, no net of %s near %.3f ns" $head \
                        [expr {$late * 1e9}] $root [expr {$target * 1e9}]]
                    continue
                }
                $clock_pin disconnect
                $clock_pin connect $best
                incr moved
                puts [format "port registers below %s: late by %.3f ns, gate onto %s (%.3f ns), %.1f um away" $head \
                    [expr {$late * 1e9}] [$best getName] [expr {[net_arrival $best] * 1e9}] \
                    [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
            }
            if {$moved == 0} break
            incr advanced $moved
            estimate_parasitics -placement
        }
        return $advanced
    }

    port_register_report $report_dir/cts_port_registers_before.rpt
    set moved [move_port_registers [expr {$port_arrival_window * 1e-9}]]
    puts "port registers moved: $moved"
    estimate_parasitics -placement
    set delays [delay_early_branches [expr {$port_arrival_window * 1e-9}]]
    puts "port branch delay cells: $delays"
    set advanced [advance_late_branches [expr {$port_arrival_window * 1e-9}]]
    puts "port branch gates advanced: $advanced"

    # ------------------------------------------------------------------------
    # Far flops of long leaves
    # ------------------------------------------------------------------------

    # Flops of a leaf whose clock slew at the slow corner exceeds leaf_slew
    # are grouped by place, each group within leaf_group um (x + y) of its
    # first flop, and each group gets a buffer at its mean. On the routed
    # design of R2 such flops saw up to 250 ps at the typical corner (limit
    # 150 ps); one buffer for all far flops of a leaf fell inside a macro in
    # trial R7 and was legalized 270 um from one of them.
    set leaf_slew   0.17
    set leaf_group  60.0
    set leaf_buffer sg13g2_buf_8
    estimate_parasitics -placement

    set far_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max_rise] <= $leaf_slew} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend far_pins [[$iterm getNet] getName] [list $pin $iterm]
    }

    set leaf 0
    dict for {net_name members} $far_pins {
        set groups {}
        foreach member $members {
            lassign $member pin iterm
            lassign [$iterm getAvgXY] found x y
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] seed_x seed_y entries
                if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $leaf_group} {
                    lappend entries [list $pin $x $y]
                    lset groups $i [list $seed_x $seed_y $entries]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list [list $pin $x $y]]]
            }
        }
        foreach group $groups {
            set pins  {}
            set sum_x 0
            set sum_y 0
            foreach entry [lindex $group 2] {
                lassign $entry pin x y
                lappend pins $pin
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $pins]
            set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
            set buffer [insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location $location \
                -buffer_name cts_leaf_$leaf -net_name cts_leaf_${leaf}_net]
            if {[catch {$buffer getName}]} {
                set buffer [sta::sta_to_db_inst $buffer]
            }
            [[$buffer findITerm X] getNet] setSigType CLOCK
            incr leaf
        }
    }
    puts "clock leaf buffers: $leaf"

    # ------------------------------------------------------------------------
    # Balance
    # ------------------------------------------------------------------------

    # Gated branches differ by their depth below the gate, so registers
    # spread over 1.2 ns at the slow corner before this step. Early branches
    # are padded into a window below its top, behind their gate where they
    # can be. With clock wires estimated within 0.05 ns of their
    # extraction, a window of 0.4 ns leaves 0.1 ns of the 0.5 ns skew bound
    # to routing, and took 110 pad cells fewer than one of 0.3 ns.
    set clock_window 0.40

    # The window's top leaves out the latest 1% of the registers, whose leaf
    # drivers are sized up instead. Set by the latest register, it lay
    # 0.13 ns above the 99th percentile in the trials, and every branch
    # below was padded up to it.
    set clock_late_share 0.01
    source $flow_dir/clock_balance.tcl
    unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

    # A gate whose registers come after the window's top is moved to an
    # ungated net of the same clock that arrives that much earlier, the
    # nearest one with room. The accumulator's product gates, whose
    # registers spread round the SRAM stack, came up to 0.165 ns late.
    proc gate_registers {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst] && [[$iterm getMTerm] getName] eq "A"} {
                set found [concat $found [gate_registers [tree_output $inst]]]
            } elseif {![tree_cell $inst]} {
                lappend found $iterm
            }
        }
        return $found
    }

    proc advance_late_gates {clock window share} {
        global block max_clock_fanout
        set arrivals [sink_arrivals $clock]
        set top [window_top $arrivals $share]
        set advanced 0
        foreach gate [$block getInsts] {
            if {![gate_cell $gate]} continue
            set latest -1e9
            set earliest 1e9
            foreach iterm [gate_registers [tree_output $gate]] {
                if {![dict exists $arrivals $iterm]} continue
                set time [dict get $arrivals $iterm]
                set latest   [expr {max($latest, $time)}]
                set earliest [expr {min($earliest, $time)}]
            }
            if {$latest <= $top + 0.02} continue
            set late      [expr {min($latest - $top, $earliest - ($top - $window)) * 1e-9}]
            if {$late <= 0.02e-9} continue
            set clock_pin [$gate findITerm CLK]
            set current   [$clock_pin getNet]
            set root      [clock_head $current]
            set target    [expr {[net_arrival $current] - $late}]
            lassign [$gate getLocation] gx gy
            set best ""
            set best_dist 0
            foreach net [$block getNets] {
                if {[$net getSigType] ne "CLOCK" || $net eq $current} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
                if {[llength [$net getITerms]] - 1 >= $max_clock_fanout} continue
                if {[clock_head $net] ne $root} continue
                set arrival [net_arrival $net]
                if {$arrival eq "" || abs($arrival - $target) > 0.05e-9} continue
                lassign [[$driver getInst] getLocation] x y
                set dist [expr {abs($x - $gx) + abs($y - $gy)}]
                if {$best eq "" || $dist < $best_dist} {
                    set best $net
                    set best_dist $dist
                }
            }
            if {$best eq ""} {
                puts [format "late gate %s: %.3f ns late, no trunk net near %.3f ns" [$gate getName] \
                    [expr {$late * 1e9}] [expr {$target * 1e9}]]
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $best
            incr advanced
            puts [format "late gate %s: %.3f ns late, onto %s, %.1f um away" [$gate getName] \
                [expr {$late * 1e9}] [$best getName] [expr {$best_dist / double([$block getDbUnitsPerMicron])}]]
        }
        estimate_parasitics -placement
        return $advanced
    }

    size_leaves clk $clock_window $clock_late_share 0.17
    puts "late gates advanced: [advance_late_gates clk $clock_window $clock_late_share]"
    balance_clock clk clk $clock_window $clock_late_share
    set_dont_use $dont_use_cells

    port_register_report $report_dir/cts_port_registers.rpt

    # ------------------------------------------------------------------------
    # Legalize and save
    # ------------------------------------------------------------------------

    detailed_placement
    check_placement -verbose

    report_cts -out_file $report_dir/cts_tree.rpt
    write_db $build_dir/7_cts_tree.odb
    exit
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean arrival, which is known
# only now, so the SDC is read in this session for the first time. It must
# come before any parasitics, because read_sdc crashes OpenROAD once the
# timing graph has been built.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set hold_margin 0.05
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------------------
# Port and SRAM buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer between each switching port and the logic, and R2
# had 159 ports straight on flops and gates.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# The SRAM outputs allow 64 fF, and repair_design leaves their long output
# nets unbuffered: in R4 three A_DOUT nets read 66 to 73 fF at sign-off's
# slow corner. Each SRAM net that spans over sram_span gets a buffer at the
# macro's pin, so that the pin sees one short wire. On the inputs this also
# keeps the pin's slew clear of its 0.595 ns limit, which R9's A_DIN[33] of
# u_ct_h met with 4 ps to spare.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_span    150.0
set sram_buffer  sg13g2_buf_4
set sram_buffers 0
set tie_masters  [list [lindex $tie_low 0] [lindex $tie_high 0]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set direction [[$iterm getMTerm] getIoType]
        if {$direction ni {INPUT OUTPUT}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $tie_masters} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] <= $sram_span * $dbu} continue
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set name sram_buffer_$sram_buffers
        if {$direction eq "OUTPUT"} {
            insert_buffer -buffer_cell $sram_buffer -net [sta::find_net [$net getName]] \
                -location $location -buffer_name $name -net_name ${name}_net
        } else {
            insert_buffer -buffer_cell $sram_buffer \
                -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
                -location $location -buffer_name $name -net_name ${name}_net
        }
        incr sram_buffers
    }
}
puts "SRAM pin buffers: $sram_buffers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_max_transition $max_slew [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp

# Setup is repaired in the functional mode only. With scan_en free, its
# input delay from the mean arrival leaves no room against the ring_clk
# bound, which is not a path in either mode. Hold is repaired with scan_en
# free so that the shift paths get their delay cells too.
unset_case_analysis [get_ports scan_en]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set handle [open $report_dir/cts_timing.rpt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts $handle [format "%-6s %-6s wns %9.3f ns   tns %10.3f ns" $corner $check $wns $tns]
    }
}
close $handle

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/cts_hold_paths.rpt
report_clock_skew -digits 3 > $report_dir/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
tee -file $report_dir/cts_utilization.rpt -quiet {report_design_area}

write_db $build_dir/7_cts.odb
