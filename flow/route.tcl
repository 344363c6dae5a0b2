# ------------------------------------------------------------------------------
# route.tcl : global route, repair on routes, detailed route
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_corner_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
constrain_scan_ports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------

set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
        incr reserved
    }
}
if {$reserved == 0} {
    error "route: no $reserved_layer obstruction, so the reserved tracks are open"
}
puts "route: $reserved reserved $reserved_layer tracks kept"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment

set congestion_report $report_dir/congestion.rpt
set failed [catch {
    global_route -congestion_iterations $route_iterations -congestion_report_file $congestion_report
} message]
if {$failed} {
    puts "route: global route failed: $message"
    puts "route: [count_markers $congestion_report] congested gcell edges in $congestion_report"
    if {[file exists $congestion_report]} {
        set report [open $congestion_report]
        puts [join [lrange [split [read $report] \n] 0 39] \n]
        close $report
    }
    error "route: stopped before detailed routing"
}

estimate_parasitics -global_routing
report_corner_timing global_route

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_corner_timing global_route_repaired
report_clock_tree
report_port_spread
save_stage 5_1_grt

# Detailed routing takes most of the run and cannot mend a clock missed by far, so the stage stops here
# when setup at the slow corner misses by more than a share of the period.
set period [get_property [get_clocks clk] period]
set setup [corner_slack slow max]
if {$setup < -$route_stop_share * $period} {
    error [format "route: setup misses by %.1f ps at the slow corner, over %.0f %% of the period" \
        [expr {-$setup}] [expr {100 * $route_stop_share}]]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set violations_file $report_dir/route_drc.rpt
set guards [concat [guard_memory_pins] [guard_port_notches]]
detailed_route -output_drc $violations_file -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -droute_end_iter $route_end_iteration -verbose 1
release_guards $guards
puts "route: [count_markers $violations_file] router violations"

save_stage 5_route
