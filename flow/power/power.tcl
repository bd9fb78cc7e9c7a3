# ============================================================================
# power.tcl : placed-netlist power of one activity run
# ============================================================================

set flow_dir     [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set run          $::env(POWER_RUN)
set out_dir      $::env(POWER_OUT)

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

read_db $::env(POWER_ODB)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_sdc $flow_dir/kokomo_spp_func.sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope kokomo_spp_tb/dut $::env(POWER_VCD)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
regexp {vcd\s+(\d+)} $annotation -> annotated_pins
regexp {unannotated\s+(\d+)} $annotation -> unannotated_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_power -digits 4 > $out_dir/$run.power.rpt
report_power -instances [get_cells -filter "ref_name == sg13g2_slgcp_1"] -digits 4 > $out_dir/$run.gates.rpt

set results [open $out_dir/$run.power.txt w]
puts $results [format "%-20s %s" run $run]
puts $results [format "%-20s %d" annotated_pins $annotated_pins]
puts $results [format "%-20s %d" unannotated_pins $unannotated_pins]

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
# Clock nets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set clock_nets {}
foreach port {clk ring_clk} {
    lappend clock_nets [$block findNet $port] port
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend clock_nets [[$inst findITerm GCLK] getNet] gate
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

set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq "sg13g2_slgcp_1"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    incr flops
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            incr gated
            break
        }
    }
}
puts $results [format "%-20s %d" flops $flops]
puts $results [format "%-20s %d" gated_flops $gated]
close $results
