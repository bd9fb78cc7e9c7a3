# ============================================================================
# kokomo_spp_ports.sdc : port budgets shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drive, load and variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival  [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]
set clk_period   [get_property [get_clocks clk] period]
set ring_period  [get_property [get_clocks ring_clk] period]

# Tile stream
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports {s_tile_tdata* s_tile_tvalid s_tile_tlast s_tile_tuser}]
set_input_delay  {*}$clk_arrival -max 3.5 [get_ports {s_tile_tdata* s_tile_tvalid s_tile_tlast s_tile_tuser}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports s_tile_tready]
set_output_delay {*}$clk_arrival -max 3.5 [get_ports s_tile_tready]

# Result stream
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports m_result_tready]
set_input_delay  {*}$clk_arrival -max 3.5 [get_ports m_result_tready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {m_result_tdata* m_result_tvalid m_result_tlast}]
set_output_delay {*}$clk_arrival -max 3.5 [get_ports {m_result_tdata* m_result_tvalid m_result_tlast}]

# Pass-through
set_input_delay  {*}$clk_arrival -min 0.0  [get_ports pt_in_*]
set_input_delay  {*}$clk_arrival -max 4.7  [get_ports pt_in_*]
set_output_delay {*}$clk_arrival -min 0.0  [get_ports pt_out_*]
set_output_delay {*}$clk_arrival -max 4.35 [get_ports pt_out_*]

# Scan
set_input_delay  {*}$clk_arrival -min 0.0 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$clk_arrival -max [expr {0.40 * $clk_period}] [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports scan_out*]
set_output_delay {*}$clk_arrival -max [expr {0.40 * $clk_period}] [get_ports scan_out*]

# Ring
set_input_delay  {*}$ring_arrival -min 0.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_arrival -max [expr {0.45 * $ring_period}] [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -max [expr {0.45 * $ring_period}] [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_bound $clk_period

# The input delays only give each reset a launching clock, so that no input
# is left without one; the bounds below replace the clock relation.
set_input_delay -clock clk      0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# rst_n is asserted asynchronously and released through spp_sync, so its
# delay is bounded to one clk period rather than timed against a clock
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous input: no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches the ring reset synchronizer and the core's view of the
# ring reset, both spp_sync stages, so it is bounded like rst_n
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous input: no hold relation to any clock
set_false_path -hold -from [get_ports ring_rst_n]
