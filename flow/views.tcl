# ------------------------------------------------------------------------------
# views.tcl : hand-off views of the final macro
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set view_dir  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set work_dir  [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : "$view_dir/work"}]
set view_step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "abstract"}]
file mkdir $view_dir $work_dir

set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# A session holds one corner only: with several loaded, every model takes the slow clock-to-output.
# The model is written from the constraints without their driving cells, which would otherwise be counted
# into every arc from the clock port.
if {$view_step eq "model"} {
    set view_corner $::env(VIEW_CORNER)
    read_corner_libraries [list $view_corner]
    read_db $flow_dir/final.odb
    set_wire_values

    set source [open $sdc_file]
    set model_sdc $work_dir/$design_top.model.sdc
    set target [open $model_sdc w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $target $line
        }
    }
    close $source
    close $target
    set sdc_file $model_sdc
    read_constraints
    set_propagated_clock [all_clocks]

    read_spef $flow_dir/final.$view_corner.spef
    write_timing_model -library_name ${design_top}_$view_corner -cell_name $design_top $view_dir/${design_top}_$view_corner.lib
    exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The port budgets refer to the mean register clock arrival, which the written file gives as a reference pin
# of the routed netlist, so the mode's own file is read with the extracted parasitics of both corners.
if {$view_step eq "mode"} {
    set view_mode $::env(VIEW_MODE)
    read_corner_libraries
    read_db $flow_dir/final.odb
    set_wire_values
    foreach corner $corner_names {
        read_spef -corner $corner $flow_dir/final.$corner.spef
    }
    read_sdc [file join [file dirname $sdc_file] $view_mode.sdc]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/${design_top}_$view_mode.sdc
    exit
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

read_corner_libraries
read_db $flow_dir/final.odb

set physical_cells [list $tap_cell {*}$filler_cells]
write_verilog -remove_cells $physical_cells $view_dir/$design_top.v
write_verilog -include_pwr_gnd $view_dir/${design_top}_physical.v
foreach corner $view_corners {
    file copy -force $flow_dir/final.$corner.spef $view_dir/${design_top}_$corner.spef
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "abstract: the die does not start at the origin"
}

proc microns {value} {
    global dbu
    set text [format %.4f [expr {double($value) / $dbu}]]
    regsub {\.?0+$} $text {} text
    return $text
}

proc rect_line {x1 y1 x2 y2} {
    return "     RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# Gaps left between sorted notches along one edge of length span
proc edge_gaps {notches span} {
    set gaps {}
    set from 0
    foreach notch [lsort -integer -index 0 $notches] {
        lassign $notch low high
        if {$low > $from} {
            lappend gaps [list $from $low]
        }
        set from [expr {max($from, $high)}]
    }
    if {$from < $span} {
        lappend gaps [list $from $span]
    }
    return $gaps
}

# Signal pin shapes by layer, as {edge low high depth} along the edge
set pin_shapes {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                dict set supply_layers $layer 1
                continue
            }
            if {[$box xMin] == 0} {
                dict lappend pin_shapes $layer [list west [$box yMin] [$box yMax] [$box xMax]]
            } elseif {[$box xMax] == $width} {
                dict lappend pin_shapes $layer [list east [$box yMin] [$box yMax] [expr {$width - [$box xMin]}]]
            } elseif {[$box yMax] == $height} {
                dict lappend pin_shapes $layer [list north [$box xMin] [$box xMax] [expr {$height - [$box yMin]}]]
            } elseif {[$box yMin] == 0} {
                dict lappend pin_shapes $layer [list south [$box xMin] [$box xMax] [$box yMax]]
            } else {
                error "abstract: pin [$bterm getName] does not touch the die edge"
            }
        }
    }
}

