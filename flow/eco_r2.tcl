# ------------------------------------------------------------------------------
# eco_r2.tcl : revision 2 applied to the routed release 1.0 database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] scan.tcl]

set start_db  $::env(ECO_START)
set patch     $::env(ECO_PATCH)
set eco_dir   $::env(ECO_DIR)
file mkdir $eco_dir

read_corner_libraries
read_db $start_db
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
constrain_scan_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Fill is taken out for the new cells and put back where they leave room
set fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} {
        lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fill] fill cells taken out"

global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set touched {}
set new_cells {}
set new_flops {}
set orphans {}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is missing"
    }
    return $net
}

# An output pin takes over a net whose old driver is cut off and swept later if nothing else reads it.
proc attach {iterm net} {
    global touched orphans
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && $other ne $iterm} {
                $other disconnect
                lappend orphans [$other getInst]
            }
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

set lines {}
set file [open $patch]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines $line
}
close $file

foreach line $lines {
    if {[lindex $line 0] eq "net"} {
        odb::dbNet_create $block [lindex $line 1]
    }
}

# New registers are made as their scan twins, with SE on scan_en
set scan_enable [find_port_net $block scan_en]
foreach line $lines {
    if {[lindex $line 0] ne "cell"} continue
    lassign $line kind name master_name nets
    set twin [scan_twin $master_name]
    if {$twin ne ""} {
        set master_name $twin
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        attach [$inst findITerm $pin] [find_net $block $net]
    }
    if {$twin ne ""} {
        [$inst findITerm SE] connect $scan_enable
        lappend new_flops $inst
    }
    lappend new_cells $inst
}

