# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$flow_dir/eco"}]
file mkdir $eco_dir

read_corner_libraries
read_db $flow_dir/final.odb
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
constrain_scan_ports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own extraction is read where it exists, so that the repair starts from sign-off's slack.
set found 1
foreach {corner name} $signoff_corners {
    if {![file exists $signoff_spef_dir/$name.spef]} {
        set found 0
    }
}
if {$found} {
    foreach {corner name} $signoff_corners {
        read_spef -corner $corner $signoff_spef_dir/$name.spef
    }
} else {
    puts "eco: no parasitics from sign-off in $signoff_spef_dir, so the routed database is extracted"
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $eco_dir/before.spef
    foreach corner $corner_names {
        read_spef -corner $corner $eco_dir/before.spef
    }
}
report_corner_timing eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move: the others are locked while the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange [cell_state $inst] 0 1] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of every cell that was added, removed, resized, moved or wired anew lose their wires
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        dict unset before $name
        continue
    }
    incr changed
    foreach {pin net} [lindex $state 2] {
        dict set touched $net 1
    }
    if {[dict exists $before $name]} {
        foreach {pin net} [lindex [dict get $before $name] 2] {
            dict set touched $net 1
        }
        dict unset before $name
    }
}
dict for {name state} $before {
    incr changed
    foreach {pin net} [lindex $state 2] {
        dict set touched $net 1
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: $changed cells changed, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

set violations_file $report_dir/eco_drc.rpt
set guards [guard_memory_pins]
detailed_route -output_drc $violations_file -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -droute_end_iter $route_end_iteration -verbose 1
release_guards $guards
puts "eco: [count_markers $violations_file] router violations"

filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $eco_dir/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
foreach corner $corner_names {
    read_spef -corner $corner $eco_dir/final.spef
}
report_corner_timing eco
report_port_spread
