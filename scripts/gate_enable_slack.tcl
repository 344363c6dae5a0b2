# ------------------------------------------------------------------------------
# gate_enable_slack.tcl : setup paths to the SRAM enable pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow backend.tcl]

set database $::env(GATE_SLACK_DB)
set spef     $::env(GATE_SLACK_SPEF)
set output   [open $::env(GATE_SLACK_REPORT) w]
set paths    $::env(GATE_SLACK_PATHS)
set corner   slow
set_thread_count 4

proc emit {args} { puts $::output [join $args \t] }
proc ps {value} { format %.1f $value }

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_corner_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

emit corner $corner
emit database $database
emit parasitics $spef
emit period clk [ps [get_property [get_clocks clk] period]]
emit worst_setup [ps [corner_slack $corner max]]

set block [ord::get_db_block]

proc escaped {name} { string map {[ \\[ ] \\]} $name }

# One instance whose name matches the pattern, or an error
proc instance_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name]} { lappend found $name }
    }
    if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Macro enable pins
# ------------------------------------------------------------------------------

set macro_pins {
    {u_centroids.g_table[0].u_ram.u_macro clk  ce_in}
    {u_centroids.g_table[1].u_ram.u_macro clk  ce_in}
    {u_centroids.g_table[2].u_ram.u_macro clk  ce_in}
    {u_centroids.g_table[3].u_ram.u_macro clk  ce_in}
    {u_kernel_store.u_ram.u_ram           clk  ce_in}
    {u_rls.u_matrix.g_bank[0].u_bank.u_macro rclk ren_in}
    {u_rls.u_matrix.g_bank[0].u_bank.u_macro wclk wen_in}
    {u_rls.u_matrix.g_bank[1].u_bank.u_macro rclk ren_in}
    {u_rls.u_matrix.g_bank[1].u_bank.u_macro wclk wen_in}
    {u_rls.u_matrix.g_bank[2].u_bank.u_macro rclk ren_in}
    {u_rls.u_matrix.g_bank[2].u_bank.u_macro wclk wen_in}
    {u_rls.u_matrix.g_bank[3].u_bank.u_macro rclk ren_in}
    {u_rls.u_matrix.g_bank[3].u_bank.u_macro wclk wen_in}
}

# The worst setup path to a pin, with the parts of its required time. The rest of the required time after
# the period, the capture clock and the setup is the uncertainty less the common path credit.
proc setup_path {to {from ""}} {
    set filter [list -to $to]
    if {$from ne ""} { set filter [list -from $from -to $to] }
    set ends [find_timing_paths -path_delay max -corner $::corner {*}$filter -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    set period  [expr {[get_property [get_clocks clk] period]}]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set setup   [expr {[$end margin] * 1e12}]
    set require [expr {[$end data_required_time] * 1e12}]
    return [list \
        slack    [ps [expr {[$end slack] * 1e12}]] \
        arrival  [ps [expr {[$end data_arrival_time] * 1e12}]] \
        required [ps $require] \
        setup    [ps $setup] \
        capture  [ps $capture] \
        rest     [ps [expr {$require - $period - $capture + $setup}]] \
        start    [get_full_name [get_property $end startpoint]]]
}

foreach entry $macro_pins {
    lassign $entry macro clock_name enable_name
    set clock_pin  [get_pins [escaped $macro/$clock_name]]
    set enable_pin [get_pins [escaped $macro/$enable_name]]
    set found [setup_path $enable_pin]
    if {![llength $found]} { error "no setup path ends at $macro/$enable_name" }
    emit pin $macro/$clock_name $macro/$enable_name {*}$found \
        clock_slew [ps [get_property $clock_pin slew_max]] \
        clock_arrival [ps [get_property $clock_pin arrival_max_rise]] \
        enable_slew [ps [get_property $enable_pin slew_max]]
    report_checks -path_delay max -corner $corner -to $enable_pin -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $paths
}

# ------------------------------------------------------------------------------
# Centroid gate enable sources
# ------------------------------------------------------------------------------

# The table gate takes the read-stage table select (S19 context bit 2, the top bit of the flattened
# context registers) and the pending AHB access (request, address bit 8, write).
set sources [list \
    table_select [instance_named {^u_beat_ctrl\.ctx\[56\]\$}] \
    request      [instance_named {^u_regs\.centroid_req\$}] \
    address8     [instance_named {^u_ahb_cdc\.cmd_addr\[8\]\$}] \
    write        [instance_named {^u_ahb_cdc\.cmd_write\$}]]

foreach {role name} $sources {
    set cell [get_cells [escaped $name]]
    set q [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $q] != 1} { error "$name has [llength $q] outputs" }
    emit source $role $name [get_full_name $q] \
        q_arrival [ps [get_property $q arrival_max_rise]] [ps [get_property $q arrival_max_fall]] \
        q_slew [ps [get_property $q slew_max]]
    foreach table {0 1 2 3} {
        set enable_pin [get_pins [escaped u_centroids.g_table\[$table\].u_ram.u_macro/ce_in]]
        set found [setup_path $enable_pin $cell]
        if {![llength $found]} {
            emit through $role $table none
            continue
        }
        emit through $role $table {*}$found
        report_checks -path_delay max -corner $corner -from $cell -to $enable_pin -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $paths
    }
}

emit end
close $output
