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
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE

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

write_db $build_dir/4_pdn.odb
