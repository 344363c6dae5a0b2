# ------------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of veq
# ------------------------------------------------------------------------------
# Units are the library's: ps and fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical timing view only, so they take 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode selects every scan mux and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

# Chains 0 to 14 shift on clk and chain 15 on hclk, so each chain's ports are timed against its own clock.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [concat s_axis_* $core_scan_in]]
set_input_delay  {*}$core_edge -max 3000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs

set core_outputs [get_ports [concat m_axis_* $core_scan_out]]
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# Core reset
# rst_n stays inactive during shift; it keeps the asynchronous bound of functional mode and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# AHB clock ports
# ------------------------------------------------------------------------------

set bus_edge [at_mean_arrival hclk]

set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* scan_in[15]}]
set_input_delay  {*}$bus_edge -max 3000 $bus_inputs
set_input_delay  {*}$bus_edge -min 0    $bus_inputs

set bus_outputs [get_ports {hreadyout hresp hrdata* scan_out[15]}]
set_output_delay {*}$bus_edge -max 3000 $bus_outputs
set_output_delay {*}$bus_edge -min 0    $bus_outputs

# ------------------------------------------------------------------------------
# Clock domain crossing
# ------------------------------------------------------------------------------

# The shift clocks are independent tester clocks and no chain crosses between them, so the functional
# crossings keep a one-period bound and no hold check, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
