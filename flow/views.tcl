# ------------------------------------------------------------------------------
# views.tcl : hand-off views of the final macro
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
file mkdir $view_dir

set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# A session holds one corner only: with several loaded, every model takes the slow clock-to-output.
# The model is written from the constraints without their driving cells, which would otherwise be counted
# into every arc from the clock port.
if {$view_corner ne ""} {
    read_corner_libraries [list $view_corner]
    read_db $flow_dir/final.odb
    set_wire_values

    set source [open $sdc_file]
    set model_sdc $view_dir/veq.model.sdc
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
    write_timing_model -library_name veq_$view_corner -cell_name $design_top $view_dir/veq_$view_corner.lib
    exit
}

# ------------------------------------------------------------------------------
# Abstract, netlist, parasitics and constraints
# ------------------------------------------------------------------------------

read_corner_libraries
read_db $flow_dir/final.odb
set_wire_values
read_constraints
set_propagated_clock [all_clocks]

write_abstract_lef -bloat_occupied_layers $view_dir/veq.lef
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $view_dir/veq.v
foreach corner $view_corners {
    file copy -force $flow_dir/final.$corner.spef $view_dir/veq_$corner.spef
}
write_sdc $view_dir/veq.sdc
