# ============================================================================
# pdn.tcl : block power grid and supply connections
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_db $build_dir/3_floorplan.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps carry the block's supply pins. TopMetal2 is left to the
# chip, so the grid stops one layer below it.
#
# The rails join the TopMetal1 straps by via stacks where they cross. The
# core has no Metal5 straps: Metal5 runs parallel to the rails, so a strap
# joined to its rail gets vias along its whole length, and those walls left
# Metal2 and Metal4 no vertical track across them. In run G1 that gave 32,855
# of the 33,606 overflow, all in global-route cells of zero vertical capacity
# on the strap rows.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, some only
# in the periphery, so Metal5 straps cross them at a short pitch.
#
# pdngen drops every core-grid via within the macro grid's halo. The rows
# stop at the 20 um placement halo, so the rail on a row's outer edge lies
# within half a via of it, and with the default halo the VDD rail along the
# foot of u_acc2 and u_acc3 (y = 343.98 um) and the VSS rails above u_acc0
# and u_acc1 (y = 234.36 um) and under u_ct_h and u_ct_v (y = 1459.08 um)
# had no stack to TopMetal1 over the macros' width: 63 crossings in all. Sign-off read 3.06% of VDD drop on that rail
# in R4, where every other VDD point was within 0.22%. A grid halo of 19 um
# gives every crossing its stack; check_rails below fails the stage if one
# is missing.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -halo {19 19 19 19}

add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected] > 0} {
    error "[llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
}

check_power_grid -net VDD
check_power_grid -net VSS

# Every crossing of a rail and a TopMetal1 strap of the same net has its via
# stack (flow/check_rails.tcl).
source [file join $flow_dir check_rails.tcl]
check_rails $block {VDD VSS}

write_db $build_dir/4_pdn.odb
