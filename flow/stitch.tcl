# ============================================================================
# stitch.tcl : scan chains ordered by placement
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/5_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   4
set band_height   20.0
set lockup_cell   {sg13g2_dllrq_1 D GATE_N RESET_B Q}
set report_dir    $build_dir/reports

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Follows a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
    global clock_roots
    set net  [$iterm getNet]
    set seen {}
    while {![dict exists $clock_roots [$net getName]]} {
        lappend seen [$net getName]
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set gate [$driver getInst]
        set next [$gate findITerm CLK]
        if {$next eq "NULL"} {
            set next [$gate findITerm A]
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            error "clock trace stops at [$gate getName]"
        }
        set net [$next getNet]
    }
    if {![info exists root]} {
        set root [dict get $clock_roots [$net getName]]
    }
    foreach name $seen {
        dict set clock_roots $name $root
    }
    return $root
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]
set clock_roots  {}
set flops        {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict set flops [$inst getName] [list \
        $inst \
        [clock_root [$inst findITerm CLK]] \
        [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [dict size $flops]
puts "scan flops: $flop_count"

# A synchronizer's first stage is stitched straight into its second, so its
# output reaches only that flop and a chain never ends on it.
set partners {}
dict for {name flop} $flops {
    if {![regexp {^(.*u_[^.]*sync[^.]*\.)stage1(\$.*)?$} $name -> prefix suffix]} continue
    set partner ${prefix}stage2$suffix
    if {![dict exists $flops $partner]} {
        error "synchronizer $name has no second stage"
    }
    dict set partners $name $partner
}
set seconds [dict values $partners]

set items {}
dict for {name flop} $flops {
    if {[lsearch -exact $seconds $name] >= 0} continue
    set members [list $name]
    if {[dict exists $partners $name]} {
        lappend members [dict get $partners $name]
    }
    lappend items [list $members {*}[lrange $flop 1 3]]
}
puts "synchronizer pairs: [dict size $partners]"

# ----------------------------------------------------------------------------
# Serpentine walk
# ----------------------------------------------------------------------------

# Domains are walked one after the other, which keeps the lockup latches to
# the few places where a domain ends. Bands are counted from the north edge,
# where the scan ports lie.
set band    [expr {round($band_height * $dbu)}]
set north   [[$block getDieArea] yMax]
# The ring domain is walked first. A chain that ended on a ring_clk flop
# missed output hold at scan_out by 1.47 ns in the shift mode, where the
# ring tree arrives 2.5 ns before the clk tree.
set domains [lsort -unique -decreasing [lmap item $items {lindex $item 1}]]
set order   {}
foreach domain $domains {
    set keyed {}
    foreach item $items {
        lassign $item members root x y
        if {$root ne $domain} continue
        set row [expr {($north - $y) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $members]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    foreach entry $keyed {
        lappend order [lindex $entry 2]
    }
}
puts "clock domains: $domains"

# Equal shares of the walk, cut only between items
set chains  {}
set chain   {}
set placed  0
set index   1
foreach members $order {
    lappend chain {*}$members
    incr placed [llength $members]
    if {$index < $chain_count && $placed >= round(double($flop_count) * $index / $chain_count)} {
        lappend chains $chain
        set chain {}
        incr index
    }
}
lappend chains $chain

set lengths [lsort -integer [lmap chain $chains {llength $chain}]]
if {[lindex $lengths end] - [lindex $lengths 0] > 0.1 * [lindex $lengths 0]} {
    error "chain lengths $lengths differ by more than 10%"
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# scan_out shows the last flop of its chain in the functional mode too, so
# each chain must end on a flop with a reset, or the port is unknown after
# reset. The nearest such flop of the same domain, outside a synchronizer,
# is moved to the end.
proc has_reset {name} {
    global flops tie_high
    set net [[[lindex [dict get $flops $name] 0] findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [expr {[llength [$net getBTerms]] > 0}]
    }
    return [expr {[[[$driver getInst] getMaster] getName] ne [lindex $tie_high 0]}]
}

set synchronizer_flops [concat [dict keys $partners] $seconds]
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set chain [lindex $chains $chain_index]
    set last  [lindex $chain end]
    if {[has_reset $last] && ![dict exists $partners $last]} continue
    set domain [lindex [dict get $flops $last] 1]
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        set name [lindex $chain $position]
        if {[lindex [dict get $flops $name] 1] ne $domain} break
        if {$name in $synchronizer_flops || ![has_reset $name]} continue
        set chain [linsert [lreplace $chain $position $position] end $name]
        break
    }
    if {![has_reset [lindex $chain end]]} {
        error "chain $chain_index: no flop with a reset near its end"
    }
    puts "chain $chain_index ends on [lindex $chain end]"
    lset chains $chain_index $chain
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set latch_master [$db findMaster [lindex $lockup_cell 0]]
set high_master  [$db findMaster [lindex $tie_high 0]]

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set lockups 0
set summary {}
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set chain    [lindex $chains $chain_index]
    set source   [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    set previous {}
    set length   0
    set distance 0
    set chain_lockups 0

    foreach name $chain {
        lassign [dict get $flops $name] inst root x y
        set scan_data [$inst findITerm SCD]

        if {$previous ne "" && [lindex $previous 1] ne $root} {
            lassign $previous launch_inst launch_root launch_x launch_y
            set latch_name "scan_lockup_$lockups"
            set latch [odb::dbInst_create $block $latch_master $latch_name]
            set tie   [odb::dbInst_create $block $high_master "${latch_name}_tie"]
            set high  [odb::dbNet_create $block "${latch_name}_high"]
            set out   [odb::dbNet_create $block "${latch_name}_q"]
            [$tie findITerm [lindex $tie_high 1]] connect $high
            [$latch findITerm [lindex $lockup_cell 1]] connect $source
            [$latch findITerm [lindex $lockup_cell 2]] connect [[$launch_inst findITerm CLK] getNet]
            [$latch findITerm [lindex $lockup_cell 3]] connect $high
            [$latch findITerm [lindex $lockup_cell 4]] connect $out
            foreach cell [list $latch $tie] {
                $cell setLocation $launch_x $launch_y
                $cell setPlacementStatus PLACED
            }
            set source $out
            incr lockups
            incr chain_lockups
        }

        if {$previous ne ""} {
            set distance [expr {$distance + abs($x - [lindex $previous 2]) + abs($y - [lindex $previous 3])}]
        }

        $scan_data disconnect
        $scan_data connect $source
        set source   [output_net $inst Q]
        set previous [list $inst $root $x $y]
        incr length
    }

    # scan_out leaves the constant that the RTL gave it
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    $port disconnect
    $port connect $source
    lappend summary [list $chain_index $length $chain_lockups [expr {double($distance) / $dbu}] [lindex $chain 0] [lindex $chain end]]
}

# ----------------------------------------------------------------------------
# Unused tie cells
# ----------------------------------------------------------------------------

set tie_ports [dict create {*}$tie_low {*}$tie_high]
set ties      {}
foreach inst [$block getInsts] {
    if {[dict exists $tie_ports [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}

set removed 0
foreach inst $ties {
    set master_name [[$inst getMaster] getName]
    set net [[$inst findITerm [dict get $tie_ports $master_name]] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts "unused tie cells removed: $removed"

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set handle [open $report_dir/stitch.rpt w]
puts $handle [format "%-6s %8s %8s %12s  %s" chain flops lockups manhattan_um "first / last"]
foreach entry $summary {
    lassign $entry chain_index length chain_lockups distance first last
    puts $handle [format "%-6d %8d %8d %12.0f  %s" $chain_index $length $chain_lockups $distance $first]
    puts $handle [format "%-6s %8s %8s %12s  %s" "" "" "" "" $last]
}
puts $handle ""
puts $handle [format "%-24s %8d" scan_flops $flop_count]
puts $handle [format "%-24s %8d" lockup_latches $lockups]
puts $handle [format "%-24s %8d" tie_cells_removed $removed]
close $handle
puts [exec cat $report_dir/stitch.rpt]

write_db $build_dir/6_stitch.odb
