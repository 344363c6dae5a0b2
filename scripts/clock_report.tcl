# ------------------------------------------------------------------------------
# clock_report.tcl : register clock arrivals and slews, one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow backend.tcl]

set corner   $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef     $::env(CLOCK_SPEF)
set output   [open $::env(CLOCK_REPORT) w]
set_thread_count 4

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_corner_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# A database from before routing has no parasitics file and is judged on placement estimates.
if {$spef eq "placement"} {
    set_wire_values
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $spef
}

puts $output "corner $corner"
puts $output "parasitics [expr {$spef eq "placement" ? "placement" : "extracted"}]"
foreach clock [all_clocks] {
    puts $output [format "period %s %.1f" [get_name $clock] [get_property $clock period]]
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Clock gates sit inside the tree and are left out. The memories are sinks of the register tree.
set block [ord::get_db_block]
set clock_pins {}

# The register search finds a memory clock pin only by a clock-to-output arc, which the write clocks of the
# matrix banks lack. With CLOCK_ALL_MEMORY_PINS set, every memory clock pin that a clock reaches is listed
# too, through any clock gate ahead of it. The released levels are judged without the write clocks.
set memory_clock_pins {}
if {[info exists ::env(CLOCK_ALL_MEMORY_PINS)]} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK"} {
                lappend memory_clock_pins [get_pins [$inst getName]/[$mterm getName]]
            }
        }
    }
}

foreach clock [lmap item [all_clocks] {get_name $item}] {
    set listed {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        set kind [expr {[$master isBlock] ? "memory" : "register"}]
        dict set clock_pins [$inst getName] [get_full_name $pin]
        dict set listed [get_full_name $pin] 1
        puts $output [format "sink %s %s %s %.3f %.3f %.3f" $clock $kind [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
            [get_property $pin slew_max]]
    }
    foreach pin $memory_clock_pins {
        if {[dict exists $listed [get_full_name $pin]]} continue
        if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
        puts $output [format "sink %s memory %s %.3f %.3f %.3f" $clock [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
            [get_property $pin slew_max]]
    }
}

# ------------------------------------------------------------------------------
# Registers at ports
# ------------------------------------------------------------------------------

set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $port_spread_skip} {
        lappend inputs $port
    }
}
set at_ports {}
foreach end [get_fanout -from $inputs -endpoints_only] {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq ""} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter is_register_clock] {
        dict set at_ports [get_full_name $pin] 1
    }
}
foreach start [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
        dict set at_ports [get_full_name $start] 1
    }
}
foreach pin [dict keys $at_ports] {
    puts $output "port $pin"
}

# ------------------------------------------------------------------------------
# Output registers
# ------------------------------------------------------------------------------

# Each output port that CLOCK_OUTPUT_PORTS matches is traced back through buffers and inverters to the
# register that drives it. The distance runs from the register's centre to the pin's, along both axes.
if {[info exists ::env(CLOCK_OUTPUT_PORTS)]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match $::env(CLOCK_OUTPUT_PORTS) $port]} continue
        set net [$bterm getNet]
        set buffers 0
        set register "-"
        set distance 0.0
        while {$net ne "NULL" && $buffers < 64} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                incr buffers
                set net [[$inst findITerm A] getNet]
                continue
            }
            if {[dict exists $clock_pins [$inst getName]]} {
                set register [dict get $clock_pins [$inst getName]]
                set near [$inst getBBox]
                set far [$bterm getBBox]
                set distance [expr {(abs([$near xMin] + [$near xMax] - [$far xMin] - [$far xMax])
                                     + abs([$near yMin] + [$near yMax] - [$far yMin] - [$far yMax])) / 2.0 / $dbu}]
            }
            break
        }
        puts $output [format "output %s %s %d %.3f" $port $register $buffers $distance]
    }
}

puts $output "end"
close $output
