# ------------------------------------------------------------------------------
# vt_cap.tcl : SLVT share back under the cap on the routed design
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
# extracted parasitics stay valid.
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/vt_cap.spef
foreach corner $corner_names {
    read_spef -corner $corner $flow_dir/vt_cap.spef
}
report_corner_timing vt_cap_start

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# Repair after the clock tree and on the global routes takes SLVT wherever it gains, past the cap. The SLVT
# cells with the most setup slack at SS go back to LVT in batches. A batch that takes setup at SS or hold
# at FF below the repair margins is taken back, and the batches halve until the share is at the aim.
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

proc slvt_by_slack {} {
    set found {}
    foreach inst [standard_cells] {
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} continue
        set clock_driver 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_driver 1
            }
        }
        if {$clock_driver} continue
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        # A cell with no timed output (a clock or gated-clock buffer) stays, since its swap moves clock arrivals.
        if {$slack >= 1e8} continue
        lappend found [list $inst $slack]
    }
    return [lsort -real -decreasing -index 1 $found]
}

proc slvt_count {} {
    set count 0
    foreach inst [standard_cells] {
        incr count [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
    }
    return $count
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

# The cells of the worst path after a failed batch stay SLVT, and the rest of the batch is tried again.
proc worst_path_cells {} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
                      -sort_by_slack] {
        foreach point [get_property $path points] {
            lappend cells [get_full_name [get_cells -of_objects [get_property $point pin]]]
        }
    }
    return $cells
}

# A batch may not take setup below the repair margin, or below where it stood at the start of the stage
# where that is lower already: a layout that starts under the margin would otherwise take back every batch.
set setup_floor [expr {min($setup_margin, [corner_slack slow max])}]
set cell_count [llength [standard_cells]]
set aim [expr {int($slvt_share_aim * $cell_count)}]
set batch 2000
set returned 0
set kept {}
set rounds 0
while {$rounds < 60} {
    incr rounds
    set excess [expr {[slvt_count] - $aim}]
    if {$excess <= 0} break
    set take {}
    foreach entry [slvt_by_slack] {
        if {[llength $take] >= min($batch, $excess) || [lindex $entry 1] < $slvt_slack_floor} break
        if {[dict exists $kept [[lindex $entry 0] getName]]} continue
        lappend take [lindex $entry 0]
    }
    if {![llength $take]} break
    set swapped [swap_flavour $take SL L]
    set setup [corner_slack slow max]
    set hold  [corner_slack fast min]
    if {$setup < $setup_floor || $hold < 0} {
        set names {}
        foreach inst $swapped {
            lappend names [$inst getName]
        }
        set blamed 0
        foreach cell [worst_path_cells] {
            if {[lsearch -exact $names $cell] >= 0 && ![dict exists $kept $cell]} {
                dict set kept $cell 1
                incr blamed
            }
        }
        swap_flavour $swapped L SL
        puts [format "vt_cap: batch of %d taken back (setup %.1f ps, hold %.1f ps), %d cells of the worst paths kept" \
            [llength $swapped] $setup $hold $blamed]
        if {!$blamed} {
            set batch [expr {$batch / 2}]
            if {$batch < 100} break
        }
        continue
    }
    incr returned [llength $swapped]
    puts [format "vt_cap: %d cells to LVT, setup %.1f ps, hold %.1f ps" [llength $swapped] $setup $hold]
}

set slvt_left [slvt_count]
puts [format "vt_cap: %d SLVT cells returned to LVT, %d of %d left (%.1f %%)" $returned $slvt_left $cell_count \
    [expr {100.0 * $slvt_left / $cell_count}]]
report_corner_timing vt_cap
file delete $flow_dir/vt_cap.spef

save_stage 5_2_vt
