# ------------------------------------------------------------------------------
# recover.tcl : threshold recovery on the routed design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

open_corner_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
constrain_scan_ports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The LVT and SLVT cells of the kit share their footprint and pins, so a swap needs no new wire and the
# extracted parasitics stay valid. Downsizing changes the footprint and would need new routes, so the stage
# only raises thresholds.
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/recover.spef
foreach corner $corner_names {
    read_spef -corner $corner $flow_dir/recover.spef
}
report_corner_timing recover_start

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

proc standard_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc flavour_count {flavour} {
    set count 0
    foreach inst [standard_cells] {
        incr count [string match *_ASAP7_75t_$flavour [[$inst getMaster] getName]]
    }
    return $count
}

# Worst setup slack at SS through any pin of a cell
proc cell_slack {inst} {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

# SLVT cells off the clock network whose every path keeps the floor, most slack first. A cell with no timed
# pin is left alone.
proc candidates {floor} {
    set found {}
    foreach inst [standard_cells] {
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} continue
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {$clock_cell} continue
        set slack [cell_slack $inst]
        if {$slack >= 1e8 || $slack < $floor} continue
        lappend found [list $inst $slack]
    }
    return [lsort -real -decreasing -index 1 $found]
}

# Cells that drive the inputs of a cell. A swap changes the input load, and so their paths too.
proc drivers_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

# A swapped cell stays only while its own paths and those of its drivers keep the floor.
proc keeps_floor {inst floor} {
    if {[cell_slack $inst] < $floor} {
        return 0
    }
    foreach driver [drivers_of $inst] {
        if {[cell_slack $driver] < $floor} {
            return 0
        }
    }
    return 1
}

proc swap_flavour {insts from to} {
    set swapped {}
    foreach inst $insts {
        set twin [[ord::get_db] findMaster [regsub "_$from\$" [[$inst getMaster] getName] "_$to"]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            lappend swapped $inst
        }
    }
    return $swapped
}

# ------------------------------------------------------------------------------
# Power and leakage before
# ------------------------------------------------------------------------------

proc report_recovery {name} {
    set cells [llength [standard_cells]]
    set slvt [flavour_count SL]
    puts [format "recover %s: %d cells, %d SLVT (%.1f %%), setup %.1f ps at SS, hold %.1f ps at FF" $name \
        $cells $slvt [expr {100.0 * $slvt / $cells}] [corner_slack slow max] [corner_slack fast min]]
    foreach corner {slow fast} {
        puts "recover $name: power at $corner"
        report_power -corner $corner -digits 4
    }
}

report_recovery before

set start_masters {}
foreach inst [standard_cells] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# Batches of SLVT cells go to LVT, most slack first. After each batch, every swapped cell whose paths or
# whose drivers' paths fell below the floor goes back to SLVT. The batch is taken back whole, and halved, if
# setup at SS then falls below the floor or hold at FF below the margin.
set floor_start [corner_slack slow max]
set setup_floor [expr {min($recover_floor, $floor_start)}]
set hold_start [corner_slack fast min]
set hold_floor [expr {min($hold_margin, $hold_start)}]
set batch 2000
set raised 0
set rounds 0
set returned {}
while {$rounds < 60 && $batch >= 50} {
    incr rounds
    set take {}
    foreach entry [candidates [expr {$recover_floor + $recover_guard}]] {
        if {[dict exists $returned [[lindex $entry 0] getName]]} continue
        lappend take [lindex $entry 0]
        if {[llength $take] >= $batch} break
    }
    if {![llength $take]} break
    set swapped [swap_flavour $take SL L]
    set back {}
    foreach inst $swapped {
        if {![keeps_floor $inst $recover_floor]} {
            lappend back $inst
            dict set returned [$inst getName] 1
        }
    }
    swap_flavour $back L SL
    set setup [corner_slack slow max]
    set hold [corner_slack fast min]
    if {$setup < $setup_floor || $hold < $hold_floor} {
        swap_flavour $swapped L SL
        set batch [expr {$batch / 2}]
        puts [format "recover: batch of %d taken back (setup %.1f ps at SS, hold %.1f ps at FF)" \
            [llength $swapped] $setup $hold]
        continue
    }
    set kept [expr {[llength $swapped] - [llength $back]}]
    incr raised $kept
    puts [format "recover: %d cells to LVT, %d back to SLVT, setup %.1f ps at SS, hold %.1f ps at FF" $kept \
        [llength $back] $setup $hold]
}

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------

set setup_end [corner_slack slow max]
if {$setup_end < $setup_floor} {
    error [format "recover: setup at SS fell from %.1f to %.1f ps" $floor_start $setup_end]
}
puts [format "recover: %d cells raised from SLVT to LVT" $raised]

# Changed cells by master, against the routed database
set changes {}
foreach inst [standard_cells] {
    set master [[$inst getMaster] getName]
    if {[dict exists $start_masters [$inst getName]] && [dict get $start_masters [$inst getName]] ne $master} {
        dict incr changes "[dict get $start_masters [$inst getName]] $master"
    }
}
set record [open $report_dir/recover_changes.txt w]
puts $record "# cells changed by flow/recover.tcl: count, master before, master after"
dict for {pair count} $changes {
    puts $record "$count $pair"
}
close $record
report_recovery after
report_corner_timing recover
file delete $flow_dir/recover.spef

save_stage 5_2_recover
