# ============================================================================
# check_rails.tcl : every rail joins every TopMetal1 strap that crosses it
# ============================================================================

# Sourced by pdn.tcl after pdngen, and runnable on any database:
#   openroad -exit flow/check_rails.tcl  with env(CHECK_RAILS_ODB) set.
# A crossing of a Metal1 rail and a TopMetal1 strap of the same net must hold
# a via of the net. Missing stacks fail the stage, with the first ones named.
# R4's grid fails it: 22 crossings on the VDD rail at y = 343.98 um along
# the foot of u_acc2 and u_acc3, and 41 on the VSS rails at y = 234.36 um
# (above u_acc0 and u_acc1) and y = 1459.08 um (under u_ct_h and u_ct_v)
# had no stack.

proc check_rails {block nets} {
    set dbu [$block getDbUnitsPerMicron]
    set missing_total 0
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "check_rails: no net $net_name" }
        set rails {}
        set straps {}
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    lappend vias $coords
                    continue
                }
                switch -- [[$box getTechLayer] getName] {
                    Metal1    { lappend rails $coords }
                    TopMetal1 { lappend straps $coords }
                }
            }
        }
        if {[llength $rails] == 0 || [llength $straps] == 0} {
            error "check_rails: $net_name has [llength $rails] rails and [llength $straps] straps"
        }
        # Vias by their centre, in units of half a dbu
        set centres {}
        foreach via $vias {
            lassign $via x0 y0 x1 y1
            dict set centres "[expr {$x0 + $x1}] [expr {$y0 + $y1}]" 1
        }
        set crossings 0
        set missing {}
        foreach rail $rails {
            lassign $rail rx0 ry0 rx1 ry1
            set cy [expr {$ry0 + $ry1}]
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 < $rx0 || $sx1 > $rx1 || $ry0 < $sy0 || $ry1 > $sy1} continue
                incr crossings
                set cx [expr {$sx0 + $sx1}]
                if {![dict exists $centres "$cx $cy"]} {
                    lappend missing [format "(%.2f, %.2f)" [expr {$cx / 2.0 / $dbu}] [expr {$cy / 2.0 / $dbu}]]
                }
            }
        }
        puts [format "rails %-4s %4d rails  %3d straps  %6d crossings  %4d without a via stack" \
                  $net_name [llength $rails] [llength $straps] $crossings [llength $missing]]
        if {$crossings == 0} { error "check_rails: $net_name has no rail crossing a strap" }
        if {[llength $missing] > 0} {
            puts "rails $net_name: first crossings without a stack: [lrange $missing 0 9]"
        }
        incr missing_total [llength $missing]
    }
    if {$missing_total > 0} {
        error "check_rails: $missing_total rail and strap crossings without a via stack"
    }
}

if {[info exists env(CHECK_RAILS_ODB)]} {
    read_db $env(CHECK_RAILS_ODB)
    check_rails [ord::get_db_block] {VDD VSS}
}
