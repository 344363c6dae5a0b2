# ------------------------------------------------------------------------------
# eco_paths.tcl : slack of the endpoints that revision 2 adds or changes
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow backend.tcl]

set layout_dir $::env(PATHS_LAYOUT)
set label      $::env(PATHS_LABEL)

read_corner_libraries
read_db $layout_dir/final.odb
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
constrain_scan_ports
foreach corner $corner_names {
    read_spef -corner $corner $layout_dir/final.$corner.spef
}

# ------------------------------------------------------------------------------
# Endpoint groups
# ------------------------------------------------------------------------------

set groups {
    "S13 results, lane 0"       {g_lane\[0\].u_taps.g_out*.s13_value*}
    "S13 results, lane 1"       {g_lane\[1\].u_taps.g_out*.s13_value*}
    "S13 flags"                 {g_lane*.u_taps.g_out*.s13_clipped*}
    "S13 load qualifier"        {u_beat_ctrl.s13_loaded*}
    "OSAT clears"               {u_regs.osat_clear*}
    "OSAT flags"                {u_regs.st_osat*}
    "read data, bits 0 to 2"    {u_ahb_cdc.reply_rdata\[0\]* u_ahb_cdc.reply_rdata\[1\]* u_ahb_cdc.reply_rdata\[2\]*}
    "read data, all bits"       {u_ahb_cdc.reply_rdata*}
}

proc worst {pins side corner} {
    set to [expr {[llength $pins] ? [list -to $pins] : {}}]
    set paths [find_timing_paths {*}$to -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_property $path required] \
                 [get_full_name [get_property $path startpoint]]]
}

puts [format "%-10s %-26s %6s %10s %12s %10s  %s" layout group pins "setup SS" "required SS" "hold FF" "worst setup start"]
foreach {name patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set pin [get_pins -quiet [get_full_name $cell]/D]
            if {[llength $pin]} {
                lappend pins {*}$pin
            }
        }
    }
    if {![llength $pins]} {
        puts [format "%-10s %-26s %6d %10s %12s %10s" $label $name 0 - - -]
        continue
    }
    lassign [worst $pins max slow] setup required start
    lassign [worst $pins min fast] hold
    puts [format "%-10s %-26s %6d %10.1f %12.1f %10.1f  %s" $label $name [llength $pins] $setup $required $hold $start]
}

lassign [worst {} max slow] setup required start
lassign [worst {} min fast] hold
puts [format "%-10s %-26s %6s %10.1f %12.1f %10.1f  %s" $label "every endpoint" all $setup $required $hold $start]