foreach line $lines {
    switch [lindex $line 0] {
        pin {
            lassign $line kind name pin net
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: cell $name is missing"
            }
            attach [$inst findITerm $pin] [find_net $block $net]
        }
        port {
            error "eco: the patch moves port [lindex $line 1], which revision 2 must leave as it is"
        }
    }
}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them registers"

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# A cell whose outputs reach no pin and no port is removed, and so is the logic that only it read.
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set candidates $orphans
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend candidates [$iterm getInst]
        }
    }
}
set removed {}
while {[llength $candidates]} {
    set candidates [lassign $candidates inst]
    if {[lsearch -exact $removed [$inst getName]] >= 0 || ![is_dead $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend inputs $net
            dict set touched [$net getName] 1
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [$iterm getInst]
            }
        }
    }
}
puts "eco: [llength $removed] dead cells removed"
foreach name [lsort $removed] {
    puts "eco: removed $name"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells on its signal nets, clock and scan enable
# aside, and a second pass places the cells that only meet other new cells.
proc neighbour_place {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return ""
    }
    return [list [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        dict set placed [$inst getName] 1
    }
}
set pending $new_cells
for {set pass 0} {$pass < 4 && [llength $pending]} {incr pass} {
    set later {}
    foreach inst $pending {
        set at [neighbour_place $inst $placed]
        if {$at eq ""} {
            lappend later $inst
            continue
        }
        $inst setLocation {*}$at
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    set pending $later
}
if {[llength $pending]} {
    error "eco: no place found for [llength $pending] new cells"
}

# Only the new cells move while the rows are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %-56s %-24s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan input that a net reaches through buffers and inverters, or "" where it reaches none
proc scan_input_of {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Registers of each chain in order, from its scan input port
proc trace_chains {block} {
    set chains {}
    for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
        set flops {}
        set next [scan_input_of [[$block findBTerm scan_in\[$index\]] getNet]]
        while {$next ne ""} {
            set flop [$next getInst]
            lappend flops $flop
            if {[llength $flops] > 100000} {
                error "eco: chain $index loops"
            }
            set next [scan_input_of [[$flop findITerm QN] getNet]]
        }
        lappend chains $flops
    }
    return $chains
}

set chain_of {}
set chain_length {}
set index 0
foreach flops [trace_chains $block] {
    foreach flop $flops {
        dict set chain_of $flop $index
    }
    dict set chain_length $index [llength $flops]
    incr index
}

# Each new register goes into the shortest chain of its clock domain, right after that chain's register
# nearest to it, so that the chains stay within one register of each other.
foreach flop $new_flops {
    set root [clock_root [$flop findITerm CLK]]
    lassign [$flop getLocation] fx fy
    set best ""
    dict for {inst index} $chain_of {
        if {[lsearch -exact $new_flops $inst] >= 0} continue
        set length [dict get $chain_length $index]
        if {$best ne "" && $length > [lindex $best 1]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best ne "" && $length == [lindex $best 1] && $distance >= [lindex $best 2]} continue
        if {[clock_root [$inst findITerm CLK]] ne $root} continue
        set best [list $inst $length $distance]
    }
    if {$best eq ""} {
        error "eco: no scan register of domain $root for [$flop getName]"
    }
    lassign $best previous length distance
    set index [dict get $chain_of $previous]
    set next [scan_input_of [[$previous findITerm QN] getNet]]
    if {$next eq ""} {
        set port [$block findBTerm scan_out\[$index\]]
        set link [$port getNet]
        $port disconnect
        $port connect [[$flop findITerm QN] getNet]
    } else {
        set link [$next getNet]
        $next disconnect
        $next connect [[$flop findITerm QN] getNet]
    }
    [$flop findITerm SI] connect $link
    dict set chain_of $flop $index
    dict incr chain_length $index
    dict set touched [$link getName] 1
    dict set touched [[[$flop findITerm QN] getNet] getName] 1
    puts [format "eco: %s stitched into chain %d after %s, %.1f um away" [$flop getName] $index \
        [$previous getName] [expr {double($distance) / $dbu}]]
}

# Chain record in the form of the placement stage's, for the scan shift check
set index 0
foreach flops [trace_chains $block] {
    set first [lindex $flops 0]
    puts [format "scan: chain %2d  %-5s %5d flops  from x %.1f" $index [clock_root [$first findITerm CLK]] \
        [llength $flops] [expr {double([lindex [$first getLocation] 0]) / $dbu}]]
    incr index
}

# ------------------------------------------------------------------------------
# Global route and repair of the new paths
# ------------------------------------------------------------------------------

proc clear_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

puts "eco: [clear_wires $block [dict keys $touched]] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_r2_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing eco_r2_global_route

# Repair may size the new cells and buffer the nets that the patch made or rewired, clocks and scan
# enable aside. Every other cell and net of the start is held, so only paths of the change are repaired.
set new_names {}
foreach inst $new_cells {
    lappend new_names [$inst getName]
}
set free_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || $net eq $scan_enable} continue
    if {![dict exists $start_nets $name] || [dict exists $touched $name]} {
        lappend free_nets $name
    }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $free_nets]

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair can rebuild a cone of new cells, so the new cells are found again by name
set patched [llength $new_cells]
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "eco: [llength $new_cells] new cells after repair, [llength $new_flops] of them registers, $patched before"
set repair_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && $net ne $scan_enable} {
            dict set repair_nets [$net getName] 1
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name [dict keys $repair_nets] {
    dict set touched $name 1
}
clear_wires $block [dict keys $repair_nets]
global_route -end_incremental -congestion_report_file $report_dir/eco_r2_congestion.rpt
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set violations_file $report_dir/eco_r2_drc.rpt
set guards [guard_memory_pins]
detailed_route -output_drc $violations_file -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -droute_end_iter $route_end_iteration -verbose 1
release_guards $guards
set violations [count_markers $violations_file]
puts "eco: $violations router violations"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The start's fill goes back under its own names where no new cell stands, and the gaps get new fill
set restored 0
set dropped {}
foreach entry $fill {
    lassign $entry name master_name location orient
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    set box [$inst getBBox]
    set clash 0
    foreach cell $new_cells {
        set other [$cell getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            set clash 1
            break
        }
    }
    if {$clash} {
        odb::dbInst_destroy $inst
        lappend dropped $name
    } else {
        incr restored
    }
}
filler_placement $filler_cells
puts "eco: $restored fill cells put back, [llength $dropped] under new cells"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $eco_dir/final.v

# What changed against the start, for the run record and the frozen table
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [[$inst getMaster] isFiller]} continue
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $moved start cells moved, $resized resized"
set summary [open $eco_dir/changes.txt w]
puts $summary "# cells of the revision 2 ECO, written by flow/eco_r2.tcl"
foreach inst $new_cells {
    puts $summary "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort $removed] {
    puts $summary "removed $name"
}
foreach name [lsort $dropped] {
    puts $summary "fill $name"
}
close $summary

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
report_corner_timing eco_r2
set final_setup [corner_slack slow max]
set final_hold  [corner_slack fast min]
report_clock_tree
report_port_spread
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] < 0} continue
    foreach pin {D CLK} {
        foreach corner $corner_names {
            set side [expr {$corner eq "slow" ? "max" : "min"}]
            set paths [find_timing_paths -through [get_pins [$inst getName]/$pin] -path_delay $side \
                -corner $corner -group_path_count 1]
            if {[llength $paths]} {
                puts [format "eco: %-56s %-3s %-5s slack %8.1f ps" [$inst getName] $pin $corner \
                    [get_property [lindex $paths 0] slack]]
            }
        }
    }
}

# The stage fails where the ECO leaves a router violation or negative slack in the flow's own timing
if {$violations > 0 || $final_setup < 0 || $final_hold < 0} {
    error [format "eco: %d router violations, setup %.1f ps at SS, hold %.1f ps at FF" $violations \
        $final_setup $final_hold]
}
