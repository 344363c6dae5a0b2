# ------------------------------------------------------------------------------
# settings_r2s.tcl : spare cell set of the revision 2 base
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------

# Cell of the cluster, its count and the tie level of its inputs. Wider cells are placed first.
set spare_cells {
    SDFHx1_ASAP7_75t_L   2  flop
    AOI22x1_ASAP7_75t_L  1  low
    AOI21x1_ASAP7_75t_L  1  low
    OAI21x1_ASAP7_75t_L  1  high
    BUFx4_ASAP7_75t_L    1  low
    NAND2x1_ASAP7_75t_L  2  low
    NOR2x1_ASAP7_75t_L   2  high
    INVx1_ASAP7_75t_L    2  low
    TIEHIx1_ASAP7_75t_L  1  tie
    TIELOx1_ASAP7_75t_L  1  tie
}
set spare_tie_high   TIEHIx1_ASAP7_75t_L
set spare_tie_low    TIELOx1_ASAP7_75t_L
set spare_prefix     spare

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set spare_pitch_x    22.0
set spare_pitch_y    17.0

# A grid point in a macro's keep-out moves past the nearer side edge by this much, or is dropped.
set spare_edge_gap   2.0

# Reach of the site search around a point (um)
set spare_reach_x    9.0
set spare_reach_y    6.0

# Layers that no wire or via of another net may cross in a spare cell's footprint
set spare_clear_layers {M1 V1}

# Spare registers that one leaf net of a clock tree may take
set spare_leaf_share 2

# Distance beyond the nearest leaf driver within which a spare register takes the earliest leaf (um)
set spare_leaf_reach 10

# Setup slack at SS below which a chain register's output takes no spare after it (ps)
set spare_link_slack 80

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Register to cluster distance that the specification allows (um)
set spare_reach_goal 20.0
