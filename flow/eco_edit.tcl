# ============================================================================
# eco_edit.tcl : leaf and SRAM buffers left for the routed design
# ============================================================================

source [file join [file dirname [info script]] config_route.tcl]
set eco_name       eco_edit
set eco_input_odb  $build_dir/9_route.odb
set eco_input_spef $build_dir/9_route.spef
set eco_output_odb $build_dir/9_eco_edit.odb
source [file join $flow_dir eco_begin.tcl]

# ----------------------------------------------------------------------------
# Long clock leaves
# ----------------------------------------------------------------------------

# The clock-tree stage already buffers far flops and the stage after it the
# long SRAM nets, on estimated wires. What extraction still shows is fixed
# here. On leaf nets that span several hundred um, the far flops saw up to
# 250 ps of clock slew at the typical corner in R2 (limit 150 ps), where the
# slow corner read 0.30 ns. The flops of a leaf over leaf_slew at the slow corner
# move behind a buffer placed among them. This runs apart from the repairs,
# so that the eco stage times the new leaves on extracted wires.
set leaf_slew   0.17
set leaf_buffer sg13g2_buf_8
set dbu [$block getDbUnitsPerMicron]

set far_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $leaf_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend far_pins [[$iterm getNet] getName] [list $pin $iterm]
}

# The far flops of one leaf are grouped by place, each group within
# leaf_group um (x + y) of its first flop, and each group gets a buffer at
# its mean. A single buffer at the mean of all far flops of a leaf fell
# inside u_acc2 in trial R7 and was legalized above it, 270 um from one of
# its two flops, which then saw 155 ps of clock slew at the typical corner.
set leaf_group 60.0

proc leaf_groups {members dbu reach} {
    set groups {}
    foreach member $members {
        lassign $member pin iterm
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] seed_x seed_y entries
            if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $reach} {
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
    return $groups
}

set leaf 0
dict for {net_name members} $far_pins {
    foreach group [leaf_groups $members $dbu $leaf_group] {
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
            -buffer_name eco_leaf_$leaf -net_name eco_leaf_${leaf}_net]
        if {[catch {$buffer findITerm X} output]} {
            set output [[sta::sta_to_db_inst $buffer] findITerm X]
        }
        [$output getNet] setSigType CLOCK
        puts [format "clock leaf %-50s %2d flops behind %s at (%.1f, %.1f)" $net_name $count \
                  [[$output getInst] getName] {*}$location]
        incr leaf
    }
}
puts "clock leaf buffers: $leaf"

# ----------------------------------------------------------------------------
# SRAM output buffers
# ----------------------------------------------------------------------------

# The SRAM outputs allow 64 fF. repair_design leaves the macros' long output
# nets unbuffered, and in R4 three A_DOUT nets read 66 to 73 fF at sign-off's
# slow corner. Each output net that spans over sram_span gets a buffer at
# the macro's pin, so that the pin drives one short wire; the eco stage then
# times the new nets on extracted wires. In the R5 trial, 85 nets took one
# and no SRAM output was left over its limit.
set sram_span   200.0
set sram_buffer sg13g2_buf_4
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
        if {$span <= $sram_span} continue
        lassign [$iterm getAvgXY] found x y
        set name eco_sram_$sram_buffers
        insert_buffer -buffer_cell $sram_buffer -net [sta::find_net [$net getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
        puts [format "sram output %-40s %7.1f um: %s" "[$inst getName]/[[$iterm getMTerm] getName]" $span $name]
        incr sram_buffers
    }
}
puts "sram output buffers: $sram_buffers"

source [file join $flow_dir eco_end.tcl]