# A layer with signal pins is obstructed over the die less a notch at each pin. The notch is as deep as the
# pin, so the wire behind it stays covered. Its sides keep the spacing to wide metal from the pin, because
# obstructions are spaced by their drawn width here (USEMINSPACING OBS OFF), so that a router can enter the
# pin from outside the block.
proc pin_layer_rects {layer_name} {
    global pin_shapes tech width height
    set clearance [[$tech findLayer $layer_name] getSpacing $width $height]
    set depth {west 0 east 0 north 0 south 0}
    set notches {west {} east {} north {} south {}}
    foreach shape [dict get $pin_shapes $layer_name] {
        lassign $shape edge low high deep
        dict set depth $edge [expr {max([dict get $depth $edge], $deep)}]
        dict lappend notches $edge [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
    }
    set west  [dict get $depth west]
    set east  [expr {$width - [dict get $depth east]}]
    set south [dict get $depth south]
    set north [expr {$height - [dict get $depth north]}]
    set rects [list [list $west $south $east $north]]
    foreach gap [edge_gaps [dict get $notches west] $height] {
        lappend rects [list 0 [lindex $gap 0] $west [lindex $gap 1]]
    }
    foreach gap [edge_gaps [dict get $notches east] $height] {
        lappend rects [list $east [lindex $gap 0] $width [lindex $gap 1]]
    }
    foreach gap [edge_gaps [dict get $notches south] $width] {
        lappend rects [list [lindex $gap 0] 0 [lindex $gap 1] $south]
    }
    foreach gap [edge_gaps [dict get $notches north] $width] {
        lappend rects [list [lindex $gap 0] $north [lindex $gap 1] $height]
    }
    return [lmap rect $rects {
        if {[lindex $rect 0] >= [lindex $rect 2] || [lindex $rect 1] >= [lindex $rect 3]} continue
        set rect
    }]
}

# On the reserved layer, each track that the block may use is obstructed as one wire of minimum width over
# the full height. A merged obstruction between two reserved tracks would count as wide metal and close them
# to a router.
proc reserved_layer_rects {} {
    global tech dbu width height reserved_layer reserved_pitch reserved_offset reserved_every reserved_phase
    set half [expr {[[$tech findLayer $reserved_layer] getWidth] / 2}]
    set rects {}
    for {set track 0} {1} {incr track} {
        set x [expr {round(($reserved_offset + $track * $reserved_pitch) * $dbu)}]
        if {$x + $half > $width} break
        if {($track - $reserved_phase) % $reserved_every == 0} continue
        lappend rects [list [expr {$x - $half}] 0 [expr {$x + $half}] $height]
    }
    return $rects
}

set raw_lef $work_dir/$design_top.bloated.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set handle [open $raw_lef]
set text [read $handle]
close $handle

set start [string first "\n  OBS\n" $text]
set stop  [string first "\nEND $design_top" $text]
if {$start < 0 || $stop < $start} {
    error "abstract: no obstruction section in $raw_lef"
}
set occupied [regexp -all -inline -- {LAYER (\S+) ;} [string range $text $start $stop]]

# The supply layer holds the supply pins alone and is left to them.
set lines [list "  OBS"]
foreach {match layer_name} $occupied {
    if {[dict exists $supply_layers $layer_name]} continue
    if {$layer_name eq $reserved_layer} {
        set rects [reserved_layer_rects]
    } elseif {[dict exists $pin_shapes $layer_name]} {
        set rects [pin_layer_rects $layer_name]
    } else {
        set rects [list [list 0 0 $width $height]]
    }
    lappend lines "    LAYER $layer_name ;"
    foreach rect $rects {
        lappend lines [rect_line {*}$rect]
    }
}
lappend lines "  END"

set handle [open $view_dir/$design_top.lef w]
puts -nonewline $handle [string range $text 0 $start]
puts -nonewline $handle [join $lines \n]
puts -nonewline $handle [string range $text $stop end]
close $handle
puts "abstract: [llength [reserved_layer_rects]] $reserved_layer tracks obstructed, signal pins on\
    [dict keys $pin_shapes], supply pins on [dict keys $supply_layers]"
