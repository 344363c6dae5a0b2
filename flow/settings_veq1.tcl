# ------------------------------------------------------------------------------
# settings_veq1.tcl : layout settings of veq1 by stage
# ------------------------------------------------------------------------------
# Lengths are in microns, times in ps. One value a line: scripts/check_floorplan.py reads this file too.

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

set thread_count        6
set design_top          veq1

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set kit_dir             $::env(FLOW_HOME)/platforms/asap7
set site_name           asap7sc7p5t
set row_height          0.270
set site_width          0.054
set tap_cell            TAPCELL_ASAP7_75t_L
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *_ASAP7_75t_R}
set centroid_macro      fakeram7_256x32
set matrix_macro        fakeregfile_128x64
set kernel_macro        fakeram7_64x28

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization    0.62
set core_aspect         1.5
set utilization_margin  0.01
set core_rows           372
set core_sites          2783
set core_margin         2.16
set macro_halo_x        1.08
set macro_halo_y        1.08
set band_lane           0.38
set band_shared         0.62
set table_channel       16.20
set bank_channel        16.20
set bank_gap_mac        21.60
set output_strip        10.80
set coefficient_strip   5.40

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_side      M4
set pin_layer_top       M5
set pin_pitch_side      0.960
set pin_pitch_top       0.480
set pin_pitch_scan      5.400

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layer_min    M2
set signal_layer_max    M7
set clock_layer_min     M4
set clock_layer_max     M7
set reserved_layer      M7
set reserved_pitch      0.064
set reserved_offset     0.016
set reserved_every      3
set reserved_phase      0
set reserved_width      0.032
set reserved_spacing    0.032

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_distance        25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.018
set m5_strap_width      0.120
set m5_strap_pitch      5.400
set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      5.400
set m6_strap_offset     0.513
set m8_strap_width      1.600
set m8_strap_pitch      5.400
set m9_strap_width      1.600
set m9_strap_pitch      10.800
set m9_strap_offset     4.000
set macro_m5_pitch      2.304
set macro_m5_inset      0.300
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density       0.66
set keep_port_buffers   1
set max_fanout          32
set derate_early        0.95
set derate_late         1.05
set scan_chain_count    16
set scan_sync_first     {*sync_stage1*}
set slvt_share_max      0.35
set slvt_share_aim      0.32
set slvt_slack_floor    20

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

set corner_names        {slow fast}
set corner_process      {slow SS typical TT fast FF}
set view_corners        {slow typical fast}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set tree_root_buffer    BUFx16f_ASAP7_75t_L
set tree_buffers        {BUFx12f_ASAP7_75t_L}
set tree_sink_buffer    BUFx12f_ASAP7_75t_L
set tree_cluster_size   24
set tree_cluster_span   40
set memory_drivers      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                         BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
                         BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set memory_corner       slow
set memory_tap_delay    {15 80}
set memory_tap_count    4
set memory_tap_tolerance 5
set memory_passes       2
# Slew at SS; the tree's 60 ps bound applies at TT, where the memory pins see about two thirds of it
set memory_slew_max     75
set port_spread_share   0.05
set port_spread_least   30
set port_spread_skip    {clk hclk rst_n scan_en}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set setup_margin        10
set hold_margin         20
set scan_port_hold      0

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set route_adjustment    0.25
set route_iterations    60
set route_stop_share    0.05

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route_end_iteration 64
set guard_layer         M5

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                         FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set extraction_rules    $kit_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

set signoff_spef_dir    build/signoff/veq1/parasitics
set signoff_corners     {slow SS fast FF}
