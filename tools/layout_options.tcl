# ------------------------------------------------------------------------------
# layout_options.tcl : the router's own options for the layout stages
# ------------------------------------------------------------------------------

set tool_options {
    clock_tree_synthesis {-max_skew 20}
}
