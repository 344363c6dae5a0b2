# ------------------------------------------------------------------------------
# enable_paths.tcl : enable endpoints, exceptions and clock arrivals
# ------------------------------------------------------------------------------
# Run by scripts/enable_paths.py in sta, one session for each mode and corner of a sign-off run.

set corner_dir  $::env(ENABLE_CORNER_DIR)
set netlist     $::env(ENABLE_NETLIST)
set constraints $::env(ENABLE_CONSTRAINTS)
set facts       [open $::env(ENABLE_FACTS) w]

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}

proc emit {args} { puts $::facts [join $args \t] }
proc ps {value} { format %.1f $value }
proc ps_of {seconds} { format %.1f [expr {$seconds * 1e12}] }

# ------------------------------------------------------------------------------
# Design as the sign-off run timed it
# ------------------------------------------------------------------------------

# The sign-off's own script for this corner names its libraries and parasitics.
set stream [open $corner_dir/sta.tcl]
set script [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libraries] || ![regexp {set ::so::spef "([^"]*)"} $script -> spef]} {
    error "$corner_dir/sta.tcl names no libraries or parasitics"
}

suppress_msg 1212
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design veq
read_spef $spef

# The exceptions are held back from the effective SDC, so that each can be measured before it applies.
set stream [open $corner_dir/effective.sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set base {}
set held_back {}
foreach command [split $text \n] {
    if {[regexp {^\s*(\S+)} $command -> word] && $word in $exception_commands} {
        lappend held_back $command
    } else {
        lappend base $command
    }
}
set base_sdc [file rootname $::env(ENABLE_FACTS)]_base.sdc
set stream [open $base_sdc w]
puts $stream [join $base \n]
close $stream

# The effective SDC is written in ns and fF. Everything after it is in ps.
set_cmd_units -time ns -capacitance fF
read_sdc $base_sdc
set_cmd_units -time ps -capacitance fF
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc apply_held_back {commands} {
    set_cmd_units -time ns -capacitance fF
    foreach command $::held_back {
        regexp {^\s*(\S+)} $command -> word
        if {$word in $commands} { uplevel #0 $command }
    }
    set_cmd_units -time ps -capacitance fF
}

# ------------------------------------------------------------------------------
# Enable and kernel-swap endpoints
# ------------------------------------------------------------------------------

set beat_register [get_cells u_input.beat_en*]
if {[llength $beat_register] != 1} { error "no single beat_en register in $netlist" }
set beat_output [get_pins -of_objects $beat_register -filter "direction == output"]

set targets {}
foreach pin [get_fanout -from $beat_output -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {![regexp {^(.*)\.u_icg/ENA$} $name -> gate]} continue
    if {[string match u_coeff.g_lane* $gate]} {
        dict lappend targets active_gates $pin
    } elseif {[string match u_coeff.g_staged* $gate]} {
        dict lappend targets staged_gates $pin
    } else {
        dict lappend targets datapath_gates $pin
    }
}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */D $name]} continue
    if {[regexp {^u_coeff\.g_lane\[(\d+)\]\.g_group\[\d+\]\.g_(term|correction)\.} $name -> lane]} {
        dict lappend targets active_lane$lane $pin
    } elseif {[regexp {^u_coeff\.g_lane\[\d+\]\.swap\[} $name]} {
        dict lappend targets swap $pin
    }
}
foreach row {datapath_gates staged_gates active_gates active_lane0 active_lane1 swap} {
    if {![dict exists $targets $row]} { error "no endpoint found for $row" }
}

# An exception is looked for on every pin of the target cells, scan and test pins included.
set target_cells {}
dict for {row pins} $targets {
    foreach pin $pins {
        regexp {^(.*)/[^/]+$} [get_full_name $pin] -> cell
        dict set target_cells $cell $row
        emit target $row [get_full_name $pin]
    }
}

# ------------------------------------------------------------------------------
# Exceptions of the constraints and the endpoints each covers
# ------------------------------------------------------------------------------

namespace eval ::exception {
    # Turns an exception's arguments into the path filter of find_timing_paths.
    proc filter {args} {
        set found {}
        for {set at 0} {$at < [llength $args]} {incr at} {
            set word [lindex $args $at]
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
                lappend found $word [lindex $args [incr at]]
            } elseif {$word in {-comment -group}} {
                error "an exception with $word is not handled"
            }
        }
        return $found
    }
}

# Delay limits cut no path and time the unclocked ones, so they apply first.
apply_held_back {set_max_delay set_min_delay}

