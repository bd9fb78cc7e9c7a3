# ============================================================================
# write_netlist.tcl : placed netlist for gate-level simulation
# ============================================================================

read_db $::env(POWER_ODB)

# Placement names each extra tie cell and its net alike, which Verilog does
# not allow in one module. The nets are renamed in this copy only, because
# activity is matched to pins by instance name.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
        $net rename "[$inst getName]_net"
        incr renamed
    }
}
puts "nets renamed: $renamed"

write_verilog $::env(POWER_NETLIST)
