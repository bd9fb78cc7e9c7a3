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
# Metal5 runs parallel to the rails, and a strap that half covers a rail
# blocks that rail's via stacks to TopMetal1 (PDN-0179). Each Metal5 strap is
# therefore centred on a rail of its own net: VDD 11.34 um above the core
# edge and VSS eleven rows higher, both at a pitch of twenty rows.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
dict for {net offset} $metal5_offsets {
    add_pdn_stripe -grid core_grid -layer Metal5 -nets $net -width $metal5_width -pitch $metal5_pitch -offset $offset
}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal1 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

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
