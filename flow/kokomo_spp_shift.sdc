# ============================================================================
# kokomo_spp_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks come from one tester source during shift, so paths between
# them, the lockup latches included, are timed as synchronous.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Reset synchronizers held released while the chains shift
set_case_analysis 1 [get_ports scan_mode]
# Clock gates open and every scan flop takes its SCD input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kokomo_spp_ports.sdc]