# Case analysis covers no path. It is listed with the target pins that it, or a tie, holds constant.
proc held_target_pins {} {
    set held {}
    foreach cell [dict keys $::target_cells] {
        foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict incr held [get_property $pin lib_pin_name] }
        }
    }
    return [join [lmap {name count} $held { list $name $count }] ,]
}

if {$constraints ne ""} {
    set stream [open $constraints]
    set lines [split [read $stream] \n]
    close $stream
    set command ""
    for {set number 1} {$number <= [llength $lines]} {incr number} {
        set line [lindex $lines $number-1]
        if {$command eq ""} { set first $number }
        append command [string trimright $line \\] " "
        if {[string index $line end] eq "\\"} continue
        regexp {^\s*(\S*)(.*)$} $command -> word arguments
        if {$word eq "set_case_analysis"} {
            emit case $first [string trim $command] [held_target_pins]
        } elseif {$word in $exception_commands} {
            set filter [uplevel #0 "::exception::filter $arguments"]
            set covered {}
            foreach end [find_timing_paths -path_delay min_max {*}$filter -group_path_count 10000000 \
                             -endpoint_path_count 1 -unique_paths_to_endpoint] {
                dict set covered [get_full_name [$end pin]] 1
            }
            set hits 0
            foreach pin [dict keys $covered] {
                if {[regexp {^(.*)/[^/]+$} $pin -> cell] && [dict exists $target_cells $cell]} { incr hits }
            }
            emit exception $first [string trim $command] [dict size $covered] $hits {*}[lsort [dict keys $covered]]
        } elseif {$word in {set_disable_timing set_logic_zero set_logic_one set_logic_dc}} {
            error "$constraints line $first: $word is not handled"
        }
        set command ""
    }
}

apply_held_back {set_false_path set_multicycle_path set_clock_groups}

# ------------------------------------------------------------------------------
# Worst paths to the targets
# ------------------------------------------------------------------------------

proc path_group {end} {
    if {[$end is_path_delay]} { return "path delay" }
    if {[$end is_gated_clock]} { return "gated clock" }
    if {[$end check_role] in {recovery removal}} { return "asynchronous" }
    return [get_full_name [$end target_clk]]
}

# Returns the endpoints with a setup path. A path end lives only until the next search, and only a clock
# check has a setup time and a capture clock: the timer crashes when asked for them on a delay limit.
proc worst {label filter {clocked_only 0}} {
    set timed {}
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 10000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        if {$clocked_only} { set ends [lmap end $ends { if {[$end is_path_delay]} continue; set end }] }
        set groups [lsort -unique [lmap end $ends { path_group $end }]]
        set worst [lindex $ends 0]
        if {$worst eq ""} {
            emit worst $label $side 0 - - - - - - - - -
            continue
        }
        set clock {- - -}
        if {[$worst is_check]} {
            set clock [list [ps_of [$worst margin]] [ps_of [$worst clk_skew]] [ps_of [$worst target_clk_delay]]]
        }
        emit worst $label $side [llength $ends] [join $groups ,] [get_full_name [$worst pin]] [$worst check_role] \
            [ps_of [$worst data_arrival_time]] [ps_of [$worst data_required_time]] [ps_of [$worst slack]] {*}$clock
        if {$side eq "max"} { set timed [lmap end $ends { get_full_name [$end pin] }] }
    }
    return $timed
}

dict for {row pins} $targets {
    set timed [worst $row [list -to $pins]]
    foreach pin $pins {
        if {[get_full_name $pin] ni $timed} { emit no_path $row [get_full_name $pin] }
    }
}

# ------------------------------------------------------------------------------
# Paths from and to the SRAMs
# ------------------------------------------------------------------------------

foreach {kind master} {tables fakeram7_256x32 kernel fakeram7_64x28 banks fakeregfile_128x64} {
    set macros [get_cells -filter "ref_name == $master" *]
    worst ${kind}_read [list -from $macros] 1
    worst ${kind}_write [list -to $macros] 1
}

# ------------------------------------------------------------------------------
# Paths at the ports
# ------------------------------------------------------------------------------

worst stream_in  [list -from [get_ports s_axis_*]]
worst stream_out [list -to [get_ports m_axis_*]]
worst bus_in     [list -from [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]]
worst bus_out    [list -to [get_ports {hreadyout hresp hrdata*}]]

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

foreach pin [concat [all_registers -clock_pins] [get_pins *.u_icg/CLK]] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} {
        set kind memory
    } elseif {[string match ICG* $master]} {
        set kind gate
    } else {
        set kind register
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    emit clock [get_full_name [lindex $clocks 0]] $kind [get_full_name $pin] \
        [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]
}

emit worst_slack max [ps [worst_slack -max]]
emit worst_slack min [ps [worst_slack -min]]
emit end
close $facts
