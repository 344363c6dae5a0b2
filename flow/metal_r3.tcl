# ------------------------------------------------------------------------------
# metal_r3.tcl : revision 3 wired in metal from the spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set start_db $::env(METAL_START)
set plan     $::env(METAL_PLAN)
set eco_dir  $::env(METAL_DIR)
file mkdir $eco_dir

read_corner_libraries
read_db $start_db
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
constrain_scan_ports
foreach corner $corner_names {
    read_spef -corner $corner [file rootname $start_db].$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
report_corner_timing metal_r3_start
global_route -start_incremental

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A spare input must come off a tie, and a spare output must have no load yet. The D pins of the
# reply registers are the only start pins that change.
set touched {}
set changed_pins {}
set stream [open $plan]
foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name pin net_name signal
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: no pin $name/$pin"
    }
    set spare [string match spare_* $name]
    set old [$iterm getNet]
    if {$spare && [$iterm isInputSignal]} {
        if {$old eq "NULL" || ![tie_net $old]} {
            error "metal: $name/$pin is not on a tie net"
        }
    } elseif {$spare && [$iterm isOutputSignal] && $pin ne "QN"} {
        if {$old ne "NULL" && [llength [$old getITerms]] > 1} {
            error "metal: $name/$pin already drives [$old getName]"
        }
    } elseif {!$spare && ![string match u_ahb_cdc.reply_rdata*/D "$name/$pin"]} {
        error "metal: the plan changes $name/$pin, which is no spare pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "metal: new net $net_name"
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
    }
    $iterm connect $net
    dict set touched $net_name 1
    lappend changed_pins [list $name $pin $net_name $signal]
    puts [format "metal: %-40s %-24s %s" "$name/$pin" $net_name $signal]
}
close $stream

# Tie nets left without a load are removed with their tie cell's output open, as the spare stage leaves
# a spare output.
set orphans 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        incr orphans
    }
}
puts "metal: [dict size $touched] nets touched, $orphans without a load"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/metal_r3_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing metal_r3_global_route

set violations_file $report_dir/metal_r3_drc.rpt
set guards [guard_memory_pins]
detailed_route -output_drc $violations_file -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -droute_end_iter $route_end_iteration -verbose 1
release_guards $guards
set violations [count_markers $violations_file]
puts "metal: $violations router violations"

# ------------------------------------------------------------------------------
# Cells unchanged
# ------------------------------------------------------------------------------

set added 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} {
        incr removed
    }
}
puts "metal: $added cells added, $removed removed, $moved moved, $resized resized"

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $eco_dir/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
foreach corner $view_corners {
    write_spef $eco_dir/final.$corner.spef
}
foreach corner $corner_names {
    read_spef -corner $corner $eco_dir/final.$corner.spef
}
report_corner_timing metal_r3
set final_setup [corner_slack slow max]
set final_hold  [corner_slack fast min]
report_clock_tree
report_port_spread
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Routed length of each changed net, and the worst path through each changed pin at SS and FF
set record [open $eco_dir/metal.txt w]
puts $record "# revision 3 metal ECO, written by flow/metal_r3.tcl"
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [$wire getLength]
    }
    puts $record [format "net %-32s %8.2f um  %d pins" $name [expr {double($length) / $dbu}] [llength [$net getITerms]]]
}
foreach entry $changed_pins {
    lassign $entry name pin net_name signal
    set inst [$block findInst $name]
    if {![[$inst findITerm $pin] isInputSignal]} continue
    set line [format "pin %-40s %-16s" "$name/$pin" $signal]
    foreach corner {slow fast} side {max min} {
        set paths [find_timing_paths -through [get_pins "$name/$pin"] -path_delay $side -corner $corner \
            -group_path_count 1]
        if {[llength $paths]} {
            append line [format "  %s %s %8.1f ps" $corner $side [get_property [lindex $paths 0] slack]]
        } else {
            append line "  $corner $side untimed"
        }
    }
    puts $record $line
}
close $record
puts "metal: [dict size $touched] nets rerouted"

if {$violations > 0 || $final_setup < 0 || $final_hold < 0 || $added || $removed || $moved || $resized} {
    error [format "metal: %d router violations, setup %.1f ps at SS, hold %.1f ps at FF, cells %d added %d removed %d moved %d resized" \
        $violations $final_setup $final_hold $added $removed $moved $resized]
}
