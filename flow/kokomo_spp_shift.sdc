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

# With scan_en high every scan flop loads SCD (its function is
# SE ? SCD : D), so no D input is captured while the chains shift. The D
# paths between the two clocks, asynchronous in the functional mode, would
# otherwise be timed here as synchronous and miss hold by up to 2.2 ns.
# Case analysis does not reach the flops' D timing checks, hence the
# exception; tests/scan/scan_chains.py shows every scan flop's SCE on scan_en.
# Only hold from registers is cut: setup to D stays timed at the shift
# period, which bounds the crossings, input ports keep their hold check, and
# the lockup latches' D inputs stay timed.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"] -filter "name == D"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] kokomo_spp_ports.sdc]
