# ------------------------------------------------------------------------------
# backend.tcl : corner libraries and reports of the back half
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
if {$flow_level eq "veq"} {
    source [file join [file dirname [info script]] backend_settings.tcl]
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Both corners are loaded, so that every repair sees setup at SS and hold at FF. The memories have one
# view only, which serves at both corners.
proc read_corner_libraries {{corners ""}} {
    global kit_dir centroid_macro matrix_macro kernel_macro corner_names corner_process
    if {$corners eq ""} {
        set corners $corner_names
    }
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

    define_corners {*}$corners
    foreach corner $corners {
        set process [dict get $corner_process $corner]
        foreach flavour {LVT SLVT} {
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                           OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                           SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $flavour $process]
            }
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
        foreach macro $macros {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc open_corner_stage {name} {
    global flow_dir
    read_corner_libraries
    read_db $flow_dir/$name.odb
    set_wire_values
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The functional constraints give the scan ports a bound and no hold check, which they have in shift mode.
# The flow adds the shift-mode hold budgets, so that the first register of each chain gets its hold buffers.
# The last chain shifts on hclk (scan.tcl numbers the small domain's chain last), the others on clk.
proc constrain_scan_ports {} {
    global scan_port_hold scan_chain_count
    set core_edge [at_mean_arrival clk]
    set bus_edge  [at_mean_arrival hclk]
    unset_path_exceptions -hold -from [get_ports scan_in*]
    unset_path_exceptions -hold -to [get_ports scan_out*]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set edge $core_edge
        if {$chain == $scan_chain_count - 1} {
            set edge $bus_edge
        }
        set_input_delay  {*}$edge -min $scan_port_hold [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$edge -min $scan_port_hold [get_ports "scan_out\[$chain\]"]
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Setup and hold at each corner, in one line each, and the worst paths to a file
proc report_corner_timing {name} {
    global report_dir corner_names
    foreach corner $corner_names {
        set setup [corner_slack $corner max]
        set hold  [corner_slack $corner min]
        puts [format "timing %-12s %-5s setup %8.1f ps   hold %8.1f ps" $name $corner $setup $hold]
        report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.$corner.setup.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.$corner.hold.rpt
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
}

proc corner_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return 1e30
    }
    return [expr {[get_property [lindex $paths 0] slack]}]
}

# Clock latency of every register pin of a clock at one corner, midway between early and late.
# Macros and clock gates are no sinks of the tree.
proc register_latencies {clock corner} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc memory_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Latency, skew and the memories' offset from the register mean, for each clock and corner
proc report_clock_tree {} {
    global corner_names
    foreach clock [lmap item [all_clocks] {get_name $item}] {
        foreach corner $corner_names {
            set latencies [register_latencies $clock $corner]
            if {![dict size $latencies]} {
                puts "clock $clock $corner: no register is clocked"
                continue
            }
            set values [dict values $latencies]
            set average [mean $values]
            set earliest [tcl::mathfunc::min {*}$values]
            set latest [tcl::mathfunc::max {*}$values]
            puts [format "clock %-5s %-5s %6d registers  latency %6.1f ps  min %6.1f  max %6.1f  skew %6.1f ps" \
                $clock $corner [llength $values] $average $earliest $latest [expr {$latest - $earliest}]]
            foreach pin [memory_clock_pins] {
                with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
                if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    puts [format "clock %-5s %-5s memory %-52s %+6.1f ps from the mean" $clock $corner \
                        [get_full_name $pin] [expr {($early + $late) / 2 - $average}]]
                }
            }
        }
    }
}

# Registers that ports reach, by clock pin. Clock ports, and ports without a clocked delay, are left out.
proc port_registers {} {
    global port_spread_skip
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $port_spread_skip} {
            lappend inputs $port
        }
    }
    set pins {}
    foreach end [get_fanout -from $inputs -endpoints_only] {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell eq ""} continue
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter is_register_clock] {
            dict set pins [get_full_name $clock_pin] 1
        }
    }
    foreach start [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            dict set pins [get_full_name $start] 1
        }
    }
    return [dict keys $pins]
}

# Sign-off holds the registers at ports to the mean register latency, within a share of the period or a
# fixed time, whichever is larger.
proc report_port_spread {} {
    global corner_names port_spread_share port_spread_least
    set at_ports [port_registers]
    set worst 0.0
    foreach clock [lmap item [all_clocks] {get_name $item}] {
        set period [get_property [get_clocks $clock] period]
        set bar [expr {max($port_spread_share * $period, $port_spread_least)}]
        foreach corner $corner_names {
            set latencies [register_latencies $clock $corner]
            if {![dict size $latencies]} continue
            set average [mean [dict values $latencies]]
            set spread 0.0
            set farthest ""
            set over 0
            set count 0
            foreach pin $at_ports {
                if {![dict exists $latencies $pin]} continue
                incr count
                set offset [expr {abs([dict get $latencies $pin] - $average)}]
                if {$offset > $bar} {
                    incr over
                }
                if {$offset > $spread} {
                    set spread $offset
                    set farthest $pin
                }
            }
            puts [format "port spread %-5s %-5s %5d port registers  worst %6.1f ps (bar %5.1f)  %d over  %s" \
                $clock $corner $count $spread $bar $over $farthest]
            set worst [expr {max($worst, $spread - $bar)}]
        }
    }
    return $worst
}

