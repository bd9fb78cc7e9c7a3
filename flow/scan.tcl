# ============================================================================
# scan.tcl : replace every flop with its scan twin
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $top

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Shared scan nets
# ----------------------------------------------------------------------------

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "no net on port $scan_enable_port"
}

# SCD is held low until the chains are stitched. One tie cell serves all
# for now; placement splits it to the library's fanout limit.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_cell   [odb::dbInst_create $block $tie_master scan_data_tie]
set tie_net    [odb::dbNet_create $block scan_data_low]
[$tie_cell findITerm [lindex $tie_low 1]] connect $tie_net

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_twins $master_name]]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $tie_net
    dict incr swapped "$master_name [$twin getName]"
}

# ----------------------------------------------------------------------------
# Check and save
# ----------------------------------------------------------------------------

set remaining 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining > 0} {
    error "$remaining flops were not replaced"
}

set handle [open $build_dir/reports/scan.rpt w]
puts $handle [format "%-18s %-18s %8s" flop scan_flop count]
dict for {pair count} $swapped {
    puts $handle [format "%-18s %-18s %8d" {*}$pair $count]
}
close $handle

write_db $build_dir/2_scan.odb
write_verilog $build_dir/2_scan.v
