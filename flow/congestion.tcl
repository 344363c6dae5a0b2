# ------------------------------------------------------------------------------
# congestion.tcl : global route estimate of the placed design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 3_place
read_constraints

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_stage_timing global_route
