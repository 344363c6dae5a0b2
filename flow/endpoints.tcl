# ------------------------------------------------------------------------------
# endpoints.tcl : setup endpoints near or below zero slack
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set stage     [expr {[info exists ::env(ENDPOINT_STAGE)] ? $::env(ENDPOINT_STAGE) : "5_1_grt"}]
set slack_top [expr {[info exists ::env(ENDPOINT_SLACK)] ? $::env(ENDPOINT_SLACK) : 30}]
set table     $report_dir/endpoints.$stage.tsv

open_corner_stage $stage
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_constraints
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
constrain_scan_ports

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Placed stages are judged on placement estimates, routed ones on their global routes, which the database
# does not keep, so they are made again.
if {$stage eq "3_place"} {
    estimate_parasitics -placement
} else {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
    set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment
    global_route -congestion_iterations $route_iterations -allow_congestion
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# One path per endpoint at SS. The depth counts the cells between launch and capture, buffers included.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_top -sort_by_slack]

set out [open $table w]
puts $out "endpoint\tstartpoint\tslack_ps\tdepth"
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    puts $out [format "%s\t%s\t%.1f\t%d" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack] \
        [expr {max(0, [llength $cells] - 2)}]]
}
close $out
puts [format "endpoints: %d setup endpoints at or below %+.1f ps at SS in %s" [llength $paths] $slack_top $table]
report_tns -max -digits 1
