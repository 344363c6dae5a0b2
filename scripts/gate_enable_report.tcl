# ------------------------------------------------------------------------------
# gate_enable_report.tcl : setup slack at the SRAM clock gates' enables
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow backend.tcl]

read_corner_libraries slow
read_db $::env(GATE_REPORT_DB)
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(GATE_REPORT_SPEF)

# Each gate that drives a memory clock pin, and the worst setup path to its enable at SS
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} continue
        # Back through the clock buffers between the gate and the pin
        set gate ""
        set buffers 0
        while {$gate eq "" && $net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set gate $driver
            } elseif {[string match BUF* $master]} {
                set net [[$driver findITerm A] getNet]
                incr buffers
            } else {
                break
            }
        }
        if {$gate eq ""} {
            error "gate report: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set paths [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max -corner slow \
                       -group_path_count 1]
        if {![llength $paths]} {
            error "gate report: no setup path to [$gate getName]/ENA"
        }
        set path [lindex $paths 0]
        puts [format "gate %-48s %-5s %-22s %d buffers  slack %7.1f ps  from %s" [$inst getName] \
            [[$iterm getMTerm] getName] [[$gate getMaster] getName] $buffers [expr {[get_property $path slack]}] \
            [get_full_name [get_property $path startpoint]]]
        incr count
    }
}
puts "gate report: $count gated memory clock pins"
