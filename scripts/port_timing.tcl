# ------------------------------------------------------------------------------
# port_timing.tcl : port setup, hold and clock-to-output at one corner
# ------------------------------------------------------------------------------

# Settings of the level, veq unless FLOW_LEVEL names another
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "veq"}]
set settings [expr {$level eq "veq" ? "settings.tcl" : "settings_$level.tcl"}]
source [file join [file dirname [info script]] .. flow $settings]

set mode    $::env(PORT_MODE)
set corner  $::env(PORT_CORNER)
set report  $::env(PORT_REPORT)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $kit_dir/lib/NLDM
set macros  [list $centroid_macro $matrix_macro $kernel_macro]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The model is linked as one instance under a wrapper with the block's ports. The flat netlist is read with
# the corner's cells, the memories' only view and the corner's parasitics.
if {$mode eq "model"} {
    read_liberty $::env(PORT_LIB)
    read_verilog $::env(PORT_WRAPPER)
    link_design ${design_top}_model
} else {
    foreach flavour {LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $process]
        }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $::env(PORT_NETLIST)
    link_design $design_top
    read_spef $::env(PORT_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flat run reads the block's constraints without their port delays; the model run reads the clocks,
# uncertainty, derates and loads of the same file, as the SoC would apply them. Every port then gets a zero
# delay against its clock at the clock port, and every input the same slew, in both runs.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# 20 ps is an index of the model's tables, so no interpolation enters the comparison.
set_input_transition 20 [all_inputs]

set core_inputs  [get_ports {s_axis_*}]
set bus_inputs   [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set core_outputs [get_ports {m_axis_*}]
set bus_outputs  [get_ports {hreadyout hresp hrdata*}]

foreach {ports clock} [list $core_inputs clk $bus_inputs hclk] {
    set_input_delay 0 -clock $clock $ports
}
foreach {ports clock} [list $core_outputs clk $bus_outputs hclk] {
    set_output_delay 0 -clock $clock $ports
}

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

proc memory_on_path {path} {
    global macros
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {$master in $macros} {
            return 1
        }
    }
    return 0
}

# A path found is freed by the next search, so each is read out at once: {value memory} or nothing.
proc port_figure {kind period args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return {}
    }
    switch $kind {
        setup   { set value [expr {$period - [get_property $path slack]}] }
        hold    { set value [expr {-[get_property $path slack]}] }
        default { set value [get_property [lindex [get_property $path points] end] arrival] }
    }
    return [list $value [memory_on_path $path]]
}

set out [open $report w]
puts $out "port,clock,kind,value_ps,memory"

# Setup and hold of an input are the least input delays that meet each check: the period less the setup slack,
# and the negated hold slack, at zero delay. Clock-to-output is the arrival at the port itself.
foreach {ports clock} [list $core_inputs clk $bus_inputs hclk $core_outputs clk $bus_outputs hclk] {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set figures [list \
                setup [port_figure setup $period -from $port -to [get_clocks $clock] -path_delay max] \
                hold  [port_figure hold  $period -from $port -to [get_clocks $clock] -path_delay min]]
        } else {
            set figures [list \
                output_max [port_figure output $period -to $port -path_delay max] \
                output_min [port_figure output $period -to $port -path_delay min]]
        }
        foreach {kind figure} $figures {
            if {[llength $figure]} {
                puts $out [format "%s,%s,%s,%.2f,%d" $name $clock $kind {*}$figure]
            }
        }
    }
}

# The shortest period of each clock that the flat netlist meets: the period less the worst setup slack between
# its registers, memories included. The model states it in its clock pin's minimum_period group.
if {$mode eq "flat"} {
    foreach clock {clk hclk} {
        set period [get_property [get_clocks $clock] period]
        set sinks [all_registers -clock $clock -clock_pins]
        set figure [port_figure setup $period -from $sinks -to [get_clocks $clock] -path_delay max]
        if {[llength $figure]} {
            puts $out [format "%s,%s,min_period,%.2f,%d" $clock $clock {*}$figure]
        }
    }

    # The same for paths that start or end at a memory, whose timing rests on its typical-only view
    set memory_cells {}
    foreach macro $macros {
        lappend memory_cells {*}[get_cells -quiet -filter "ref_name == $macro"]
    }
    set memory_clock_pins [get_pins -of_objects $memory_cells -filter "is_clock == 1"]
    set memory_inputs [get_pins -of_objects $memory_cells -filter "direction == input && is_clock == 0"]
    foreach clock {clk hclk} {
        set period [get_property [get_clocks $clock] period]
        set worst {}
        foreach side [list [list -from $memory_clock_pins -to [get_clocks $clock]] \
                           [list -from [get_clocks $clock] -to $memory_inputs]] {
            set figure [port_figure setup $period {*}$side -path_delay max]
            if {[llength $figure] && [lindex $figure 1] && (![llength $worst] || [lindex $figure 0] > [lindex $worst 0])} {
                set worst $figure
            }
        }
        if {[llength $worst]} {
            puts $out [format "%s,%s,min_period_memory,%.2f,%d" $clock $clock {*}$worst]
        }
    }
}
close $out
