# ------------------------------------------------------------------------------
# backend_settings.tcl : clock tree, routing and finishing settings
# ------------------------------------------------------------------------------
# Lengths are in microns, times in ps.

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

set signoff_spef_dir    build/signoff/veq/parasitics
set signoff_corners     {slow SS fast FF}
