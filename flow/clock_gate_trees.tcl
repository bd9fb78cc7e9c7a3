# ============================================================================
# clock_gate_trees.tcl : own clustered trees below the clock gates
# ============================================================================

# Each clock gate's registers are split by place into clusters of at most
# max_clock_fanout, each driven by a leaf buffer at its centre, and the leaf
# buffers are clustered again in the same way until the gate drives at most
# max_clock_fanout loads. The tree builder's H-tree gave these branches
# about twice the buffers that the fanout limit needs (2,434 for 10,216
# registers in R14), all of which switch whenever their gate is open.

# Splits {iterm x y} members into the fewest groups of at most size. Where
# the members leave a gap of more than gap dbu on either axis (a macro or a
# channel between them), they are split there, so that no branch net has
# to cross the macro. Otherwise they are halved along the longer side.
proc split_by_place {members size gap} {
    set count [llength $members]
    if {$count <= $size} {
        return [list $members]
    }
    set widest 0
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $members]
        for {set i 1} {$i < $count} {incr i} {
            set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$step > $widest} {
                set widest $step
                set cut    $i
                set order  $sorted
            }
        }
    }
    if {$widest <= $gap} {
        set xs {}
        set ys {}
        foreach member $members {
            lappend xs [lindex $member 1]
            lappend ys [lindex $member 2]
        }
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set order  [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
        set groups [expr {($count + $size - 1) / $size}]
        set cut    [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    }
    return [concat \
        [split_by_place [lrange $order 0 [expr {$cut - 1}]] $size $gap] \
        [split_by_place [lrange $order $cut end] $size $gap]]
}

# Input capacitance of a leaf cluster, in fF, for the choice of its driver
proc cluster_load {group} {
    set xs {}
    set ys {}
    foreach member $group {
        lappend xs [lindex $member 1]
        lappend ys [lindex $member 2]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [expr {[llength $group] * 3.0 + $span * 0.2}]
}

proc build_gate_tree {gate size leaf_masters upper_master gap} {
    global gate_tree_count
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set gclk  [$gate findITerm GCLK]
    set net   [$gclk getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set members {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend members [list $iterm $x $y]
    }
    set added 0
    set level 1
    while {[llength $members] > $size} {
        set next {}
        foreach group [split_by_place $members $size [expr {$gap * $dbu}]] {
            if {$level == 1} {
                set master $upper_master
                foreach {limit candidate} $leaf_masters {
                    if {[cluster_load $group] <= $limit} {
                        set master $candidate
                        break
                    }
                }
            } else {
                set master $upper_master
            }
            set name   "gate_tree_$gate_tree_count"
            incr gate_tree_count
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            $branch setSigType CLOCK
            [$buffer findITerm X] connect $branch
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member iterm x y
                $iterm disconnect
                $iterm connect $branch
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $input $x $y]
            incr added
        }
        set members $next
        incr level
    }
    return $added
}

proc build_gate_trees {size leaf_masters upper_master gap} {
    global gate_tree_count
    if {![info exists gate_tree_count]} {
        set gate_tree_count 0
    }
    set added 0
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        incr added [build_gate_tree $inst $size $leaf_masters $upper_master $gap]
        incr gates
    }
    puts "gate trees: $added buffers below $gates clock gates"
    return $added
}