# scan_en is held by case analysis in both modes, so timing repair sees no fanout on it. The widest net of
# its buffer tree, in loads, is returned.
proc report_scan_enable {} {
    global max_fanout
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    set direct [loads_of $net]
    set widest 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set widest [expr {max($widest, [loads_of $net])}]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    puts "scan_en: $direct loads on the port net, widest net of its tree $widest loads (limit $max_fanout)"
    return $widest
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Markers in a router report, one a violation or a congested gcell edge
proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set report [open $file]
    set count [llength [lsearch -all [split [read $report] \n] {violation type:*}]]
    close $report
    return $count
}

# Options of the build's own router for a command, from the file that FLOW_TOOL_OPTIONS names
proc hook_options {command} {
    if {![info exists ::env(FLOW_TOOL_OPTIONS)] || ![file exists $::env(FLOW_TOOL_OPTIONS)]} {
        return {}
    }
    source $::env(FLOW_TOOL_OPTIONS)
    if {[dict exists $tool_options $command]} {
        return [dict get $tool_options $command]
    }
    return {}
}

# ------------------------------------------------------------------------------
# Memory pin guards
# ------------------------------------------------------------------------------

# The memories' M4 pins lie 24 nm from supply bars inside the macro. The router reaches such a pin by a
# via from an M5 track on or beside it, and the via's M4 enclosure then shorts or crowds the bar. An M5
# obstruction over each pin edge keeps the vias off while routing, so the pins are entered on M4 from the
# channel. The guards are taken off again before the database is written. Pins on the M5 tracks still need
# them, because the router then drops the vias of a whole pin column from the one M5 track over it.
proc guard_memory_pins {} {
    global guard_layer
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $guard_layer]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set quarter [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 4}]
    set guards {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set low ""
        set high ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            if {$low eq "" || [$box xMin] < $low} {
                set low [$box xMin]
            }
            if {$high eq "" || [$box xMax] > $high} {
                set high [$box xMax]
            }
        }
        if {$low eq "" || $high - $low > 4 * $quarter} {
            error "guard: the pins of [$inst getName] are not on one edge"
        }
        set box [$inst getBBox]
        lappend guards [odb::dbObstruction_create $block $layer [expr {$low - $quarter}] [$box yMin] \
            [expr {$high + $quarter}] [$box yMax]]
    }
    puts "guard: $guard_layer over the pin edges of [llength $guards] memories"
    return $guards
}

proc release_guards {guards} {
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
    }
}

# ------------------------------------------------------------------------------
# Port notch guards
# ------------------------------------------------------------------------------

# The abstract leaves a notch in its obstruction at each signal pin, as deep as the pins of that edge and
# one wide-metal spacing beside the pin, so that the SoC router can enter it. Metal of another net in a
# notch is then hidden from the SoC (the router once ran an M4 wire of m_axis_tdata[12] 24 nm below the pin
# of m_axis_tdata[13]). The notch beside each pin is obstructed while routing and released afterwards.
# The guard starts two minimum spacings from the pin: abutting it, the pin itself broke the end-of-line
# keep-out and spacing to the guard, and no wire fits between pin and guard.
proc guard_port_notches {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    set shapes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] == 0} {
                    dict lappend shapes [list $layer west] [list [$box yMin] [$box yMax] [$box xMax]]
                } elseif {[$box xMax] == $width} {
                    dict lappend shapes [list $layer east] [list [$box yMin] [$box yMax] [expr {$width - [$box xMin]}]]
                } elseif {[$box yMax] == $height} {
                    dict lappend shapes [list $layer north] [list [$box xMin] [$box xMax] [expr {$height - [$box yMin]}]]
                } elseif {[$box yMin] == 0} {
                    dict lappend shapes [list $layer south] [list [$box xMin] [$box xMax] [$box yMax]]
                } else {
                    error "guard: pin [$bterm getName] does not touch the die edge"
                }
            }
        }
    }

    set guards {}
    dict for {key pins} $shapes {
        lassign $key layer_name edge
        set layer [$tech findLayer $layer_name]
        set clearance [$layer getSpacing $width $height]
        set gap [expr {2 * [$layer getSpacing]}]
        set depth 0
        foreach pin $pins {
            set depth [expr {max($depth, [lindex $pin 2])}]
        }

        # Notch sides, less the pins themselves
        set spans [lsort -integer -index 0 [lmap pin $pins {lrange $pin 0 1}]]
        foreach pin $pins {
            lassign $pin low high
            set sides [list [list [expr {$low - $clearance}] [expr {$low - $gap}]] \
                [list [expr {$high + $gap}] [expr {$high + $clearance}]]]
            foreach side $sides {
                lassign $side from to
                foreach span $spans {
                    lassign $span other_low other_high
                    if {$other_high <= $from || $other_low >= $to} continue
                    if {$other_low <= $from} {
                        set from [expr {max($from, $other_high)}]
                    } else {
                        set to [expr {min($to, $other_low)}]
                    }
                }
                if {$from >= $to} continue
                switch $edge {
                    west  {set rect [list 0 $from $depth $to]}
                    east  {set rect [list [expr {$width - $depth}] $from $width $to]}
                    south {set rect [list $from 0 $to $depth]}
                    north {set rect [list $from [expr {$height - $depth}] $to $height]}
                }
                lappend guards [odb::dbObstruction_create $block $layer {*}$rect]
            }
        }
    }
    puts "guard: [llength $guards] port notch sides obstructed"
    return $guards
}
