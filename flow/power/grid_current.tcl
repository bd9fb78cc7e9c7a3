# ============================================================================
# grid_current.tcl : power grid analysis with the sustained activity
# ============================================================================

set out_dir $::env(GRID_OUT)

source [file join [file dirname [info script]] power_setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set supply_nets {VDD 1.20 VSS 0.0}

# ----------------------------------------------------------------------------
# Design figures
# ----------------------------------------------------------------------------

set handle [open $out_dir/grid_design.txt w]
puts $handle [format "%-20s %s" database $::env(POWER_ODB)]
puts $handle [format "%-20s %s %s" parasitics $parasitics $parasitics_file]
puts $handle [format "%-20s %s" activity $::env(POWER_VCD)]
puts $handle [format "%-20s %d" annotated_pins $annotated_pins]
puts $handle [format "%-20s %d" unannotated_pins $unannotated_pins]
puts $handle [format "%-20s %.6e" design_power [lindex [sta::design_power [sta::cmd_scene]] 3]]
puts $handle [format "%-20s %d" dbu $dbu]

# Layer resistance as the platform's RC file sets it, which the grid analysis
# uses and which gives the cuts of each via connection
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    puts $handle [format "layer %-12s %-8s %.6e" [$layer getName] [$layer getType] [$layer getResistance]]
}
close $handle

# ----------------------------------------------------------------------------
# Grid shapes
# ----------------------------------------------------------------------------

# Every wire and via pad of the grid, so that connections inside cell and
# macro pins can be told apart from grid segments, and the cuts of every via
foreach {net voltage} $supply_nets {
    set handle [open $out_dir/$net.shapes.txt w]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $handle "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            set cuts {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict incr cuts [$layer getName]
                    continue
                }
                puts $handle "[$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]"
            }
            dict for {layer count} $cuts {
                puts $handle "via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $count"
            }
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Grid analysis
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins and the chip feeds them
# over the whole block, so every strap node is a source
foreach {net voltage} $supply_nets {
    set_pdnsim_net_voltage -net $net -voltage $voltage
}

foreach {net voltage} $supply_nets {
    tee -file $out_dir/$net.ir.rpt [list analyze_power_grid -net $net -source_type STRAPS \
        -enable_em -em_outfile $out_dir/$net.em.csv]
    write_pg_spice -net $net -source_type STRAPS $out_dir/$net.sp
}
