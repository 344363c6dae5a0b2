# ------------------------------------------------------------------------------
# finish.tcl : fill, final database, extracted timing at both corners
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]

# A level whose settings cap the SLVT share after routing starts from that stage.
open_corner_stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "5_route"}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches from the session.
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def

set physical_cells [list $tap_cell {*}$filler_cells]
write_verilog -remove_cells $physical_cells $flow_dir/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's file holds the same parasitics.
extract_parasitics -ext_model_file $extraction_rules
foreach corner $view_corners {
    write_spef $flow_dir/final.$corner.spef
}
foreach corner $corner_names {
    read_spef -corner $corner $flow_dir/final.$corner.spef
}

report_corner_timing final

# Scan ports with their shift-mode hold budgets
constrain_scan_ports
report_corner_timing final_scan

report_clock_tree
report_port_spread
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $filler_cells} {
        incr fillers
    } elseif {![$master isBlock] && [$master getName] ne $tap_cell} {
        incr cells
    }
}
puts "finish: $cells cells, $fillers fillers"
