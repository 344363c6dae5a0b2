# ------------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair, legal placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

open_stage 2_pdn
read_constraints
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# AHB region
# ------------------------------------------------------------------------------

# Where the settings give an AHB region, the registers on hclk are held in it, beside the AHB port. Other
# cells may be placed there too.
if {[info exists ahb_region]} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block ahb_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $ahb_region {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region ahb_registers]
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [$clock_pin getNet] eq "NULL"} continue
        if {[[$clock_pin getNet] getName] eq "hclk"} {
            $group addInst $inst
        }
    }
    puts "place: [llength [$group getInsts]] registers on hclk held in the AHB region"
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# A second, incremental pass starts from these places with every net weighted by its slack. On the
# netlists tried it cut the negative slack at this point to a tenth or less, for no more wire.
global_placement -incremental -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains $scan_chain_count $scan_sync_first

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports

# The repairs may take a port buffer out again, which once left rst_n on the reset synchronizer. Where the
# settings ask for it, the port buffers are kept from the repairs.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
                incr kept
            }
        }
    }
    puts "place: $kept port buffers kept from the repairs"
}

# buffer_ports passes over scan_en, which the functional constraints hold at 0, though it switches in
# shift mode. Its buffer is put in by hand at the pin and kept from the repairs, and the enable tree grows
# from its output.
set enable_port [$block findBTerm scan_en]
set enable_pin  [$enable_port getBBox]
set dbu         [$block getDbUnitsPerMicron]
set enable_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$enable_port getNet] getName] \
    -location [list [expr {double([$enable_pin xCenter]) / $dbu}] [expr {double([$enable_pin yCenter]) / $dbu}]] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered]
set_dont_touch $enable_buffer

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing global_place

# scan_en is held by case analysis in the functional constraints, so its net is buffered only when asked.
repair_design -case_ports
repair_timing -setup

# ------------------------------------------------------------------------------
# SLVT cap
# ------------------------------------------------------------------------------

# Repair takes SLVT wherever it gains, which overruns the cap of 35 % of the cells. The SLVT cells with
# the most slack go back to LVT until the share is at the aim, and a second repair without threshold
# swaps mends what that costs.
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

proc is_slvt {inst} {
    return [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
}

set cells [standard_cells]
set slvt {}
foreach inst $cells {
    if {![is_slvt $inst]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    lappend slvt [list $inst $slack]
}

set excess [expr {[llength $slvt] - int($slvt_share_aim * [llength $cells])}]
set returned 0
foreach entry [lsort -real -decreasing -index 1 $slvt] {
    if {$returned >= $excess || [lindex $entry 1] < $slvt_slack_floor} break
    set inst [lindex $entry 0]
    if {[$inst isDoNotTouch]} continue
    set lvt [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
    if {$lvt ne "NULL" && [$inst swapMaster $lvt]} {
        incr returned
    }
}
puts "place: $returned of [llength $slvt] SLVT cells returned to LVT"

estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set cells [standard_cells]
set slvt 0
foreach inst $cells {
    incr slvt [is_slvt $inst]
}
puts [format "place: %d cells, %d SLVT (%.1f %%)" [llength $cells] $slvt [expr {100.0 * $slvt / [llength $cells]}]]

set enable_loads 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    incr enable_loads
}
puts "place: scan_en drives $enable_loads pins directly"

save_stage 3_place
