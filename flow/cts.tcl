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
# costs hold buffers on every memory input. Their clock pins are taken off before the tree and hung on
# its register leaves after it.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        dict lappend memory_pins [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [dict size $memory_pins] memories taken off the clock net"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_span -sink_clustering_buffer $tree_sink_buffer \
    -balance_levels {*}[hook_options clock_tree_synthesis]

# ------------------------------------------------------------------------------
# Memories on the register tree
# ------------------------------------------------------------------------------

# Net at the head of the buffers and inverters above a leaf, or "" where the inverters are odd in number
proc leaf_root {inst} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[lindex [input_iterms $inst] 0] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {$inverted ? "" : [$net getName]}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return [expr {$inverted ? "" : [$net getName]}]
        }
    }
    return ""
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Buffers that drive register clock pins, with their root net and place
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set drives_registers 0
    foreach load [[$output getNet] getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load_master isSequential] && ![string match ICG* [$load_master getName]] &&
            [[$load getMTerm] getSigType] eq "CLOCK"} {
            set drives_registers 1
            break
        }
    }
    if {!$drives_registers} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $inst [leaf_root $inst] $x $y]
}
puts "cts: [llength $leaves] leaf buffers"

# Each memory gets a buffer of its own in parallel with the nearest leaf of the same tree, placed beside
# that leaf so both see the same input wire. Placed at the memory pin instead, the long input wire made
# the bank clocks 27 ps later than the register mean at SS.
set index 0
dict for {name pins} $memory_pins {
    set inst [$block findInst $name]
    set root_net [lindex $pins 0 1]
    set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_net x y
        if {$leaf_net ne $root_net} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf_inst $distance]
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of the tree on $root_net for $name"
    }
    set leaf_inst [lindex $best 0]
    set buffer [odb::dbInst_create $block [$leaf_inst getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clk_memory_$index]
    $net setSigType CLOCK
    [lindex [input_iterms $buffer] 0] connect [[lindex [input_iterms $leaf_inst] 0] getNet]
    [output_iterm $buffer] connect $net
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $net
    }
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %-48s on %-28s beside %s" $name [$buffer getName] [$leaf_inst getName]]
    incr index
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
