# ------------------------------------------------------------------------------
# cts.tcl : clock trees, timing repair at both corners
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_corner_stage 3_place
read_constraints
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers and
# costs hold buffers on every memory input. Their clock pins are taken off before the tree and get drivers
# of their own on the register tree after it.
# Where the memories' clock pins are gated, each gate is placed beside its pin and sized to drive it, and stays
# on the clock net. The tree builder balances a gated branch against the registers, which put the gated pins
# within 5 ps of the register mean; drivers hung on the tree after it loaded its upper nets and doubled the
# register skew.
set memory_gated [expr {[info exists memory_gate_cells] && [llength $memory_gate_cells]}]

proc place_memory_gate {inst iterm} {
    global block macro_halo_x memory_gate_cells memory_gate_size
    set net [$iterm getNet]
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq "" || [[$gate getMaster] getName] ni $memory_gate_cells} {
        error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a memory clock gate"
    }
    $gate swapMaster [[ord::get_db] findMaster $memory_gate_size]
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set halo [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
    set width [[$gate getMaster] getWidth]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        set x [expr {[$box xMin] - $halo - $width}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $gate setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax] - [[$gate getMaster] getHeight]) / 2}]
    $gate setPlacementStatus PLACED
}

set memory_pins {}
set gated_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![sta::is_clock $pin]} continue
        if {$memory_gated} {
            place_memory_gate $inst $iterm
            incr gated_pins
            continue
        }
        dict lappend memory_pins [$inst getName] \
            [list [[$iterm getMTerm] getName] [$net getName] [get_name [get_property $pin clocks]]]
        $iterm disconnect
    }
}
puts "cts: [dict size $memory_pins] memories taken off the clock net, $gated_pins gated memory clock pins"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

proc build_clock_trees {cluster_size} {
    global tree_root_buffer tree_buffers tree_cluster_span tree_sink_buffer
    clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
        -sink_clustering_enable -sink_clustering_size $cluster_size \
        -sink_clustering_max_diameter $tree_cluster_span -sink_clustering_buffer $tree_sink_buffer \
        -balance_levels {*}[hook_options clock_tree_synthesis]
}

# Register means that the trees must keep, by clock and corner, from a file of check_clocks.py
proc reference_means {file} {
    set means {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^mean\s+(\S+)\s+(\S+)\s+\d+\s+([-0-9.]+)} $line -> clock corner value]} {
            dict set means $clock $corner $value
        }
    }
    close $channel
    if {![dict size $means]} {
        error "cts: no register mean in $file"
    }
    return $means
}

# Where the register means are frozen, the tree's depth, and with it its insertion, steps with the sink
# cluster size and shifted by 20 to 45 ps between netlists that differ by a few registers. Each size of
# the settings is built in a trial, and the one whose means lie nearest the reference at the stage's
# corners is built again for good.
set cluster_size $tree_cluster_size
if {[info exists tree_mean_reference]} {
    set reference [reference_means $tree_mean_reference]
    set best ""
    foreach size $tree_cluster_sizes {
        begin_trial
        build_clock_trees $size
        estimate_parasitics -placement
        set worst 0
        set text ""
        dict for {clock corners} $reference {
            dict for {corner value} $corners {
                if {$corner ni $corner_names} continue
                set latencies [register_latencies $clock $corner]
                if {![dict size $latencies]} {
                    error "cts: no register of $clock is clocked at $corner in the trial of size $size"
                }
                set offset [expr {[mean [dict values $latencies]] - $value}]
                set worst [expr {max($worst, abs($offset))}]
                append text [format " %s %s %+.1f" $clock $corner $offset]
            }
        }
        end_trial -undo
        puts [format "cts: sink clusters of %d, register means from the reference:%s ps" $size $text]
        if {$best eq "" || $worst < [lindex $best 1]} {
            set best [list $size $worst]
        }
    }
    lassign $best cluster_size worst
    puts [format "cts: sink clusters of %d, register means within %.1f ps of the reference" $cluster_size $worst]
}

build_clock_trees $cluster_size

# ------------------------------------------------------------------------------
# Memory clock drivers
# ------------------------------------------------------------------------------

# Each memory gets a driver of its own in the channel beside its clock pins, fed from a net of the register
# tree. The net and the driver size are chosen by trial on the arrivals at SS, so that the memory pins land
# on the mean register latency. A driver beside the nearest leaf left the matrix banks 23 to 28 ps late,
# because its output wire crossed the halo and channel.

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Pin of a net nearest to a point, as {distance pin}
proc nearest_pin {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        }
    }
    return $best
}

