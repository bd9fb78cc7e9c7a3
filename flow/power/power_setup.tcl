# ============================================================================
# power_setup.tcl : design, parasitics and activity at the typical corner
# ============================================================================

set flow_dir     [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set parasitics   $::env(POWER_PARASITICS)
set clock_tree   $::env(POWER_CLOCK_TREE)

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

read_db $::env(POWER_ODB)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

# Once the tree is built the port budgets count from its arrival. read_sdc
# comes before any parasitics, because it crashes OpenROAD afterwards.
if {$clock_tree eq "database"} {
    set ::clock_tree_built 1
}
read_sdc $flow_dir/kokomo_spp_func.sdc
if {$clock_tree eq "database"} {
    set_propagated_clock [all_clocks]
}

source $platform_dir/setRC.tcl
set parasitics_file -
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    spef {
        set parasitics_file $::env(POWER_SPEF)
        read_spef $parasitics_file
    }
    default { error "unknown parasitics $parasitics" }
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
    error "no parasitic annotation report"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_vcd -scope kokomo_spp_tb/dut $::env(POWER_VCD)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
regexp {vcd\s+(\d+)} $annotation -> annotated_pins
regexp {unannotated\s+(\d+)} $annotation -> unannotated_pins
