# ============================================================================
# eco_end.tcl : legalization, rerouting and fill of an eco stage
# ============================================================================

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

# The router keeps existing wires, so every net of a new, resized or moved
# cell loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted: [dict size $changed]"

global_route -end_incremental
lappend route_args -output_drc $report_dir/${eco_name}_drc.rpt
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Fill and antennas
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $report_dir/${eco_name}_antennas_$round.rpt] == 0} break
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $report_dir/${eco_name}_antennas.rpt]
puts "antenna violations after the repair: $antenna_nets nets"

tee -file $report_dir/${eco_name}_utilization.rpt -quiet {report_design_area}
write_db $eco_output_odb
