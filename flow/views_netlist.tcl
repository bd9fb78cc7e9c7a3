# ============================================================================
# views_netlist.tcl : final netlist without physical-only cells
# ============================================================================

source [file join [file dirname [info script]] views_corners.tcl]

set netlist_file $::env(VIEWS_NETLIST)

read_db $build_dir/final.odb

# Fill, decap, tap, end cap and antenna cells, by their LEF class
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in $physical_types} {
            lappend physical [$master getName]
        }
    }
}
puts "physical-only masters: [lsort $physical]"

write_verilog -remove_cells $physical $netlist_file
