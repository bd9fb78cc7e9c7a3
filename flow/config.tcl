# ============================================================================
# config.tcl : Kokomo-SPP flow settings by stage
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir [file normalize [file join $flow_dir .. build kokomo_spp]]
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set top       kokomo_spp

# OpenROAD threads; ABC runs as one process
set thread_count 8

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib     $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set sram_lefs    {}
set sram_libs    {}

# SRAM Liberty comes from the PDK because the platform copy gives A_DOUT a
# max_capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169).
foreach master $sram_masters {
    lappend sram_lefs $platform_dir/lef/$master.lef
    lappend sram_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

set func_sdc $flow_dir/kokomo_spp_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set abc_script      $flow_dir/abc_delay.script
set abc_driver      sg13g2_buf_4
set abc_load_ff     6.0
set tie_low         {sg13g2_tielo L_LO}
set tie_high        {sg13g2_tiehi L_HI}

# Clock gates and lockup latches come from the RTL wrappers only, and the
# delay cells are kept for hold repair.
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1
    sg13g2_antennanp
}

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------

set scan_enable_port scan_en
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization 0.54
set aspect_ratio     1.6
set core_margin      20.0
set site             CoreSite
set track_pitch_x    0.48
set track_pitch_y    0.42
set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set macro_halo       20.0
set bank_gap         40.0
set channel_height   150.0
set spectrum_gap     20.0

# Macro plan: instance, row and orientation. Pins of the RM_IHPSG13 macros
# lie on the bottom edge in R0, so R0 faces them south and MX north.
set macro_plan {
    u_ct_h.u_macro     north_west  R0
    u_ct_v.u_macro     north_east  R0
    u_acc0.u_macro     bottom_west MX
    u_acc1.u_macro     bottom_east MX
    u_acc2.u_macro     upper_west  R0
    u_acc3.u_macro     upper_east  R0
    u_spectrum.u_macro top_east    MX
}

# Signal pins: the flow places them from the table (flow/pins.tcl), which
# keeps release 1.0's positions; the edges and layers below are the plan
# that the LEF check (tests/views/lef_pins.tcl) holds them to.
set pin_table        $flow_dir/pin_positions.tsv
set pin_hor_layer    Metal3
set pin_ver_layer    Metal2
set pin_groups {
    north  {s_tile_* m_result_* clk rst_n scan_*}
    west   {pt_in_*}
    east   {pt_out_*}
    south  {ring_*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set topmetal1_width    2.2
set topmetal1_pitch    75.6
set topmetal1_offset   13.6
set macro_strap_width  2.2
set macro_strap_pitch  20.16
set macro_strap_offset 4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set max_fanout      8
set slew_margin     10
set cap_margin      20
set max_slew        0.8
set tie_bin         40.0
set place_density   0.60
set timing_driven   1
set routing_layers  Metal2-Metal5
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set gate_drive_span 40.0

# A register on a port path may lie at most 0.5 ns from the mean clock
# arrival at sign-off; the tree leaves the rest for routing and extraction.
set port_arrival_window 0.3
