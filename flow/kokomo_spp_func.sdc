# ============================================================================
# kokomo_spp_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 8.70 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Reset synchronizers in use, as in normal operation
set_case_analysis 0 [get_ports scan_mode]
# Clock gates follow their enables and every flop captures its D input
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kokomo_spp_ports.sdc]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

set crossing_bound [get_property [get_clocks clk] period]

# Asynchronous clocks: the handshake request and reset view enter spp_sync
# stages, so only the wire and logic delay is bounded, to one clk period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks: the acknowledge enters a synchronizer and the held
# set is loaded only on a synchronized request, so the delay is bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
