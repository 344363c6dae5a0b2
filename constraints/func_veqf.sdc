# ------------------------------------------------------------------------------
# func_veqf.sdc : functional mode constraints of the fast grade veqf
# ------------------------------------------------------------------------------
# Units are the library's: ps and fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 666.6 [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]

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

# Functional mode holds the scan muxes and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

# Input stream
set_input_delay  {*}$core_edge -max 300 [get_ports s_axis_*]
set_input_delay  {*}$core_edge -min 0   [get_ports s_axis_*]

# Output stream
set_output_delay {*}$core_edge -max 330 [get_ports m_axis_*]
set_output_delay {*}$core_edge -min 0   [get_ports m_axis_*]

# Scan ports
# The specification gives scan ports a budget in shift mode only. In functional mode they carry no data, so
# they get a one-period bound in place of a port budget, and no hold check.
set_max_delay 666.6 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 666.6 -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# Core reset
# rst_n is asserted asynchronously and released through the reset synchronizer, so it gets a one-period bound
# to the synchronizer's clear pins in place of a clocked input delay, and no hold check.
set_max_delay 666.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# AHB clock interface
# ------------------------------------------------------------------------------

set bus_edge [at_mean_arrival hclk]

set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay  {*}$bus_edge -max 1100 $bus_inputs
set_input_delay  {*}$bus_edge -min 0    $bus_inputs

set bus_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$bus_edge -max 1200 $bus_outputs
set_output_delay {*}$bus_edge -min 0    $bus_outputs

# ------------------------------------------------------------------------------
# Clock domain crossing
# ------------------------------------------------------------------------------

# clk and hclk are asynchronous. Every crossing ends on a two-flop synchronizer or on held data that a
# synchronized request qualifies, so the paths get a bound of one core period in place of a setup check,
# and no hold check.
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