# Nets of the tree below a root, down to the registers and clock gates, whose pin nearest the driver is
# early enough for a driver and its wire to fill the gap to the target. The nearest few are returned.
proc tap_nets {root x y target count} {
    global memory_corner memory_tap_delay
    set found {}
    set pending [list [[ord::get_db_block] findNet $root]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lassign [nearest_pin $net $x $y] distance pin
        set gap [expr {$target - [clock_arrival $pin $memory_corner]}]
        if {$gap >= [lindex $memory_tap_delay 0] && $gap <= [lindex $memory_tap_delay 1]} {
            lappend found [list $distance $net]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
                ![string match clkbuf_memory_* [$inst getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    set nearest [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
    return [lmap item $nearest {lindex $item 1}]
}

# Each tap net with each driver size, keeping the pair whose arrival at the memory pin is nearest the
# target among those whose slew at the memory's clock pins stays within memory_slew_max. Without such a
# pair, the one with the sharpest edge is kept. Returns {error net size arrival slew}.
proc balance_driver {driver pin taps target} {
    global memory_drivers memory_corner memory_slew_max
    set input [$driver findITerm A]
    set best ""
    set sharpest ""
    foreach net $taps {
        $input connect $net
        foreach size $memory_drivers {
            replace_cell [get_cells [$driver getName]] $size
            estimate_parasitics -placement
            set arrival [clock_arrival $pin $memory_corner]
            set slew [memory_slew $driver]
            set candidate [list [expr {abs($arrival - $target)}] $net $size $arrival $slew]
            if {$slew <= $memory_slew_max && ($best eq "" || [lindex $candidate 0] < [lindex $best 0])} {
                set best $candidate
            }
            if {$sharpest eq "" || $slew < [lindex $sharpest 4]} {
                set sharpest $candidate
            }
        }
        $input disconnect
    }
    if {$best eq ""} {
        set best $sharpest
    }
    lassign $best error net size
    $input connect $net
    replace_cell [get_cells [$driver getName]] $size
    estimate_parasitics -placement
    return $best
}

# Largest slew at the clock pins that a memory driver feeds
proc memory_slew {driver} {
    set slew 0.0
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drivers in the channel, at the edge that holds the pins
set drivers {}
set halo [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set index 0
dict for {name pins} $memory_pins {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [lindex $pins 0] pin_name root clock
    set pin_box [[$inst findITerm $pin_name] getBBox]
    set master [[ord::get_db] findMaster [lindex $memory_drivers 0]]
    set driver [odb::dbInst_create $block $master clkbuf_memory_$index]
    set net [odb::dbNet_create $block clk_memory_$index]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $net
    }
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        set x [expr {[$box xMin] - $halo - [[$driver getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $driver setLocation $x [expr {$y - [[$driver getMaster] getHeight] / 2}]
    $driver setPlacementStatus PLACED
    dict set drivers $name [list $driver $root $clock [get_pins $name/$pin_name] $x $y]
    incr index
}

# Each pass balances every memory against the others as they stand, so that the load that each tap adds
# to the register tree is in the target of the next pass.
for {set pass 1} {$pass <= $memory_passes} {incr pass} {
    set targets {}
    dict for {name item} $drivers {
        lassign $item driver root clock pin x y
        if {![dict exists $targets $clock]} {
            dict set targets $clock [mean [dict values [register_latencies $clock $memory_corner]]]
        }
        set target [dict get $targets $clock]
        if {$pass > 1} {
            [$driver findITerm A] disconnect
            estimate_parasitics -placement
        }
        set taps [tap_nets $root $x $y $target $memory_tap_count]
        if {![llength $taps]} {
            error "cts: no net of the $root tree lies [join $memory_tap_delay { to }] ps ahead of $name"
        }
        lassign [balance_driver $driver $pin $taps $target] error net size arrival slew

        # The nearest taps can all be too late for the largest driver, where the tree runs its upper nets
        # far from the memory. The search then takes four times as many, farther and earlier ones.
        if {$error > $memory_tap_tolerance} {
            set taps [tap_nets $root $x $y $target [expr {4 * $memory_tap_count}]]
            lassign [balance_driver $driver $pin $taps $target] error net size arrival slew
        }
        puts [format "cts: pass %d %-44s %-20s from %-22s %+6.1f ps from %.1f, slew %.1f ps" $pass $name \
            $size [$net getName] [expr {$arrival - $target}] $target $slew]
    }
}

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register latency, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
constrain_scan_ports
estimate_parasitics -placement
report_corner_timing clock_tree
report_clock_tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The scan enable is buffered at placement. Should its tree still be too wide, the case analysis is lifted
# while the design is repaired, so that the net counts.
if {[report_scan_enable] > $max_fanout} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    report_scan_enable
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_timing cts
report_clock_tree
report_port_spread

save_stage 4_cts
