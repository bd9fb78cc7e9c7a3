# ============================================================================
# route.tcl : fill, detailed route and antenna repair
# ============================================================================

source [file join [file dirname [info script]] config_route.tcl]
set_thread_count $thread_count

read_db $build_dir/8_groute.odb

set report_dir $build_dir/reports
file mkdir $report_dir

if {![grt::have_routes]} {
    error "8_groute.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in before the router, which then sees the final rows. Decap
# cells are left out of the list.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $routing_layers -clock $routing_layers

lappend route_args -output_drc $report_dir/route_drc.rpt

detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A repair needs free sites for its diodes, so the fill is taken out around
# each round and put back before the nets are routed again.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $report_dir/route_antennas_$round.rpt] == 0} break
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "antenna violations after routing: $antenna_nets nets"

tee -file $report_dir/route_utilization.rpt -quiet {report_design_area}
write_db $build_dir/9_route.odb
