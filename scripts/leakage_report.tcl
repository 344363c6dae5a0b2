# ------------------------------------------------------------------------------
# leakage_report.tcl : power by group at SS and cell counts by threshold
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow backend.tcl]

read_corner_libraries slow
read_db $::env(LEAKAGE_DB)
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(LEAKAGE_SPEF)

# Dynamic power here rests on default activities and is not used; leakage does not depend on them.
report_power -corner slow -digits 5

set counts {L 0 SL 0 R 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
puts [format "cells %d: LVT %d, SLVT %d (%.1f %%), RVT %d" $cells [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts R]]
