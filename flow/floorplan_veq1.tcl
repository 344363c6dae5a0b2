# ------------------------------------------------------------------------------
# floorplan_veq1.tcl : bands, macros and pins of veq1
# ------------------------------------------------------------------------------
# Sourced by floorplan.tcl once the outline and tracks are made.

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

if {abs($band_lane + $band_shared - 1.0) > 1e-6} {
    error "floorplan: band fractions do not add up to 1"
}
set lane_top      [expr {$core_y0 + $band_lane * $core_height}]
set lane_centre   [expr {($core_y0 + $lane_top) / 2}]
set shared_centre [expr {($lane_top + $core_y1) / 2}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set tables [macros_of $centroid_macro]
set banks  [macros_of $matrix_macro]
set kernel [macros_of $kernel_macro]
if {[llength $tables] != 2 || [llength $banks] != 4 || [llength $kernel] != 1} {
    error "floorplan: expected 2 $centroid_macro, 4 $matrix_macro and 1 $kernel_macro"
}

# Centroid tables against the south edge at the east end of the lane band. The pins are on the west edge
# of the LEF, so the western table is mirrored (MY, DEF FN) and both face the shared channel.
set table_east_x [expr {$core_x1 - $table_sites * $site_width}]
set table_west_x [expr {$table_east_x - $table_channel - $table_width}]
put_macro [lindex $tables 0] $table_west_x $core_y0 MY
put_macro [lindex $tables 1] $table_east_x $core_y0 R0
set table_top [expr {$core_y0 + $table_rows * $row_height}]

# Matrix banks: two facing pairs centred on the shared band, the MAC in the gap between them, and the
# output register strip left free along the east edge.
set bank_y [expr {$shared_centre - $bank_height / 2}]
set east_x [expr {$core_x1 - $output_strip - $bank_width}]
foreach pair {1 0} {
    set bank_east [lindex $banks [expr {2 * $pair + 1}]]
    set bank_west [lindex $banks [expr {2 * $pair}]]
    set placed_x [put_macro $bank_east $east_x $bank_y R0 $macro_step_x]
    set placed_x [put_macro $bank_west [expr {$placed_x - $bank_channel - $bank_width}] $bank_y MY]
    set east_x [expr {$placed_x - $bank_gap_mac - $bank_width}]
}
set banks_west_x $placed_x

# Kernel memory just north of the coefficient strip, between the kernel fetch in the west third of the
# shared band and the RLS engine, pins to the west.
put_macro [lindex $kernel 0] [expr {$core_x0 + $core_width / 3 - $kernel_width}] \
    [expr {$lane_top + $coefficient_strip}] R0 $macro_step_x

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Input stream: data centred on the lane band with bit 0 northmost, valid and user bits at the boundary
# between the bands
set stream_in  [lreverse [port_bits s_axis_tdata*]]
set control_in [lreverse [concat [port_bits s_axis_tuser*] [port_bits s_axis_tvalid]]]
put_pins $stream_in west [centred_start $lane_centre [llength $stream_in] $pin_pitch_side] $pin_pitch_side \
    $pin_layer_side
put_pins $control_in west [centred_start $lane_top [llength $control_in] $pin_pitch_side] $pin_pitch_side \
    $pin_layer_side

# Output stream between the top of the centroid tables and the north edge, bit 0 southmost
set stream_out [concat [port_bits m_axis_tdata*] [port_bits m_axis_tuser*] [port_bits m_axis_tvalid]]
set out_low    [expr {$table_top + $macro_halo_y}]
set out_pitch  [expr {min($pin_pitch_side, ($core_y1 - $out_low) / [llength $stream_out])}]
set out_pitch  [snap $out_pitch 0.048]
put_pins $stream_out east [centred_start [expr {($out_low + $core_y1) / 2}] [llength $stream_out] $out_pitch] \
    $out_pitch $pin_layer_side

# North edge: clk at the middle, rst_n west of it, the AHB port east of it with hclk first
set middle_x [expr {$die_x1 / 2}]
place_pin -pin_name clk -layer $pin_layer_top -location [list $middle_x $die_y1] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_top -location [list [expr {$middle_x - 4 * $pin_pitch_top}] $die_y1] \
    -force_to_die_boundary
set bus_ports {hclk hresetn hsel hwrite hready}
foreach group {htrans* hsize* haddr* hwdata*} {
    set bus_ports [concat $bus_ports [port_bits $group]]
}
set bus_ports [concat $bus_ports {hreadyout hresp} [port_bits hrdata*]]
put_pins $bus_ports north [expr {$middle_x + 4 * $pin_pitch_top}] $pin_pitch_top $pin_layer_top

# South edge: scan_in and scan_out pairs spread west to east in bit order, scan_en at the middle
set chain_pitch [expr {$core_width / $scan_chain_count}]
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $chain_pitch}]
    place_pin -pin_name scan_in\[$i\] -layer $pin_layer_top -location [list [expr {$x - $pin_pitch_scan / 2}] 0.0] \
        -force_to_die_boundary
    place_pin -pin_name scan_out\[$i\] -layer $pin_layer_top -location [list [expr {$x + $pin_pitch_scan / 2}] 0.0] \
        -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $pin_layer_top -location [list $middle_x 0.0] -force_to_die_boundary
