# ------------------------------------------------------------------------------
# common.tcl : libraries, stage files and reports shared by the stages
# ------------------------------------------------------------------------------

# The level is veq unless FLOW_LEVEL names another, whose settings stand in settings_LEVEL.tcl.
set flow_level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "veq"}]
if {$flow_level eq "veq"} {
    source [file join [file dirname [info script]] settings.tcl]
} else {
    source [file join [file dirname [info script]] settings_$flow_level.tcl]
}

set flow_dir    [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist     [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/veq.v"}]
set sdc_file    [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set report_dir  $flow_dir/reports
file mkdir $flow_dir $report_dir

set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

proc read_libraries {} {
    global kit_dir centroid_macro matrix_macro kernel_macro
    set lef_dir $kit_dir/lef
    set lib_dir $kit_dir/lib/NLDM
    set macros [list $centroid_macro $matrix_macro $kernel_macro]

    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $lef_dir/$macro.lef
    }

    # Slow corner only. RVT is read for the clock gates alone.
    foreach flavour {LVT SLVT} {
        foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                       OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                       SEQ_%s_SS_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
        }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
}

# Wire values for estimates. M8 and M9 carry no resistance in the kit's values, which stops a drop analysis.
proc set_wire_values {} {
    global kit_dir m8_resistance m9_resistance
    source $kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_wire_rc -clock -layer M5
}

# The fanout limit is the flow's own, so that repair builds a tree for scan_en.
proc read_constraints {} {
    global sdc_file derate_early derate_late dont_use_cells max_fanout
    read_sdc $sdc_file
    set_max_fanout $max_fanout [current_design]
    set_timing_derate -early $derate_early
    set_timing_derate -late  $derate_late
    set_dont_use $dont_use_cells
}

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------

# One M7 track in three carries the SoC's ADC sample bus across the block. Each such track is obstructed
# over the full die height, so no signal and no power shape of the block lands on it.
proc reserve_m7_tracks {} {
    global reserved_layer reserved_pitch reserved_offset reserved_every reserved_phase reserved_width
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set half  [expr {round($reserved_width * $dbu / 2)}]
    set count 0
    for {set track $reserved_phase} {1} {incr track $reserved_every} {
        set x [expr {round(($reserved_offset + $track * $reserved_pitch) * $dbu)}]
        if {$x + $half > [$die xMax]} break
        odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
        incr count
    }
    puts "reserved $count tracks on $reserved_layer"
}

proc release_m7_tracks {} {
    global reserved_layer
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}

# ------------------------------------------------------------------------------
# Stage files
# ------------------------------------------------------------------------------

proc open_stage {name} {
    global flow_dir
    read_libraries
    read_db $flow_dir/$name.odb
    set_wire_values
}

proc save_stage {name} {
    global flow_dir
    write_db  $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage_timing {name} {
    global report_dir
    puts "timing $name:"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.paths.rpt
    report_design_area
}
